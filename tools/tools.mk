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

# Detailed routing: eight threads on the flow's four cores and four more, apart from the checks' two
ROUTE_CPUS ?= 4-9,12-13
PNR_ROUTE_STAGE = taskset -c $(ROUTE_CPUS) laypnr --no-guess -threads 8 -no_splash -exit tools/stage.tcl

# Simulation and equivalence
SIM = poppy sim
SIM_VERSION = poppy --version
EQUIV = eqcheck --config
EQUIV_VERSION = eqcheck --version

# Checks: two threads on two pinned cores, apart from the flow's
CHECK_CPUS ?= 10-11
CHECK_PIN = taskset -c $(CHECK_CPUS)
CHECK_PNR = $(CHECK_PIN) laypnr -threads 2 -no_splash -exit

# Testbench run of a check: $(call check_sim,TOP,SOURCES,LIBRARIES,PLUSARGS). Library files only give the
# modules that the sources use. Specify blocks of the cell models are left out, since the netlists carry
# no delays.
check_sim = $(CHECK_PIN) $(SIM) --threads 2 --build-threads 2 --timescale 1ns/1ps -nospecify \
	$(addprefix -v ,$(3)) $(2) --top $(1) $(4)

# Versions, as tools/README.rst lists them
.PHONY: tool-versions
tool-versions:
	@$(SYNTH_VERSION)
	@$(PNR_VERSION)
	@$(SIM_VERSION)
	@$(EQUIV_VERSION)
