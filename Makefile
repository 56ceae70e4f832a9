# MILLPOND-SHR build

include tools/tools.mk

# Own checks, hand-off views and sign-off
include tests/checks.mk
include flow/handoff.mk

TOP := millpond_shr
FLOW := build/flow
SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
LAYOUT_SDC := constraints/flow.sdc
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all synth floorplan place cts global-route route gds report picture check-floorplan check-route test-floorplan-check early clean-flow FORCE
all: report

# A stage that fails leaves no database that looks up to date
.DELETE_ON_ERROR:

# Content stamps
# A stage reruns only when the text of one of its inputs, or its command, changes. Each stamp file is
# rewritten only then, so its date moves with content alone. CI runs several makes on one placed database at
# once, so each writes its own temporary file and the rename is atomic.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo '$(2)'; sha256sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# RTL file list
# rtl/files.f where it exists, else every rtl/*.sv with packages first.
FILE_LIST ?= $(if $(wildcard rtl/files.f),rtl/files.f,$(FLOW)/files.f)
RTL_FILES = $(if $(wildcard rtl/files.f),$(shell grep -v '^\s*\(#\|//\|$$\)' rtl/files.f),$(wildcard rtl/*.sv))

$(FLOW)/files.f: FORCE
	@mkdir -p $(@D)
	@ls rtl/*_pkg.sv 2>/dev/null > $@.new || true
	@ls rtl/*.sv | grep -v '_pkg\.sv$$' >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Synthesis
# SYNTH_LIKE names the choices of an earlier run whose operators this one builds alike; none by default.
SYNTH_LIKE ?=

$(FLOW)/stamps/synth: FORCE | $(FILE_LIST)
	$(call stamp,$(FILE_LIST) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC) $(SYNTH_LIKE),$(SYNTH) $(SYNTH_VTS))

$(FLOW)/synth.v: $(FLOW)/stamps/synth
	$(SYNTH) $(TOP) $@ $(FLOW)/reports $(SDC) $(FILE_LIST) "$(SYNTH_VTS)" $(SYNTH_LIKE) > $(FLOW)/synth.log 2>&1 \
		|| { tail -20 $(FLOW)/synth.log; exit 1; }

synth: $(FLOW)/synth.v

# Layout stages
# Each stage reads the database of the one before and writes its own, with a DEF beside it.
LAYOUT_ENV = BUILD=$(FLOW) NETLIST=$(FLOW)/synth.v SDC=$(LAYOUT_SDC) PIN_TABLE=$(PIN_TABLE) LEVEL=$(TOP) RESPIN=$(RESPIN)

# Every layout takes its pins from the table of the pins that the base's pin placer gave it up to release
# 1.2, so that the pins stay put when the netlist changes (the placer follows the netlist).
PIN_TABLE ?= grade/base_pins.txt
STAGE_INPUTS_floorplan = $(PIN_TABLE)
STAGE_INPUTS_spares = flow/spare_plan.tcl
STAGE_INPUTS_detail_route = flow/spare_list.tcl $(FLOW)/spares.txt

# A fourth argument names a variable with another stage command, for detailed routing on more threads.
# A stage's further inputs, if any, stand in STAGE_INPUTS_<stage>.
define layout_stage
$(FLOW)/stamps/$(1): FORCE | $(2)
	$$(call stamp,$(2) flow/$(1).tcl flow/libraries.tcl flow/levels.tcl $(SDC) $(LAYOUT_SDC) tools/stage.tcl $(STAGE_INPUTS_$(1)),$$($(or $(4),PNR_STAGE)))

$(FLOW)/$(3).odb: $(FLOW)/stamps/$(1)
	STAGE=flow/$(1).tcl $(LAYOUT_ENV) $$($(or $(4),PNR_STAGE)) > $(FLOW)/$(1).log 2>&1 || { tail -20 $(FLOW)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(FLOW)/synth.v,1_floorplan))
$(eval $(call layout_stage,power,$(FLOW)/1_floorplan.odb,2_power))
$(eval $(call layout_stage,scan_swap,$(FLOW)/2_power.odb,3_scan))
$(eval $(call layout_stage,global_place,$(FLOW)/3_scan.odb,4_global))
$(eval $(call layout_stage,spares,$(FLOW)/4_global.odb,4_spares))
$(eval $(call layout_stage,scan_stitch,$(FLOW)/4_spares.odb,5_stitch))
$(eval $(call layout_stage,detail_place,$(FLOW)/5_stitch.odb,6_place))
$(eval $(call layout_stage,clock_tree,$(FLOW)/6_place.odb,7_cts))
$(eval $(call layout_stage,global_route,$(FLOW)/7_cts.odb,8_grt))
$(eval $(call layout_stage,detail_route,$(FLOW)/8_grt.odb,9_route,PNR_ROUTE_STAGE))

floorplan: $(FLOW)/3_scan.odb
place: $(FLOW)/6_place.odb $(FLOW)/placed.png
cts: $(FLOW)/7_cts.odb
global-route: $(FLOW)/8_grt.odb
route: $(FLOW)/9_route.odb

# GDS of the routed block, with pictures of its layout and of the routing congestion
PYTHON ?= $(or $(PYTHON_EXE),python3)

$(FLOW)/stamps/gds: FORCE | $(FLOW)/9_route.odb
	$(call stamp,$(FLOW)/9_route.def flow/gds.py,$(PYTHON))

$(FLOW)/final.gds: $(FLOW)/stamps/gds
	$(PYTHON) flow/gds.py $(FLOW)/9_route.def $@ > $(FLOW)/gds.log 2>&1 || { tail -20 $(FLOW)/gds.log; exit 1; }

$(FLOW)/stamps/route_pictures: FORCE | $(FLOW)/9_route.odb
	$(call stamp,$(FLOW)/9_route.def flow/route_pictures.tcl,openroad)

$(FLOW)/routed.png: $(FLOW)/stamps/route_pictures
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW)/9_route.def LAYOUT_IMAGE=$@ CONGESTION_IMAGE=$(FLOW)/congestion.png \
		$(PIN) openroad -threads 4 -no_splash -exit flow/route_pictures.tcl > $(FLOW)/route_pictures.log 2>&1 \
		|| { tail -20 $(FLOW)/route_pictures.log; exit 1; }
	@test -s $@ && test -s $(FLOW)/congestion.png

gds: $(FLOW)/final.gds $(FLOW)/routed.png

# Timing, cells by unit and congestion
$(FLOW)/stamps/report: FORCE | $(FLOW)/6_place.odb
	$(call stamp,$(FLOW)/6_place.odb flow/report.tcl flow/libraries.tcl flow/levels.tcl $(SDC) $(LAYOUT_SDC) tools/stage.tcl,$(PNR_STAGE))

$(FLOW)/reports/timing.txt: $(FLOW)/stamps/report
	STAGE=flow/report.tcl $(LAYOUT_ENV) $(PNR_STAGE) > $(FLOW)/report.log 2>&1 || { tail -20 $(FLOW)/report.log; exit 1; }
	@cat $(FLOW)/reports/timing.txt $(FLOW)/reports/units.txt

report: $(FLOW)/reports/timing.txt check-floorplan

# Picture of the placed layout
$(FLOW)/stamps/picture: FORCE | $(FLOW)/6_place.odb
	$(call stamp,$(FLOW)/6_place.def flow/picture.tcl,openroad)

$(FLOW)/placed.png: $(FLOW)/stamps/picture
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW)/6_place.def IMAGE=$@ openroad -no_splash -exit flow/picture.tcl \
		> $(FLOW)/picture.log 2>&1 || { tail -20 $(FLOW)/picture.log; exit 1; }
	@test -s $@

picture: $(FLOW)/placed.png

# Floorplan and scan targets
check-floorplan: $(FLOW)/6_place.odb
	$(LAYOUT_ENV) $(PNR) flow/check_floorplan.tcl

# The same targets on the routed design, utilization as routed
check-route: $(FLOW)/9_route.odb
	DB=$(FLOW)/9_route.odb $(LAYOUT_ENV) $(PNR) flow/check_floorplan.tcl

# The check must pass the placed design and fail a damaged copy
FLOORPLAN_TESTS ?= tests/floorplan_check.sh
test-floorplan-check: $(FLOW)/6_place.odb
	BUILD=$(FLOW) PNR="$(PNR)" $(FLOORPLAN_TESTS)

# Constraints and taps on the placed design
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
EARLY_OUT ?= build/flow_signoff_early
early: $(FLOW)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/6_place.def --out $(EARLY_OUT)

clean-flow:
	rm -rf $(FLOW)

FORCE:
include eco/eco.mk
include grade/grade.mk
include chroma/chroma.mk
include 4k/bench.mk
include 4k/flow.mk
include 4k_split/layout.mk
include 4k_split/start.mk
include 4k_split/split.mk
include flow/respin.mk
include tools/choices.mk
include base/start.mk
