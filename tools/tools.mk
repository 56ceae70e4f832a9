# Synthesis, layout, simulation and equivalence tools of the flow, included by the Makefile

# Four threads on four pinned cores, shared fairly with other jobs on the machine
FLOW_CPUS ?= 4-7
PIN = taskset -c $(FLOW_CPUS)

# Synthesis: Tcl script, words top, netlist, report folder, constraints, file list, Vt list
SYNTH_VTS ?= LVT SLVT RVT
SYNTH = $(PIN) gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# Layout: OpenROAD Tcl stages. A flow stage runs as STAGE=flow/NAME.tcl $(PNR_STAGE), which adds the
# checks that end it; $(PNR) runs a script as it is.
PNR = $(PIN) laypnr -threads 4 -no_splash -exit
PNR_STAGE = $(PIN) laypnr --no-guess -threads 4 -no_splash -exit tools/stage.tcl
PNR_VERSION = laypnr --version

# Simulation and equivalence
SIM = poppy sim
SIM_VERSION = poppy --version
EQUIV = eqcheck --config
EQUIV_VERSION = eqcheck --version

# Versions, as tools/README.rst lists them
.PHONY: tool-versions
tool-versions:
	@$(SYNTH_VERSION)
	@$(PNR_VERSION)
	@$(SIM_VERSION)
	@$(EQUIV_VERSION)
