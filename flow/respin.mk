# Base respin trials and the cone table, included by the Makefile
# An attempt of flow/levels.tcl is built in a folder of its own, base and grade, with synthesis building the
# operators as release 1.2's did: make respin-route RESPIN=a2, make respin-grade-route RESPIN=a2. The
# released layouts are not touched.

RESPIN ?=
RESPIN_ROOT = build/respin/$(RESPIN)

.PHONY: respin-cone-timing respin-cone-table respin-hold-cells

respin-grade-%: FORCE
	@test -n "$(RESPIN)" || { echo "FAIL respin-grade-$*: RESPIN names no attempt"; exit 1; }
	$(MAKE) --no-print-directory $(GRADE_VARS) FLOW=$(RESPIN_ROOT)/grade CHECKS=$(RESPIN_ROOT)/grade_checks \
		CHECKS_SIGNOFF=$(RESPIN_ROOT)/grade_checks_signoff SYNTH_LIKE=tools/choices/millpond_shr_1250.txt \
		RESPIN=$(RESPIN) $*

respin-%: FORCE
	@test -n "$(RESPIN)" || { echo "FAIL respin-$*: RESPIN names no attempt"; exit 1; }
	$(MAKE) --no-print-directory FLOW=$(RESPIN_ROOT)/flow CHECKS=$(RESPIN_ROOT)/checks \
		CHECKS_SIGNOFF=$(RESPIN_ROOT)/checks_signoff SYNTH_LIKE=tools/choices/millpond_shr.txt RESPIN=$(RESPIN) $*

# Cone timing
# The setup endpoints within 12 ps of the worst of one routed layout (CONE_DEF), with those of CONE_ENDPOINTS,
# timed at SS on the parasitics and Liberty files of one sign-off run of it (CONE_RUN), and compared with
# the threshold voltages of its synthesized netlist (CONE_NETLIST). The open timer gives sign-off's slacks;
# the layout's own timer read release 1.2's worst endpoint 4.9 ps short of them.
CONE_KIT_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) $(LIB_DIR)/fakeram_256x128.lib
cone_liberty = $(foreach file,$(CONE_KIT_LIBERTY),$(or $(wildcard $(1)/liberty$(file)),$(file)))
CONE_ENDPOINTS ?=
CONE_OUT ?= build/cones/cones.tsv

respin-cone-timing:
	$(call need_file,respin-cone-timing,$(CONE_DEF))
	$(call need_file,respin-cone-timing,$(CONE_RUN)/parasitics/SS.spef)
	$(call need_file,respin-cone-timing,$(CONE_NETLIST))
	@mkdir -p $(dir $(CONE_OUT))
	$(PYTHON) flow/synthesis_vt.py $(CONE_NETLIST) > $(CONE_OUT).vt
	DEF=$(CONE_DEF) SPEF=$(CONE_RUN)/parasitics/SS.spef LIBERTY="$(call cone_liberty,$(CONE_RUN))" \
		SDC=$(SDC) WINDOW=12 ENDPOINTS=$(CONE_ENDPOINTS) SYNTHESIS_VT=$(CONE_OUT).vt OUT=$(CONE_OUT) \
		$(CHECK_PIN) openroad -threads 2 -no_splash -exit flow/cone_timing.tcl > $(CONE_OUT).log 2>&1 \
		|| { tail -20 $(CONE_OUT).log; echo "FAIL respin-cone-timing: see $(CONE_OUT).log"; exit 1; }
	@grep '^worst' $(CONE_OUT).log

# The table of the respin's first run record, from two cone timings of the same endpoints
respin-cone-table:
	$(PYTHON) flow/cone_table.py $(CONE_OLD) $(CONE_NEW) $(CONE_OLD_LIMIT) $(CONE_NEW_LIMIT)

# Hold cells of a routed layout by what they delay
respin-hold-cells:
	$(call need_file,respin-hold-cells,$(CONE_DEF))
	$(PYTHON) flow/hold_cells.py $(CONE_DEF)

# Clock arrival at the port registers of the routed layout, at each corner (integration notes)
.PHONY: port-clocks
port-clocks: $(FINAL_DB)
	@for corner in SS TT FF; do \
		DB=$(FINAL_DB) CORNER=$$corner SDC=$(SDC) $(HANDOFF_PNR) flow/port_clocks.tcl 2>&1 | grep 'port registers' \
			|| { echo "FAIL port-clocks: no arrivals at $$corner"; exit 1; }; \
	done
