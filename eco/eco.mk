# Split-quadrant revision, built from the base by patches and a layout ECO

ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_BASE_SOURCES = $(sort $(wildcard rtl/*.sv rtl/files.f model/*.sv model/files.f tb/*.sv tb/files.f tb/models/*.v))

.PHONY: eco eco-src eco-synth eco-model eco-bench

# Patched sources
# A copy of rtl/, model/ and tb/ with every patch of eco/ applied, remade when the text of a source or a
# patch changes.
$(ECO)/stamps/src: FORCE
	$(call stamp,$(ECO_BASE_SOURCES) $(ECO_PATCHES) eco/eco.mk,patch -p1)

$(ECO_SRC)/rtl/files.f: $(ECO)/stamps/src
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl model tb $(ECO_SRC).new/
	@for file in $(ECO_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).new < $$file || { echo "FAIL eco-src: $$file does not apply"; exit 1; }; \
	done
	@sed -i -E 's#^(-f +)?(rtl|model|tb)/#\1$(ECO_SRC)/\2/#' $(ECO_SRC).new/*/files.f
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	@echo "eco-src: $(ECO_SRC) from $(words $(ECO_PATCHES)) patches"

eco-src: $(ECO_SRC)/rtl/files.f

# Model self-test of the revision
eco-model: eco-src
	@mkdir -p $(CHECKS)
	@$(call check_sim,model_selftest,-f $(ECO_SRC)/model/files.f,,) > $(CHECKS)/eco_model.log 2>&1; \
	status=$$?; grep -h '^MODEL' $(CHECKS)/eco_model.log; \
	if [ $$status -eq 0 ] && grep -q '^MODEL PASS' $(CHECKS)/eco_model.log; then echo "PASS eco-model"; \
	else echo "FAIL eco-model: status $$status, see $(CHECKS)/eco_model.log"; exit 1; fi

# Patched RTL, synthesized as the reference for equivalence
$(ECO)/stamps/synth: FORCE | $(ECO_SRC)/rtl/files.f
	$(call stamp,$(ECO_SRC)/rtl/*.sv $(ECO_SRC)/rtl/files.f tools/synth.tcl tools/tools.mk $(SDC),$(SYNTH) $(SYNTH_VTS))

$(ECO)/synth.v: $(ECO)/stamps/synth
	$(SYNTH) $(TOP) $@ $(ECO)/reports $(SDC) $(ECO_SRC)/rtl/files.f "$(SYNTH_VTS)" > $(ECO)/synth.log 2>&1 \
		|| { tail -20 $(ECO)/synth.log; exit 1; }

eco-synth: $(ECO)/synth.v

# Testbench of the revision, every run of eco/design.json
eco-bench: eco-src
	signoff run signoff/$(TOP)_eco.toml --only design,bench --out build/so_eco_bench

# Layout ECO
# The routed base and its sign-off parasitics go in; the revision's routed database, DEF, scan listing and
# GDS come out. Detailed routing runs on the eight routing threads. The ECO waits until the base matches its
# release 1.7 digest (base-start-check).
ECO_PARASITICS ?= build/signoff/$(TOP)/parasitics

$(ECO_PARASITICS)/SS.spef: | $(FLOW)/9_route.odb
	signoff run signoff/$(TOP).toml --only slack --out build/signoff/$(TOP)

$(ECO)/stamps/layout: FORCE base-start-check | $(FLOW)/9_route.odb $(ECO)/synth.v $(ECO_PARASITICS)/SS.spef
	$(call stamp,$(FLOW)/9_route.def $(FLOW)/scan_chains.txt flow/eco.tcl flow/libraries.tcl $(LAYOUT_SDC) tools/eco_stage.tcl,$(ECO_PNR_STAGE))

$(ECO)/9_route.odb: $(ECO)/stamps/layout
	STAGE=flow/eco.tcl BASE=$(FLOW) BUILD=$(ECO) SDC=$(LAYOUT_SDC) PARASITICS=$(ECO_PARASITICS) \
		CHAINS=$(FLOW)/scan_chains.txt $(ECO_PNR_STAGE) > $(ECO)/eco.log 2>&1 || { tail -20 $(ECO)/eco.log; exit 1; }

$(ECO)/stamps/gds: FORCE | $(ECO)/9_route.odb
	$(call stamp,$(ECO)/9_route.def flow/gds.py,$(PYTHON))

$(ECO)/final.gds: $(ECO)/stamps/gds
	$(PYTHON) flow/gds.py $(ECO)/9_route.def $@ > $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; exit 1; }

eco: $(ECO)/final.gds

# Own checks of the revision
# The base's checks, pointed at the revision's database, chain listing and patched RTL.
ECO_CHECKS = $(ECO)/checks
ECO_RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(ECO_SRC)/rtl/files.f 2>/dev/null)

.PHONY: eco-scan-sim eco-equiv eco-check-vt eco-check-clocks eco-check-route eco-xcheck eco-own-checks eco-views \
	eco-picture

eco-check-vt: $(ECO)/9_route.odb
	@$(MAKE) --no-print-directory check-vt VT_DB=$(ECO)/9_route.odb CHECKS_SIGNOFF=$(ECO_CHECKS)

eco-check-clocks: $(ECO)/9_route.odb
	@$(MAKE) --no-print-directory check-clocks CLOCK_DB=$(ECO)/9_route.odb CHECKS_SIGNOFF=$(ECO_CHECKS)

# Floorplan and scan targets on the routed revision, with its chain listing
eco-check-route: $(ECO)/9_route.odb
	DB=$(ECO)/9_route.odb BUILD=$(ECO) SPARE_LIST=$(FLOW)/spares.txt NETLIST=$(ECO)/synth.v SDC=$(LAYOUT_SDC) \
		$(PNR) flow/check_floorplan.tcl

eco-xcheck: eco-src
	@$(MAKE) --no-print-directory xcheck CHECKS=$(ECO_CHECKS) \
		XCHECK_SOURCES="$(ECO_RTL_FILES) tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v tests/xcheck_tb.sv"

eco-scan-sim: $(ECO)/9_route.odb
	@$(MAKE) --no-print-directory scan-sim CHECKS=$(ECO_CHECKS) SCAN_DB=$(ECO)/9_route.odb SCAN_CHAINS=$(ECO)/scan_chains.txt

# Target variables pass on to prerequisites, so these two are ones that only the proof's recipe reads.
eco-equiv: EQUIV_STAGES = $(ECO)/synth_stages
eco-equiv: EQUIV_SOURCES = $(ECO_RTL_FILES)
eco-equiv: $(ECO)/9_route.odb $(ECO)/synth.v
	$(call equiv_run,eco-equiv,$(ECO_CHECKS)/equiv,DB=$(ECO)/9_route.odb,)
	$(call equiv_verdict,eco-equiv,$(ECO_CHECKS)/equiv)

eco-own-checks: eco-check-vt eco-check-clocks eco-check-route eco-scan-sim eco-xcheck eco-equiv eco-corner

# Hand-off views of the revision, beside the base's
eco-views: $(ECO)/final.gds
	@$(MAKE) --no-print-directory revision-views VIEWS=build/views/split_quadrant VIEWS_DB=$(ECO)/9_route.odb \
		VIEWS_GDS=$(ECO)/final.gds VIEWS_RTL=$(ECO_SRC)/rtl CHECKS_SIGNOFF=$(ECO_CHECKS)

# Picture of the revision with the ECO's cells marked, whole and around each group of new cells
$(ECO)/eco.png: $(ECO)/9_route.odb flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ECO)/9_route.def IMAGE=$@ CELLS=$(ECO)/reports/eco_cells.txt \
		openroad -no_splash -exit flow/eco_picture.tcl > $(ECO)/picture.log 2>&1 || { tail -20 $(ECO)/picture.log; exit 1; }

eco-picture: $(ECO)/eco.png

# The frame that crosses both seams
# A 3,872 x 2,168 frame of 4.3 million clocks is longer than the sign-off command gives the whole bench, so
# it runs here, in make signoff, against the patched model. Only a zero status with BENCH PASS passes.
.PHONY: eco-corner
eco-corner: eco-src
	@mkdir -p $(ECO_CHECKS)
	@$(call check_sim,millpond_tb,-f $(ECO_SRC)/tb/files.f,,+test=split_corner +period_ns=0.8417) \
		> $(ECO_CHECKS)/corner.log 2>&1; status=$$?; log=$(ECO_CHECKS)/corner.log; \
	grep -h '^\(frame\|split_corner\|BENCH\)' $$log; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'FAIL' $$log; then \
		echo "PASS eco-corner: $$log"; \
	else \
		echo "FAIL eco-corner: status $$status, see $$log"; exit 1; \
	fi

# With the line seam moved one line down (to 2161 at the base's line) in a scratch copy of the patched RTL, the corner frame must fail.
.PHONY: test-eco-corner
test-eco-corner: eco-src
	@rm -rf $(ECO)/corner_test && mkdir -p $(ECO)/corner_test && cp -r $(ECO_SRC)/* $(ECO)/corner_test/
	@sed -i 's#= LINE_PIXELS \* 9 / 32;#= LINE_PIXELS * 9 / 32 + 1;#' $(ECO)/corner_test/rtl/envelope.sv
	@grep -q '= LINE_PIXELS \* 9 / 32 + 1;' $(ECO)/corner_test/rtl/envelope.sv || { echo "FAIL test-eco-corner: seam not moved"; exit 1; }
	@sed -i 's#$(ECO_SRC)/#$(ECO)/corner_test/#' $(ECO)/corner_test/*/files.f
	@mkdir -p $(ECO_CHECKS)
	@$(call check_sim,millpond_tb,-f $(ECO)/corner_test/tb/files.f,,+test=split_corner +period_ns=0.8417) \
		> $(ECO_CHECKS)/corner_test.log 2>&1; status=$$?; log=$(ECO_CHECKS)/corner_test.log; \
	if grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log; then \
		echo "PASS test-eco-corner: the moved seam fails the corner frame (status $$status)"; \
	else \
		echo "FAIL test-eco-corner: status $$status, the moved seam was not caught, see $$log"; exit 1; \
	fi

# Dice of a test in a list
# The second test of a list must draw exactly what it draws alone, so split_columns after workload must give
# the seam counts that it gives alone (frame numbers aside). SEED_SRC may name another copy of the patched
# sources, with the same layout as build/eco/src.
SEED_SRC ?= $(ECO_SRC)
SEED_LIST = workload,split_columns

.PHONY: test-eco-seed
test-eco-seed: eco-src
	@mkdir -p $(ECO_CHECKS)
	@list=$(ECO_CHECKS)/seed_list.log; alone=$(ECO_CHECKS)/seed_alone.log; \
	$(call check_sim,millpond_tb,-f $(SEED_SRC)/tb/files.f,,+test=$(SEED_LIST) +seed=3) > $$list 2>&1; \
	list_status=$$?; \
	$(call check_sim,millpond_tb,-f $(SEED_SRC)/tb/files.f,,+test=split_columns +seed=3) > $$alone 2>&1; \
	alone_status=$$?; \
	sed -n 's/^frame [0-9]*, //p' $$list > $$list.figures; \
	sed -n 's/^frame [0-9]*, //p' $$alone > $$alone.figures; \
	counts() { sed -n 's/.* \([0-9][0-9]*\) beats change with it inverted$$/\1/p' $$1 | paste -sd' '; }; \
	if [ $$list_status -ne 0 ] || [ $$alone_status -ne 0 ] || ! grep -q '^BENCH PASS' $$list \
		|| ! grep -q '^BENCH PASS' $$alone; then \
		echo "FAIL test-eco-seed: status $$list_status in the list and $$alone_status alone, see $$list and $$alone"; \
		exit 1; \
	elif [ $$(wc -l < $$alone.figures) -ne 7 ]; then \
		echo "FAIL test-eco-seed: $$(wc -l < $$alone.figures) seam counts alone, not 7, see $$alone"; exit 1; \
	elif cmp -s $$list.figures $$alone.figures; then \
		echo "PASS test-eco-seed: split_columns draws after workload as it does alone (seam counts $$(counts $$alone.figures))"; \
	else \
		echo "FAIL test-eco-seed: split_columns gives seam counts $$(counts $$list.figures) after workload but $$(counts $$alone.figures) alone, see $$list"; \
		exit 1; \
	fi
