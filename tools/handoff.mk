# Equivalence proof and the layout sessions of the own checks and views, included by flow/handoff.mk

# Four threads on four pinned cores, apart from the flow's and the other checks'
HANDOFF_CPUS ?= 0-3
HANDOFF_PIN = taskset -c $(HANDOFF_CPUS)
HANDOFF_PNR = $(HANDOFF_PIN) laypnr -threads 4 -no_splash -exit

# Reference for the proof: $(call equiv_reference,FILE,LIBERTY,REMOVED PORTS,SOURCES). The word-level
# reference goes to FILE, the black boxes' ports to FILE.boxes and what the proof must know to FILE.findings.
equiv_reference = $(HANDOFF_PIN) gatesyn ref --top $(TOP) $(addprefix --lib ,$(2)) \
	$(addprefix --remove-port ,$(3)) -o $(1) --findings $(1).findings $(4)

# Proof of a folder that holds job.yaml, with its inputs in in/: $(call equiv_prove,FOLDER). The prover
# refuses paths through a symbolic link and inputs in its working folder, so it runs in the real folder.
equiv_prove = cd "$$(realpath $(1))" && $(HANDOFF_PIN) eqcheck --config job.yaml

# Layout ECO on the routed base: eight threads on the routing cores, the stage's checks at its end. Nets
# whose pins change lose their sign-off parasitics and are estimated again (STA-3192).
ECO_PNR_STAGE = taskset -c $(ROUTE_CPUS) laypnr --no-guess --allow STA-3192 -threads 8 -no_splash -exit tools/eco_stage.tcl
