# Hand-off views, own sign-off checks and the sign-off run

include tools/handoff.mk

# The Makefile sets these after its includes, and the rule names below need them first.
TOP ?= millpond_shr
FLOW ?= build/flow
SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc

CHECKS_SIGNOFF = build/checks_signoff
VIEWS ?= build/views/base
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: equiv equiv-synth test-equiv check-vt test-vt-check check-clocks test-clock-check own-checks \
	test-own-checks test-sram-clock-check views revision-views signoff ci ci-function ci-eco-function ci-chroma-function ci-early \
	ci-4k-function ci-4k-split-function

# Final layout
# The routed database and the merged GDS. Each check and view takes its own variable, so that it can be
# pointed at another stage or at the ECO's database.
FINAL_DB ?= $(FLOW)/9_route.odb
FINAL_GDS ?= $(FLOW)/final.gds

define need_file
	@test -n "$(2)" -a -s "$(2)" || { echo "FAIL $(1): no file '$(2)'"; exit 1; }
endef

# Damaged copies of a routed layout
# $(call digest_damage,TARGET,DIGEST,DEF,FOLDER,KIND) copies DEF to FOLDER/KIND_moved.def with the first filler
# moved by one site (0.054 um) or the first via of a signal net moved by one track (0.036 um). It fails unless
# the comparison with DIGEST fails on that object alone and names it.
digest_move_filler = /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	inside && !done && $$2 ~ /^FILLER_/ && $$3 ~ /^FILLER/ && / PLACED \( / { \
		for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 54; break }; \
		print "inst " $$2 > moved; done = 1 } { print }
digest_move_via = /^NETS/ { inside = 1 } /^END NETS/ { inside = 0 } inside && $$1 == "-" { net = $$2 } \
	inside && !done && $$1 == "NEW" && $$3 == "(" && $$6 == ")" && $$7 ~ /^VIA/ { \
		$$4 += 36; print "net " net > moved; done = 1 } { print }

define digest_damage
	@mkdir -p $(4) && rm -f $(4)/$(5)_moved.txt
	@awk -v moved=$(4)/$(5)_moved.txt '$(digest_move_$(5))' $(3) > $(4)/$(5)_moved.def
	@test -s $(4)/$(5)_moved.txt || { echo "FAIL $(1): no $(5) to move in $(3)"; exit 1; }
	@object=$$(cat $(4)/$(5)_moved.txt); log=$(4)/$(5)_moved.log; \
	if $(PYTHON) flow/layout_digest.py compare $(2) $(4)/$(5)_moved.def > $$log 2>&1; then \
		echo "FAIL $(1): the copy with $$object moved passed, see $$log"; exit 1; \
	fi; \
	sed 's/^/  /' $$log; \
	verdict=$$(grep '^FAIL layout digest: 1 of [0-9]* objects ' $$log); \
	if [ -z "$$verdict" ] || [ "$${verdict##*, first }" != "$$object" ]; then \
		echo "FAIL $(1): the copy with $$object moved failed without naming it alone, see $$log"; exit 1; \
	fi
endef

# Equivalence with the RTL
# The proof compares the scan-stitched placed netlist, the last of the flow that CI builds, and the
# synthesized one alone. Both are read with the slow libraries of synthesis.
EQUIV_LIBERTY = $(foreach vt,LVT SLVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
	$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
	$(LIB_DIR)/fakeram_256x128.lib
EQUIV_STAGES = $(FLOW)/synth_stages
EQUIV_SOURCES = $(RTL_FILES)
comma = ,
empty =
space = $(empty) $(empty)

# $(call equiv_run,NAME,FOLDER,NETLIST SOURCE,EDIT)
define equiv_run
	$(call need_file,$(1),$(EQUIV_STAGES)/ladder.txt)
	@rm -rf $(2) && mkdir -p $(2)/in
	@$(3) EDIT=$(4) NETLIST=$(2)/in/netlist.v $(HANDOFF_PNR) flow/equiv_netlist.tcl > $(2)/netlist.log 2>&1 \
		|| { tail -20 $(2)/netlist.log; echo "FAIL $(1): no netlist, see $(2)/netlist.log"; exit 1; }
	@$(call equiv_reference,$(2)/in/ref.v,$(EQUIV_LIBERTY),scan_out,$(EQUIV_SOURCES)) > $(2)/reference.log 2>&1 \
		|| { tail -20 $(2)/reference.log; echo "FAIL $(1): no reference, see $(2)/reference.log"; exit 1; }
	@cp -r $(EQUIV_STAGES) $(2)/in/stages
	@sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach file,$(realpath $(EQUIV_LIBERTY)),'$(file)'))|" -e "s|@TOP@|$(TOP)|" \
		tools/equiv_job.yaml > $(2)/job.yaml
	@start=$$(date +%s); ($(call equiv_prove,$(2))) > $(2)/prove.log 2>&1; \
		echo "$$? $$(( $$(date +%s) - start ))" > $(2)/status
	@grep -h 'Verdict' $(2)/prove.log | sed 's/^.*Verdict/Verdict/' | cut -c1-400 || true
