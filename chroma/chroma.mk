# Chroma-bypass revision, made from the routed base by patches and a metal-only change on its spare cells

CHROMA = build/chroma
CHROMA_SRC = $(CHROMA)/src
CHROMA_PATCHES = $(sort $(wildcard chroma/*.patch))
CHROMA_SDC = constraints/func_chroma.sdc
CHROMA_LAYOUT_SDC = constraints/flow_chroma.sdc
CHROMA_SPARES = chroma/spares.txt

.PHONY: chroma chroma-src chroma-synth chroma-model chroma-bench chroma-spare-table chroma-spare-check test-chroma-spare-check

# Patched sources
$(CHROMA)/stamps/src: FORCE
	$(call stamp,$(ECO_BASE_SOURCES) $(CHROMA_PATCHES) chroma/chroma.mk,patch -p1)

$(CHROMA_SRC)/rtl/files.f: $(CHROMA)/stamps/src
	@rm -rf $(CHROMA_SRC).new && mkdir -p $(CHROMA_SRC).new
	@cp -r rtl model tb $(CHROMA_SRC).new/
	@for file in $(CHROMA_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(CHROMA_SRC).new < $$file || { echo "FAIL chroma-src: $$file does not apply"; exit 1; }; \
	done
	@sed -i -E 's#^(-f +)?(rtl|model|tb)/#\1$(CHROMA_SRC)/\2/#' $(CHROMA_SRC).new/*/files.f
	@rm -rf $(CHROMA_SRC) && mv $(CHROMA_SRC).new $(CHROMA_SRC)
	@echo "chroma-src: $(CHROMA_SRC) from $(words $(CHROMA_PATCHES)) patches"

chroma-src: $(CHROMA_SRC)/rtl/files.f

chroma-model: chroma-src
	@mkdir -p $(CHECKS)
	@$(call check_sim,model_selftest,-f $(CHROMA_SRC)/model/files.f,,) > $(CHECKS)/chroma_model.log 2>&1; \
	status=$$?; grep -h '^MODEL' $(CHECKS)/chroma_model.log; \
	if [ $$status -eq 0 ] && grep -q '^MODEL PASS' $(CHECKS)/chroma_model.log; then echo "PASS chroma-model"; \
	else echo "FAIL chroma-model: status $$status, see $(CHECKS)/chroma_model.log"; exit 1; fi

# Patched RTL, synthesized as the reference for equivalence
$(CHROMA)/stamps/synth: FORCE | $(CHROMA_SRC)/rtl/files.f
	$(call stamp,$(CHROMA_SRC)/rtl/*.sv $(CHROMA_SRC)/rtl/files.f tools/synth.tcl tools/tools.mk $(SDC),$(SYNTH) $(SYNTH_VTS))

$(CHROMA)/synth.v: $(CHROMA)/stamps/synth
	$(SYNTH) $(TOP) $@ $(CHROMA)/reports $(SDC) $(CHROMA_SRC)/rtl/files.f "$(SYNTH_VTS)" > $(CHROMA)/synth.log 2>&1 \
		|| { tail -20 $(CHROMA)/synth.log; exit 1; }

chroma-synth: $(CHROMA)/synth.v

chroma-bench: chroma-src
	signoff run signoff/$(TOP)_chroma.toml --only design,bench --out build/so_chroma_bench

# Dice of a test in a list
# A test later in a list must draw exactly what it draws alone, so chroma_frames after workload must print
# the beat counts that it prints alone (frame numbers aside). CHROMA_SEED_SRC may name another copy of the
# patched sources, laid out like build/chroma/src.
CHROMA_SEED_SRC ?= $(CHROMA_SRC)
CHROMA_SEED_LIST = workload,chroma_frames

.PHONY: test-chroma-seed
test-chroma-seed: chroma-src
	@mkdir -p $(CHROMA_CHECKS)
	@list=$(CHROMA_CHECKS)/seed_list.log; alone=$(CHROMA_CHECKS)/seed_alone.log; \
	$(call check_sim,millpond_tb,-f $(CHROMA_SEED_SRC)/tb/files.f,,+test=$(CHROMA_SEED_LIST) +seed=3) > $$list 2>&1; \
	list_status=$$?; \
	$(call check_sim,millpond_tb,-f $(CHROMA_SEED_SRC)/tb/files.f,,+test=chroma_frames +seed=3) > $$alone 2>&1; \
	alone_status=$$?; \
	sed -n 's/^frame [0-9]*, //p' $$list > $$list.figures; \
	sed -n 's/^frame [0-9]*, //p' $$alone > $$alone.figures; \
	counts() { sed -n 's/.* \([0-9][0-9]*\) beats change with CHROMA_BYPASS inverted$$/\1/p' $$1 | paste -sd' '; }; \
	if [ $$list_status -ne 0 ] || [ $$alone_status -ne 0 ] || ! grep -q '^BENCH PASS' $$list \
		|| ! grep -q '^BENCH PASS' $$alone; then \
		echo "FAIL test-chroma-seed: status $$list_status in the list and $$alone_status alone, see $$list and $$alone"; \
		exit 1; \
	elif [ $$(wc -l < $$alone.figures) -ne 12 ]; then \
		echo "FAIL test-chroma-seed: $$(wc -l < $$alone.figures) beat counts alone, not 12, see $$alone"; exit 1; \
	elif cmp -s $$list.figures $$alone.figures; then \
		echo "PASS test-chroma-seed: chroma_frames draws after workload as it does alone (beat counts $$(counts $$alone.figures))"; \
	else \
		echo "FAIL test-chroma-seed: chroma_frames gives beat counts $$(counts $$list.figures) after workload but $$(counts $$alone.figures) alone, see $$list"; \
		exit 1; \
	fi

# Spares that the change takes
# chroma/spares.txt names a spare for each role of the change. It is generated from the routed base (the
# nearest free spare of each type to the logic that it joins) and committed, with the constraints and the
# crossing entry that name the same spares. Islands are numbered by place, so a rebuilt base can rename
# them: the revision's layout stops where the committed files and the base's spares disagree.
CHROMA_SPARE_FILES = $(CHROMA_SPARES) constraints/chroma_spares.sdc signoff/$(TOP)_chroma_spares.toml
CHROMA_SPARE_ROOT ?= .

chroma-spare-table: $(FLOW)/9_route.odb
	@rm -rf $(CHROMA)/spare_table && mkdir -p $(CHROMA)/spare_table
	BASE=$(FLOW) TABLE=$(CHROMA)/spare_table/spares.txt $(PNR) flow/chroma_spares.tcl > $(CHROMA)/spare_table.log 2>&1 \
		|| { tail -20 $(CHROMA)/spare_table.log; exit 1; }
	cp $(CHROMA)/spare_table/spares.txt $(CHROMA_SPARES)
	$(PYTHON) flow/chroma_spare_files.py $(CHROMA_SPARES) constraints/chroma_spares.sdc signoff/$(TOP)_chroma_spares.toml

# The committed files against the base's spares
chroma-spare-check: $(FLOW)/9_route.odb
	@rm -rf $(CHROMA)/spare_check && mkdir -p $(CHROMA)/spare_check
	@BASE=$(FLOW) TABLE=$(CHROMA)/spare_check/spares.txt $(PNR) flow/chroma_spares.tcl \
		> $(CHROMA)/spare_check/spare_table.log 2>&1 || { tail -20 $(CHROMA)/spare_check/spare_table.log; exit 1; }
	@cd $(CHROMA)/spare_check && mkdir -p chroma constraints signoff && cp spares.txt chroma/spares.txt \
		&& $(PYTHON) $(CURDIR)/flow/chroma_spare_files.py chroma/spares.txt constraints/chroma_spares.sdc \
		signoff/$(TOP)_chroma_spares.toml
	@failed=0; for file in $(CHROMA_SPARE_FILES); do \
		if ! cmp -s $(CHROMA_SPARE_ROOT)/$$file $(CHROMA)/spare_check/$$file; then \
			echo "$$file differs from the one generated from the base's spares:"; \
			diff $(CHROMA_SPARE_ROOT)/$$file $(CHROMA)/spare_check/$$file | head -10; failed=1; \
		fi; \
	done; \
	if [ $$failed = 0 ]; then echo "PASS chroma-spare-check: the committed spare table, constraints and crossing match the base"; \
	else echo "FAIL chroma-spare-check: run make chroma-spare-table on this base and commit its files"; exit 1; fi

# A copy of the committed files whose shadow spare is another spare flop must fail the check.
test-chroma-spare-check: $(FLOW)/9_route.odb
	@rm -rf $(CHROMA)/spare_damaged && mkdir -p $(CHROMA)/spare_damaged
	@tar -cf - $(CHROMA_SPARE_FILES) | tar -xf - -C $(CHROMA)/spare_damaged
	@cd $(CHROMA)/spare_damaged && sed -i 's/^shadow_bit .*/shadow_bit spare_00_pix_flop/' $(CHROMA_SPARES) \
		&& $(PYTHON) $(CURDIR)/flow/chroma_spare_files.py $(CHROMA_SPARES) constraints/chroma_spares.sdc \
		signoff/$(TOP)_chroma_spares.toml
	@if $(MAKE) --no-print-directory chroma-spare-check CHROMA_SPARE_ROOT=$(CHROMA)/spare_damaged \
		> $(CHROMA)/spare_damaged.log 2>&1; then \
		echo "FAIL test-chroma-spare-check: the damaged spare table passed, see $(CHROMA)/spare_damaged.log"; exit 1; \
	elif grep -q '^chroma/spares.txt differs' $(CHROMA)/spare_damaged.log \
		&& grep -q '^FAIL chroma-spare-check' $(CHROMA)/spare_damaged.log; then \
		echo "PASS test-chroma-spare-check: a table naming spare_00_pix_flop as the shadow fails the check"; \
	else echo "FAIL test-chroma-spare-check: no verdict, see $(CHROMA)/spare_damaged.log"; exit 1; fi

# Metal-only change
# The routed base with its spares and sign-off parasitics goes in; the revision's routed database, DEF, scan
# listing and GDS come out. The change waits until the base matches its release 1.7 digest (base-start-check).
$(CHROMA)/stamps/layout: FORCE base-start-check chroma-spare-check | $(FLOW)/9_route.odb $(CHROMA)/synth.v $(ECO_PARASITICS)/SS.spef
	$(call stamp,$(FLOW)/9_route.def $(FLOW)/scan_chains.txt $(FLOW)/spares.txt $(CHROMA_SPARES) flow/chroma.tcl flow/spare_change.tcl flow/spare_list.tcl \
		flow/libraries.tcl $(CHROMA_LAYOUT_SDC) constraints/chroma_spares.sdc $(LAYOUT_SDC) $(SDC) tools/eco_stage.tcl,$(ECO_PNR_STAGE))

$(CHROMA)/9_route.odb: $(CHROMA)/stamps/layout
	@mkdir -p $(CHROMA)/reports
	STAGE=flow/chroma.tcl BASE=$(FLOW) BUILD=$(CHROMA) SDC=$(CHROMA_LAYOUT_SDC) PARASITICS=$(ECO_PARASITICS) \
		SPARES=$(CHROMA_SPARES) $(ECO_PNR_STAGE) > $(CHROMA)/chroma.log 2>&1 || { tail -20 $(CHROMA)/chroma.log; exit 1; }

$(CHROMA)/stamps/gds: FORCE | $(CHROMA)/9_route.odb
	$(call stamp,$(CHROMA)/9_route.def flow/gds.py,$(PYTHON))

$(CHROMA)/final.gds: $(CHROMA)/stamps/gds
	$(PYTHON) flow/gds.py $(CHROMA)/9_route.def $@ > $(CHROMA)/gds.log 2>&1 || { tail -20 $(CHROMA)/gds.log; exit 1; }

chroma: $(CHROMA)/final.gds

# Own checks of the revision
CHROMA_CHECKS = $(CHROMA)/checks
CHROMA_RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(CHROMA_SRC)/rtl/files.f 2>/dev/null)

.PHONY: chroma-check-vt chroma-check-clocks chroma-check-route chroma-xcheck chroma-scan-sim chroma-equiv \
	chroma-own-checks chroma-views chroma-picture

chroma-check-vt: $(CHROMA)/9_route.odb
	@$(MAKE) --no-print-directory check-vt VT_DB=$(CHROMA)/9_route.odb CHECKS_SIGNOFF=$(CHROMA_CHECKS)

chroma-check-clocks: $(CHROMA)/9_route.odb
	@$(MAKE) --no-print-directory check-clocks CLOCK_DB=$(CHROMA)/9_route.odb CHECKS_SIGNOFF=$(CHROMA_CHECKS) \
		SHIFT_SDC=constraints/shift_chroma.sdc

# Floorplan, scan and spare targets, with the spares that the change uses exempt from the tie rule
chroma-check-route: $(CHROMA)/9_route.odb
	DB=$(CHROMA)/9_route.odb BUILD=$(CHROMA) SPARE_LIST=$(FLOW)/spares.txt SPARES_USED=$(CHROMA_SPARES) \
		NETLIST=$(CHROMA)/synth.v SDC=$(CHROMA_LAYOUT_SDC) $(PNR) flow/check_floorplan.tcl

# Without the use list the same layout must fail the tie rule on the used spares
.PHONY: test-chroma-check-route
test-chroma-check-route: $(CHROMA)/9_route.odb
	@mkdir -p $(CHROMA_CHECKS)
	@DB=$(CHROMA)/9_route.odb BUILD=$(CHROMA) SPARE_LIST=$(FLOW)/spares.txt SPARES_USED= NETLIST=$(CHROMA)/synth.v \
		SDC=$(CHROMA_LAYOUT_SDC) $(PNR) flow/check_floorplan.tcl > $(CHROMA_CHECKS)/check_unlisted.log 2>&1; \
	status=$$?; log=$(CHROMA_CHECKS)/check_unlisted.log; grep -h '^FAIL' $$log | head -5; \
	if [ $$status -ne 0 ] && grep -q '^FAIL spare .* off the tie cells' $$log; then \
		echo "PASS test-chroma-check-route: the used spares fail the tie rule unless listed"; \
	else \
		echo "FAIL test-chroma-check-route: status $$status, see $$log"; exit 1; \
	fi

chroma-xcheck: chroma-src
	@$(MAKE) --no-print-directory xcheck CHECKS=$(CHROMA_CHECKS) \
		XCHECK_SOURCES="$(CHROMA_RTL_FILES) tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v tests/xcheck_tb.sv"

chroma-scan-sim: $(CHROMA)/9_route.odb
	@$(MAKE) --no-print-directory scan-sim CHECKS=$(CHROMA_CHECKS) SCAN_DB=$(CHROMA)/9_route.odb \
		SCAN_CHAINS=$(FLOW)/scan_chains.txt

chroma-equiv: EQUIV_STAGES = $(CHROMA)/synth_stages
chroma-equiv: EQUIV_SOURCES = $(CHROMA_RTL_FILES)
chroma-equiv: $(CHROMA)/9_route.odb $(CHROMA)/synth.v
	$(call equiv_run,chroma-equiv,$(CHROMA_CHECKS)/equiv,DB=$(CHROMA)/9_route.odb,flow/spare_equiv_names.tcl)
	$(call equiv_verdict,chroma-equiv,$(CHROMA_CHECKS)/equiv)

chroma-own-checks: chroma-spare-check test-chroma-spare-check chroma-check-vt chroma-check-clocks chroma-check-route chroma-scan-sim chroma-xcheck chroma-equiv

# Hand-off views, with the LEF's pins checked against the base's
chroma-views: $(CHROMA)/final.gds
	@$(MAKE) --no-print-directory revision-views VIEWS=build/views/chroma_bypass VIEWS_DB=$(CHROMA)/9_route.odb \
		VIEWS_GDS=$(CHROMA)/final.gds VIEWS_RTL=$(CHROMA_SRC)/rtl CHECKS_SIGNOFF=$(CHROMA_CHECKS) \
		VIEWS_SDC=$(CHROMA_SDC) SHIFT_SDC=constraints/shift_chroma.sdc \
		MODEL_SDC_SOURCES="constraints/func.sdc constraints/chroma_spares.sdc"
	@$(MAKE) --no-print-directory revision-views
	python3 flow/lef_pins.py build/views/base/$(TOP).lef build/views/chroma_bypass/$(TOP).lef

$(CHROMA)/chroma.png: $(CHROMA)/9_route.odb flow/chroma_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(CHROMA)/9_route.def IMAGE=$@ CELLS=$(CHROMA)/reports/spares_used.txt \
		NETS=$(CHROMA)/reports/chroma_nets.txt openroad -no_splash -exit flow/chroma_picture.tcl \
		> $(CHROMA)/picture.log 2>&1 || { tail -20 $(CHROMA)/picture.log; exit 1; }

chroma-picture: $(CHROMA)/chroma.png

# The LEF pin comparison must fail a copy with one pin shape moved
.PHONY: test-lef-pins
test-lef-pins:
	$(call need_file,test-lef-pins,build/views/chroma_bypass/$(TOP).lef)
	@mkdir -p $(CHROMA_CHECKS)
	awk '$$0 ~ /PIN csr_ack/ {found = 1} found && $$0 ~ /^ *RECT / && !moved {sub(/RECT +[0-9.]+/, "RECT 0.5"); moved = 1} {print}' \
		build/views/chroma_bypass/$(TOP).lef > $(CHROMA_CHECKS)/pin_moved.lef
	@if python3 flow/lef_pins.py build/views/chroma_bypass/$(TOP).lef $(CHROMA_CHECKS)/pin_moved.lef; then \
		echo "FAIL test-lef-pins: the moved pin was not caught"; exit 1; \
	else \
		echo "PASS test-lef-pins: the moved pin is caught"; \
	fi