endef

define equiv_verdict
	@read status seconds < $(2)/status; if [ "$$status" = 0 ]; then \
		echo "PASS $(1): equivalent to the RTL in $$seconds s"; \
	else \
		echo "FAIL $(1): status $$status after $$seconds s, see $(2)/prove.log"; exit 1; \
	fi
endef

equiv: $(FLOW)/6_place.odb
	$(call equiv_run,equiv,$(CHECKS_SIGNOFF)/equiv_place,DB=$(FLOW)/6_place.odb,)
	$(call equiv_verdict,equiv,$(CHECKS_SIGNOFF)/equiv_place)

equiv-synth: $(FLOW)/synth.v
	$(call equiv_run,equiv-synth,$(CHECKS_SIGNOFF)/equiv_synth,SYNTH=$(FLOW)/synth.v LEVEL=$(TOP),)
	$(call equiv_verdict,equiv-synth,$(CHECKS_SIGNOFF)/equiv_synth)

# One gate of the placed netlist changed must be found unequal (status 1), not merely unproved.
test-equiv: $(FLOW)/6_place.odb
	$(call equiv_run,test-equiv,$(CHECKS_SIGNOFF)/equiv_swapped,DB=$(FLOW)/6_place.odb,tests/cases/equiv_gate_swap.tcl)
	@read status seconds < $(CHECKS_SIGNOFF)/equiv_swapped/status; \
	if [ "$$status" = 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(CHECKS_SIGNOFF)/equiv_swapped/prove.log; then \
		echo "PASS test-equiv: the changed gate is found unequal"; \
	else \
		echo "FAIL test-equiv: status $$status on a changed gate, see $(CHECKS_SIGNOFF)/equiv_swapped/prove.log"; exit 1; \
	fi

# Vt mix
VT_DB ?= $(FINAL_DB)

# $(call vt_run,LOG,TABLE,EDIT)
define vt_run
	@mkdir -p $(CHECKS_SIGNOFF) && rm -f $(1) $(2)
	@DB=$(VT_DB) TABLE=$(2) EDIT=$(3) $(HANDOFF_PNR) flow/check_vt.tcl > $(1) 2>&1; \
		echo $$? > $(1).status; cat $(2) 2>/dev/null; grep -h '^\(pass\|FAIL\)' $(1) || true
endef

check-vt: $(VT_DB)
	$(call need_file,check-vt,$(VT_DB))
	$(call vt_run,$(CHECKS_SIGNOFF)/vt.log,$(CHECKS_SIGNOFF)/vt.txt,)
	@if [ "$$(cat $(CHECKS_SIGNOFF)/vt.log.status)" = 0 ] && grep -q '^pass SLVT' $(CHECKS_SIGNOFF)/vt.log; then \
		echo "PASS check-vt: $(VT_DB)"; \
	else \
		echo "FAIL check-vt: see $(CHECKS_SIGNOFF)/vt.log"; exit 1; \
	fi

# With every RVT cell made SLVT the share must fail.
test-vt-check: $(VT_DB)
	$(call need_file,test-vt-check,$(VT_DB))
	$(call vt_run,$(CHECKS_SIGNOFF)/vt_swapped.log,$(CHECKS_SIGNOFF)/vt_swapped.txt,tests/cases/vt_slvt_swap.tcl)
	@if [ "$$(cat $(CHECKS_SIGNOFF)/vt_swapped.log.status)" = 1 ] && grep -q '^FAIL SLVT' $(CHECKS_SIGNOFF)/vt_swapped.log; then \
		echo "PASS test-vt-check: the SLVT share over the limit fails"; \
	else \
		echo "FAIL test-vt-check: the swapped design was not caught, see $(CHECKS_SIGNOFF)/vt_swapped.log"; exit 1; \
	fi

# Clock skew and insertion delay
# One session for each corner and mode, since several corners in one session mix their latencies.
CLOCK_DB ?= $(FINAL_DB)
CLOCK_CORNERS = SS TT FF
CLOCK_HEADER = printf '%-4s %-6s %-8s %6s %5s %8s %9s %8s %6s %9s %-14s %-10s %s\n' corner mode clock flops srams \
	earliest insertion skew target target SRAMs parasitics verdict

# $(call clock_session,RUN,CORNER,MODE,SDC,EDIT) writes RUN.rows, RUN.log and RUN.status
# Targets of skew and insertion in ps, derived from the period in the Layout flow note
CLOCK_TARGETS ?= 42 420
clock_session = CLOCK_TARGETS="$(CLOCK_TARGETS)" DB=$(CLOCK_DB) CORNER=$(2) MODE=$(3) SDC=$(4) ROWS=$(1).rows \
	SRAM_ROWS=$(1).srams EDIT=$(5) \
	$(HANDOFF_PNR) flow/check_clocks.tcl > $(1).log 2>&1; echo $$? > $(1).status

check-clocks: $(CLOCK_DB)
	$(call need_file,check-clocks,$(CLOCK_DB))
	@rm -rf $(CHECKS_SIGNOFF)/clocks && mkdir -p $(CHECKS_SIGNOFF)/clocks
	@for corner in $(CLOCK_CORNERS); do for mode in func shift; do \
		if [ $$mode = func ]; then sdc=$(SDC); else sdc=$(SHIFT_SDC); fi; \
		$(call clock_session,$(CHECKS_SIGNOFF)/clocks/$${corner}_$$mode,$$corner,$$mode,$$sdc,); \
	done; done
	@{ echo "Clock arrivals in ps, targets for skew and insertion"; $(CLOCK_HEADER); \
		for corner in $(CLOCK_CORNERS); do cat $(CHECKS_SIGNOFF)/clocks/$${corner}_*.rows 2>/dev/null; done; \
		echo; echo "SRAM clock pins behind their gates: lead on the registers' mean and spread, in ps"; \
		printf '%-4s %-6s %5s %8s %8s %9s %8s %6s %s\n' corner mode srams lead_min lead_max bounds skew target verdict; \
		for corner in $(CLOCK_CORNERS); do cat $(CHECKS_SIGNOFF)/clocks/$${corner}_*.srams 2>/dev/null; done; \
	} > $(CHECKS_SIGNOFF)/clocks.txt
	@cat $(CHECKS_SIGNOFF)/clocks.txt
	@failed=0; for corner in $(CLOCK_CORNERS); do for mode in func shift; do \
		run=$(CHECKS_SIGNOFF)/clocks/$${corner}_$$mode; \
		if [ "$$(cat $$run.status 2>/dev/null)" != 0 ] || [ "$$(grep -c ' pass$$' $$run.rows 2>/dev/null)" != 2 ] \
			|| [ "$$(grep -c ' pass$$' $$run.srams 2>/dev/null)" != 1 ]; then \
			grep -h '^FAIL\|Error' $$run.log | head -5; failed=$$((failed + 1)); \
		fi; \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "PASS check-clocks: $(CLOCK_DB)"; \
	else echo "FAIL check-clocks: $$failed of 6 corner and mode runs, see $(CHECKS_SIGNOFF)/clocks.txt"; exit 1; fi

# Delay cells in front of the latest flop of pix_clk must raise its skew and fail the run.
test-clock-check: $(CLOCK_DB)
	$(call need_file,test-clock-check,$(CLOCK_DB))
	@rm -rf $(CHECKS_SIGNOFF)/clock_test && mkdir -p $(CHECKS_SIGNOFF)/clock_test
	@$(call clock_session,$(CHECKS_SIGNOFF)/clock_test/plain,SS,func,$(SDC),)
	@$(call clock_session,$(CHECKS_SIGNOFF)/clock_test/delayed,SS,func,$(SDC),tests/cases/clock_delay.tcl)
	@plain=$(CHECKS_SIGNOFF)/clock_test/plain; delayed=$(CHECKS_SIGNOFF)/clock_test/delayed; \
	cat $$plain.rows $$delayed.rows 2>/dev/null; \
	before=$$(awk '$$3 == "pix_clk" {print $$8}' $$plain.rows 2>/dev/null); \
	after=$$(awk '$$3 == "pix_clk" {print $$8}' $$delayed.rows 2>/dev/null); \
	if [ -n "$$before" ] && [ -n "$$after" ] && [ "$$(cat $$delayed.status 2>/dev/null)" = 1 ] \
		&& grep -q '^FAIL SS func pix_clk' $$delayed.log && awk -v a="$$after" -v b="$$before" 'BEGIN {exit !(a > b + 50)}'; then \
		echo "PASS test-clock-check: pix_clk skew $$before ps, $$after ps with the delay cells, and the run fails"; \
	else \
		echo "FAIL test-clock-check: the delayed clock pin was not caught, see $$delayed.log"; exit 1; \
	fi

# Three damaged copies must each fail the SRAM rows for their own reason: delay cells ahead of one SRAM's
# gate (behind the registers), that gate taken onto the clock port (too far ahead), and a buffer between an
# SRAM and its gate.
test-sram-clock-check: $(CLOCK_DB)
	$(call need_file,test-sram-clock-check,$(CLOCK_DB))
	@rm -rf $(CHECKS_SIGNOFF)/sram_clock_test && mkdir -p $(CHECKS_SIGNOFF)/sram_clock_test
	@$(call clock_session,$(CHECKS_SIGNOFF)/sram_clock_test/plain,SS,func,$(SDC),)
	@for case in delay early ungated; do \
		$(call clock_session,$(CHECKS_SIGNOFF)/sram_clock_test/$$case,SS,func,$(SDC),tests/cases/sram_clock_$$case.tcl); \
	done
	@run=$(CHECKS_SIGNOFF)/sram_clock_test; cat $$run/plain.srams $$run/delay.srams $$run/early.srams \
		$$run/ungated.srams 2>/dev/null; failed=0; \
	grep -q ' pass$$' $$run/plain.srams 2>/dev/null || { echo "the undamaged layout fails"; failed=1; }; \
	for entry in "delay:leads the registers by -" "early:leads the registers by [1-9][0-9][0-9]" \
		"ungated:is driven by BUFx12f"; do \
		case=$${entry%%:*}; message=$${entry#*:}; \
		if [ "$$(cat $$run/$$case.status 2>/dev/null)" = 1 ] && grep -q ' FAIL$$' $$run/$$case.srams 2>/dev/null \
			&& grep -q "^FAIL SS func: u_envelope.u_line_store.g_bank\[0\].u_sram.u_macro/clk $$message" $$run/$$case.log; \
		then echo "$$case: fails as it must ($$message)"; \
		else echo "$$case: not caught, see $$run/$$case.log"; failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "PASS test-sram-clock-check: each damaged SRAM clock fails its bound, and the run fails"; \
	else echo "FAIL test-sram-clock-check"; exit 1; fi

# Envelope loop paths
# Stage 8 of both envelope loops and the D cones of the restart and first-line flags, at SS on a sign-off
# run's extracted wires. The database is no prerequisite, so that a report never remakes a layout stage.
LOOP_DB ?= $(FINAL_DB)
LOOP_SPEF ?= build/signoff/$(TOP)/parasitics/SS.spef

.PHONY: loop-paths
loop-paths:
	$(call need_file,loop-paths,$(LOOP_DB))
	$(call need_file,loop-paths,$(LOOP_SPEF))
	@mkdir -p $(CHECKS_SIGNOFF)
	@DB=$(LOOP_DB) SPEF=$(LOOP_SPEF) SDC=$(SDC) REPORT=$(CHECKS_SIGNOFF)/loop_paths.txt $(HANDOFF_PNR) \
		flow/loop_paths.tcl > $(CHECKS_SIGNOFF)/loop_paths.log 2>&1 \
		|| { tail -20 $(CHECKS_SIGNOFF)/loop_paths.log; echo "FAIL loop-paths: see $(CHECKS_SIGNOFF)/loop_paths.log"; exit 1; }
	@sed -n '1,/^$$/p' $(CHECKS_SIGNOFF)/loop_paths.txt

own-checks: check-vt check-clocks check-floorplan scan-sim xcheck
test-own-checks: test-equiv test-vt-check test-clock-check test-sram-clock-check test-floorplan-check test-scan-sim test-xcheck

# Hand-off views
# Written from the final database (VIEWS_DB) and GDS (VIEWS_GDS), which must be routed and merged, with a copy
# of the revision's RTL (VIEWS_RTL). make views writes every revision, the grade and the 4K derivative.
VIEWS_DB ?= $(FINAL_DB)
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_RTL ?= rtl
VIEWS_UNROUTED ?=
VIEW_CORNERS = SS TT FF
VIEW_FILES = $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
	$(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc

views: revision-views eco-views chroma-views grade-revision-views 4k-src 4k-revision-views 4k-split-views

revision-views: $(VIEW_FILES) $(VIEWS)/rtl/files.f
	@ls -l $(VIEW_FILES) $(VIEWS)/rtl/files.f

$(VIEWS)/rtl/files.f: $(wildcard $(VIEWS_RTL)/*.sv $(VIEWS_RTL)/files.f)
	@rm -rf $(VIEWS)/rtl && mkdir -p $(VIEWS)/rtl
	cp $(VIEWS_RTL)/*.sv $(VIEWS)/rtl/
	sed -E 's#^.*/##' $(VIEWS_RTL)/files.f > $@

$(VIEWS)/$(TOP).gds: $(VIEWS_GDS)
	$(call need_file,views,$(VIEWS_GDS))
	@mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef) &: $(VIEWS_DB) \
		flow/views_layout.tcl
	$(call need_file,views,$(VIEWS_DB))
	@mkdir -p $(VIEWS) $(CHECKS_SIGNOFF)/views
	DB=$(VIEWS_DB) VIEWS=$(VIEWS) VIEWS_UNROUTED=$(VIEWS_UNROUTED) $(HANDOFF_PNR) flow/views_layout.tcl > $(CHECKS_SIGNOFF)/views/layout.log 2>&1 \
		|| { tail -20 $(CHECKS_SIGNOFF)/views/layout.log; exit 1; }

# The timing models are written from constraints without set_driving_cell, which would add the slow
# driver's delay to every arc of the clock port.
# The grade's constraints set the period and read the base's, so both files are copied in that order,
# without the line that reads the second.
MODEL_SDC_SOURCES ?= $(SDC)
$(CHECKS_SIGNOFF)/views/func_model.sdc: $(MODEL_SDC_SOURCES)
	@mkdir -p $(@D)
	cat $(MODEL_SDC_SOURCES) | grep -v 'set_driving_cell\|^source \[file join' > $@

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(CHECKS_SIGNOFF)/views/func_model.sdc flow/views_timing.tcl
	DB=$(VIEWS_DB) VIEWS=$(VIEWS) CORNER=$* SPEF=$< SDC=$(CHECKS_SIGNOFF)/views/func_model.sdc \
		$(HANDOFF_PNR) flow/views_timing.tcl > $(CHECKS_SIGNOFF)/views/timing_$*.log 2>&1 \
		|| { tail -20 $(CHECKS_SIGNOFF)/views/timing_$*.log; exit 1; }

# A revision whose constraints differ only in the views names them in VIEWS_SDC, so that the flow's own
# stamps, which follow SDC, stay as they are.
VIEWS_SDC ?= $(SDC)
$(VIEWS)/$(TOP)_func.sdc: $(VIEWS)/$(TOP)_SS.spef $(VIEWS_SDC) flow/views_sdc.tcl
	DB=$(VIEWS_DB) VIEWS=$(VIEWS) MODE=func SDC=$(VIEWS_SDC) CORNER=SS SPEF=$< $(HANDOFF_PNR) flow/views_sdc.tcl \
		> $(CHECKS_SIGNOFF)/views/sdc_func.log 2>&1 || { tail -20 $(CHECKS_SIGNOFF)/views/sdc_func.log; exit 1; }

$(VIEWS)/$(TOP)_shift.sdc: $(VIEWS)/$(TOP)_SS.spef $(SHIFT_SDC) flow/views_sdc.tcl
	DB=$(VIEWS_DB) VIEWS=$(VIEWS) MODE=shift SDC=$(SHIFT_SDC) CORNER=SS SPEF=$< $(HANDOFF_PNR) flow/views_sdc.tcl \
		> $(CHECKS_SIGNOFF)/views/sdc_shift.log 2>&1 || { tail -20 $(CHECKS_SIGNOFF)/views/sdc_shift.log; exit 1; }

# Supply bumps
# Sign-off's IR drop analysis feeds each level from bumps on a fixed 50 um grid over its die.
# signoff/supply_bumps.py writes them from the floorplan into the level's include (make bumps, make 4k-bumps).
.PHONY: bumps
bumps: $(FLOW)/1_floorplan.odb
	python3 signoff/supply_bumps.py $(FLOW)/1_floorplan.def signoff/$(TOP)_bumps.toml

# Sign-off
# Three revisions, the 1.25 GHz grade, the 4K derivative and its square-division revision, one run at a time:
# the base is built through GDS and judged, then the split-quadrant ECO and the chroma-bypass change run on the
# rebuilt base, once it is seen to match the release 1.7 digest, with the base run's parasitics, and each
# revision is judged; then the grade and the derivative are laid out and judged, and the square-division
# change runs on the derivative, once the rebuilt derivative is seen to match the release 1.7 digest, with the
# derivative run's parasitics. The square-division revision must then match its release 1.7 digest.
# The command and the own checks all run, even after a failure, and the run fails if any of them failed.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED = $(CHECKS_SIGNOFF)/signoff_failed

# $(call signoff_run,CONFIGURATION,LOG,WHAT)
define signoff_run
	signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) --out build/signoff/$(1) 2>&1 | tee $(CHECKS_SIGNOFF)/$(2)
	@# SIGNOFF OPEN and PARTIAL exit 0 as well, so only the verdict line counts.
	@tail -1 $(CHECKS_SIGNOFF)/$(2) | grep -q '^SIGNOFF PASS' || echo "$(3) sign-off run" >> $(SIGNOFF_FAILED)
endef

signoff: gds
	@mkdir -p $(CHECKS_SIGNOFF) && rm -f $(SIGNOFF_FAILED)
	$(call signoff_run,$(TOP),signoff.log,base)
	$(MAKE) --no-print-directory -k check-vt check-clocks check-route scan-sim xcheck test-base-start-check \
		test-unknown-request || echo "base own checks" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory eco eco-picture || echo "ECO" >> $(SIGNOFF_FAILED)
	$(call signoff_run,$(TOP)_eco,signoff_eco.log,split-quadrant)
	$(MAKE) --no-print-directory -k eco-own-checks test-eco-seed || echo "split-quadrant own checks" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory chroma chroma-picture || echo "chroma-bypass change" >> $(SIGNOFF_FAILED)
	$(call signoff_run,$(TOP)_chroma,signoff_chroma.log,chroma-bypass)
	$(MAKE) --no-print-directory -k chroma-own-checks test-chroma-seed || echo "chroma-bypass own checks" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory grade-gds || echo "1.25 GHz grade layout" >> $(SIGNOFF_FAILED)
	$(call signoff_run,$(TOP)_1250,signoff_1250.log,1.25 GHz grade)
	$(MAKE) --no-print-directory -k grade-check-vt grade-check-clocks grade-check-route grade-scan-sim grade-xcheck \
		check-grade-pins || echo "1.25 GHz grade own checks" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory 4k-src 4k-gds 4k-split-start-check || echo "4K derivative layout" >> $(SIGNOFF_FAILED)
	$(call signoff_run,$(TOP)_4k,signoff_4k.log,4K derivative)
	$(MAKE) --no-print-directory -k 4k-check-vt 4k-check-clocks 4k-check-route 4k-scan-sim 4k-xcheck 4k-frame \
		4k-test-pair-assertion 4k-test-unknown-request || echo "4K derivative own checks" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory 4k-split-src 4k-split 4k-split-picture 4k-split-revision-check \
		|| echo "4K square-division change" >> $(SIGNOFF_FAILED)
	$(call signoff_run,$(TOP)_4k_split,signoff_4k_split.log,4K square-division)
	$(MAKE) --no-print-directory -k 4k-split-own-checks test-4k-split-start-check test-4k-split-revision-check \
		4k-split-frame 4k-split-cones || echo "4K square-division own checks" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then \
		echo "FAIL signoff: $$(paste -sd, $(SIGNOFF_FAILED))"; exit 1; \
	fi
	@echo "PASS signoff: three revisions, the 1.25 GHz grade, the 4K derivative and its square-division revision, the command and every own check"

# Continuous integration
# The function checks and the flow run side by side. Once placed, the proof, the early sign-off run and
# the floorplan check share the placed database, which none of them rebuilds.
ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/ci_function

ci-eco-function: eco-src
	signoff run signoff/$(TOP)_eco.toml --only design,bench --out build/ci_eco_function

ci-chroma-function: chroma-src
	signoff run signoff/$(TOP)_chroma.toml --only design,bench --out build/ci_chroma_function

ci-4k-function: 4k-src
	signoff run signoff/$(TOP)_4k.toml --only design,bench --out build/ci_4k_function

ci-4k-split-function: 4k-split-src
	signoff run signoff/$(TOP)_4k_split.toml --only design,bench --out build/ci_4k_split_function

CI_EARLY_OUT ?= build/ci_early
ci-early:
	$(call need_file,ci-early,$(FLOW)/6_place.def)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/6_place.def --out $(CI_EARLY_OUT)

ci:
	@MAKE="$(MAKE)" PLACED=$(FLOW)/6_place.odb LOGS=build/ci_logs flow/ci_steps.sh

# Committed pictures
# Scaled copies of the routed layouts (base, split-quadrant revision, 1.25 GHz grade, 4K derivative), the
# congestion maps of the base and the derivative, the derivative's placement and the ECO's cells, for the
# README and the run records.
.PHONY: doc-pictures
doc-pictures: $(FLOW)/routed.png $(FLOW)/congestion.png build/eco/eco.png build/chroma/chroma.png
	convert $(FLOW)/routed.png -resize 800x -colors 64 doc/layout.png
	convert $(FLOW)/congestion.png -resize 800x -colors 64 runs/congestion.png
	convert build/eco/eco.png -resize 800x -colors 64 doc/layout_split_quadrant.png
	convert build/eco/eco_1.png -resize 400x -colors 64 doc/eco_seam_cells.png
	convert build/eco/eco_2.png -resize 400x -colors 64 doc/eco_control_cells.png
	$(MAKE) --no-print-directory grade-gds
	convert $(GRADE)/flow/routed.png -resize 800x -colors 64 doc/layout_1250.png
	convert build/chroma/chroma.png -resize 800x -colors 64 doc/layout_chroma_bypass.png
	convert build/chroma/chroma_island_19.png -resize 400x -colors 64 doc/chroma_island_19.png
	convert build/chroma/chroma_island_11.png -resize 400x -colors 64 doc/chroma_island_11.png
	$(MAKE) --no-print-directory 4k-gds 4k-place
	convert $(FOURK)/flow/routed.png -resize 800x -colors 64 doc/layout_4k.png
	convert $(FOURK)/flow/placed.png -resize 800x -colors 64 runs/placed_4k.png
	convert $(FOURK)/flow/congestion.png -resize 800x -colors 64 runs/congestion_4k.png
	$(MAKE) --no-print-directory 4k-split-picture
	convert build/4k_split/split.png -resize 800x -colors 64 doc/layout_4k_split.png
	convert build/4k_split/split_island_12.png -resize 400x -colors 64 doc/split_island_12.png
	convert build/4k_split/split_island_29.png -resize 400x -colors 64 doc/split_island_29.png
