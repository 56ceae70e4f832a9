# 4K square-division revision: a metal-only change on the derivative's spares
# The routed derivative of release 1.7, its spares and its sign-off parasitics go in; the revision's routed
# database, DEF, scan listing and GDS come out in build/4k_split.

FOURK_SPLIT = build/4k_split
FOURK_SPLIT_BASE = build/4k/flow
FOURK_SPLIT_SPARES = 4k_split/spares.txt
FOURK_SPLIT_SDC = constraints/func_4k_split.sdc
FOURK_SPLIT_SHIFT_SDC = constraints/shift_4k_split.sdc
FOURK_SPLIT_LAYOUT_SDC = constraints/flow_4k_split.sdc
FOURK_SPLIT_PARASITICS ?= build/signoff/millpond_shr_4k/parasitics
FOURK_SPLIT_CHECKS = $(FOURK_SPLIT)/checks
FOURK_SPLIT_LINE = 3840
FOURK_SPLIT_RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(FOURK_SPLIT)/src/rtl/files.f 2>/dev/null)

.PHONY: 4k-split 4k-split-spare-query 4k-split-spare-table 4k-split-spare-check test-4k-split-spare-check \
	4k-split-check-vt 4k-split-check-clocks 4k-split-check-route test-4k-split-check-route 4k-split-scan-sim \
	4k-split-xcheck 4k-split-equiv 4k-split-own-checks 4k-split-views 4k-split-picture 4k-split-cones

# The derivative's sign-off parasitics
$(FOURK_SPLIT_PARASITICS)/SS.spef: | $(FOURK_SPLIT_BASE)/9_route.odb
	signoff run signoff/millpond_shr_4k.toml --only slack --out build/signoff/millpond_shr_4k

# Spare query
# Free spares by island, with their distances to the flags, the stage flops and the shadow's spare.
4k-split-spare-query: $(FOURK_SPLIT_BASE)/9_route.odb
	@mkdir -p $(FOURK_SPLIT)
	BASE=$(FOURK_SPLIT_BASE) CORE=u_core QUERY=$(FOURK_SPLIT)/spare_query.txt $(PNR) flow/spare_query.tcl \
		> $(FOURK_SPLIT)/spare_query.log 2>&1 || { tail -20 $(FOURK_SPLIT)/spare_query.log; exit 1; }
	@cat $(FOURK_SPLIT)/spare_query.txt

# Spares that the change takes
# 4k_split/spares.txt names a spare for each role, generated from the routed derivative and committed with
# the constraints and the crossing entry that name the same spares. The change stops where the committed
# files and the derivative's spares disagree.
FOURK_SPLIT_SPARE_FILES = $(FOURK_SPLIT_SPARES) constraints/split_spares.sdc signoff/millpond_shr_4k_split_spares.toml
FOURK_SPLIT_SPARE_ROOT ?= .
fourk_split_table = BASE=$(FOURK_SPLIT_BASE) LINE_PIXELS=$(FOURK_SPLIT_LINE) TABLE=$(1) $(PNR) flow/split_spares.tcl

4k-split-spare-table: $(FOURK_SPLIT_BASE)/9_route.odb
	@rm -rf $(FOURK_SPLIT)/spare_table && mkdir -p $(FOURK_SPLIT)/spare_table
	$(call fourk_split_table,$(FOURK_SPLIT)/spare_table/spares.txt) > $(FOURK_SPLIT)/spare_table.log 2>&1 \
		|| { tail -20 $(FOURK_SPLIT)/spare_table.log; exit 1; }
	cp $(FOURK_SPLIT)/spare_table/spares.txt $(FOURK_SPLIT_SPARES)
	$(PYTHON) flow/split_spare_files.py $(FOURK_SPLIT_SPARES) constraints/split_spares.sdc \
		signoff/millpond_shr_4k_split_spares.toml

4k-split-spare-check: $(FOURK_SPLIT_BASE)/9_route.odb
	@rm -rf $(FOURK_SPLIT)/spare_check && mkdir -p $(FOURK_SPLIT)/spare_check
	@$(call fourk_split_table,$(FOURK_SPLIT)/spare_check/spares.txt) > $(FOURK_SPLIT)/spare_check/spare_table.log 2>&1 \
		|| { tail -20 $(FOURK_SPLIT)/spare_check/spare_table.log; exit 1; }
	@cd $(FOURK_SPLIT)/spare_check && mkdir -p 4k_split constraints signoff && cp spares.txt 4k_split/spares.txt \
		&& $(PYTHON) $(CURDIR)/flow/split_spare_files.py 4k_split/spares.txt constraints/split_spares.sdc \
		signoff/millpond_shr_4k_split_spares.toml
	@failed=0; for file in $(FOURK_SPLIT_SPARE_FILES); do \
		if ! cmp -s $(FOURK_SPLIT_SPARE_ROOT)/$$file $(FOURK_SPLIT)/spare_check/$$file; then \
			echo "$$file differs from the one generated from the derivative's spares:"; \
			diff $(FOURK_SPLIT_SPARE_ROOT)/$$file $(FOURK_SPLIT)/spare_check/$$file | head -10; failed=1; \
		fi; \
	done; \
	if [ $$failed = 0 ]; then echo "PASS 4k-split-spare-check: the committed spare table, constraints and crossing match the derivative"; \
	else echo "FAIL 4k-split-spare-check: run make 4k-split-spare-table on this derivative and commit its files"; exit 1; fi

# A copy of the committed files whose column seam takes another island's AO32 must fail the check.
test-4k-split-spare-check: $(FOURK_SPLIT_BASE)/9_route.odb
	@rm -rf $(FOURK_SPLIT)/spare_damaged && mkdir -p $(FOURK_SPLIT)/spare_damaged
	@tar -cf - $(FOURK_SPLIT_SPARE_FILES) | tar -xf - -C $(FOURK_SPLIT)/spare_damaged
	@cd $(FOURK_SPLIT)/spare_damaged && sed -i 's/^beat_seam .*/beat_seam spare_05_AO32x1/' $(FOURK_SPLIT_SPARES)
	@if $(MAKE) --no-print-directory 4k-split-spare-check FOURK_SPLIT_SPARE_ROOT=$(FOURK_SPLIT)/spare_damaged \
		> $(FOURK_SPLIT)/spare_damaged.log 2>&1; then \
		echo "FAIL test-4k-split-spare-check: the damaged spare table passed, see $(FOURK_SPLIT)/spare_damaged.log"; exit 1; \
	elif grep -q '^4k_split/spares.txt differs' $(FOURK_SPLIT)/spare_damaged.log \
		&& grep -q '^FAIL 4k-split-spare-check' $(FOURK_SPLIT)/spare_damaged.log; then \
		echo "PASS test-4k-split-spare-check: a table naming spare_05_AO32x1 for the column seam fails the check"; \
	else echo "FAIL test-4k-split-spare-check: no verdict, see $(FOURK_SPLIT)/spare_damaged.log"; exit 1; fi

# Metal-only change
$(FOURK_SPLIT)/stamps/layout: FORCE 4k-split-start-check 4k-split-spare-check | $(FOURK_SPLIT_BASE)/9_route.odb \
		$(FOURK_SPLIT)/synth.v $(FOURK_SPLIT_PARASITICS)/SS.spef
	$(call stamp,$(FOURK_SPLIT_BASE)/9_route.def $(FOURK_SPLIT_BASE)/scan_chains.txt $(FOURK_SPLIT_BASE)/spares.txt $(FOURK_SPLIT_SPARES) \
		flow/split.tcl flow/split_seams.tcl flow/spare_change.tcl flow/spare_list.tcl flow/libraries.tcl \
		$(FOURK_SPLIT_LAYOUT_SDC) constraints/split_spares.sdc $(LAYOUT_SDC) $(SDC) tools/eco_stage.tcl,$(ECO_PNR_STAGE))

$(FOURK_SPLIT)/9_route.odb: $(FOURK_SPLIT)/stamps/layout
	@mkdir -p $(FOURK_SPLIT)/reports
	STAGE=flow/split.tcl BASE=$(FOURK_SPLIT_BASE) BUILD=$(FOURK_SPLIT) SDC=$(FOURK_SPLIT_LAYOUT_SDC) \
		PARASITICS=$(FOURK_SPLIT_PARASITICS) SPARES=$(FOURK_SPLIT_SPARES) LINE_PIXELS=$(FOURK_SPLIT_LINE) \
		$(ECO_PNR_STAGE) > $(FOURK_SPLIT)/split.log 2>&1 || { tail -20 $(FOURK_SPLIT)/split.log; exit 1; }

$(FOURK_SPLIT)/stamps/gds: FORCE | $(FOURK_SPLIT)/9_route.odb
	$(call stamp,$(FOURK_SPLIT)/9_route.def flow/gds.py,$(PYTHON))

$(FOURK_SPLIT)/final.gds: $(FOURK_SPLIT)/stamps/gds
	$(PYTHON) flow/gds.py $(FOURK_SPLIT)/9_route.def $@ > $(FOURK_SPLIT)/gds.log 2>&1 \
		|| { tail -20 $(FOURK_SPLIT)/gds.log; exit 1; }

4k-split: $(FOURK_SPLIT)/final.gds

# Own checks
# The derivative's checks, pointed at the revision's database, the derivative's chain listing and the patched
# RTL. The spares of the table are exempt from the tie rule.
FOURK_SPLIT_VARS = $(FOURK_VARS) CHECKS=$(FOURK_SPLIT_CHECKS) CHECKS_SIGNOFF=$(FOURK_SPLIT_CHECKS)

4k-split-check-vt: $(FOURK_SPLIT)/9_route.odb
	@$(MAKE) --no-print-directory $(FOURK_SPLIT_VARS) VT_DB=$(FOURK_SPLIT)/9_route.odb check-vt

4k-split-check-clocks: $(FOURK_SPLIT)/9_route.odb
	@$(MAKE) --no-print-directory $(FOURK_SPLIT_VARS) CLOCK_DB=$(FOURK_SPLIT)/9_route.odb \
		SHIFT_SDC=$(FOURK_SPLIT_SHIFT_SDC) check-clocks

4k-split-check-route: $(FOURK_SPLIT)/9_route.odb
	DB=$(FOURK_SPLIT)/9_route.odb BUILD=$(FOURK_SPLIT) SPARE_LIST=$(FOURK_SPLIT_BASE)/spares.txt \
		SPARES_USED=$(FOURK_SPLIT_SPARES) NETLIST=$(FOURK_SPLIT)/synth.v SDC=$(FOURK_SPLIT_LAYOUT_SDC) \
		LEVEL=millpond_shr_4k $(PNR) flow/check_floorplan.tcl

# Without the use list the same layout must fail the tie rule on the used spares
test-4k-split-check-route: $(FOURK_SPLIT)/9_route.odb
	@mkdir -p $(FOURK_SPLIT_CHECKS)
	@DB=$(FOURK_SPLIT)/9_route.odb BUILD=$(FOURK_SPLIT) SPARE_LIST=$(FOURK_SPLIT_BASE)/spares.txt SPARES_USED= \
		NETLIST=$(FOURK_SPLIT)/synth.v SDC=$(FOURK_SPLIT_LAYOUT_SDC) LEVEL=millpond_shr_4k $(PNR) \
		flow/check_floorplan.tcl > $(FOURK_SPLIT_CHECKS)/check_unlisted.log 2>&1; \
	status=$$?; log=$(FOURK_SPLIT_CHECKS)/check_unlisted.log; grep -h '^FAIL' $$log | head -5; \
	if [ $$status -ne 0 ] && grep -q '^FAIL spare .* off the tie cells' $$log; then \
		echo "PASS test-4k-split-check-route: the used spares fail the tie rule unless listed"; \
	else \
		echo "FAIL test-4k-split-check-route: status $$status, see $$log"; exit 1; \
	fi

4k-split-scan-sim: $(FOURK_SPLIT)/9_route.odb
	@$(MAKE) --no-print-directory $(FOURK_SPLIT_VARS) SCAN_DB=$(FOURK_SPLIT)/9_route.odb \
		SCAN_CHAINS=$(FOURK_SPLIT_BASE)/scan_chains.txt scan-sim

4k-split-xcheck: 4k-split-src
	@$(MAKE) --no-print-directory $(FOURK_SPLIT_VARS) xcheck \
		XCHECK_SOURCES="$(FOURK_SPLIT_RTL_FILES) tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v tests/xcheck_tb.sv"

# Proof of the routed netlist against the patched RTL, with the two spare flops named as the RTL's registers
4k-split-equiv: $(FOURK_SPLIT)/9_route.odb $(FOURK_SPLIT)/synth.v
	@$(MAKE) --no-print-directory $(FOURK_SPLIT_VARS) fourk-split-equiv-run

.PHONY: fourk-split-equiv-run
fourk-split-equiv-run: EQUIV_STAGES = $(FOURK_SPLIT)/synth_stages
fourk-split-equiv-run: EQUIV_SOURCES = $(FOURK_SPLIT_RTL_FILES)
fourk-split-equiv-run:
	$(call equiv_run,4k-split-equiv,$(FOURK_SPLIT_CHECKS)/equiv,DB=$(FOURK_SPLIT)/9_route.odb SPARE_TABLE=$(FOURK_SPLIT_SPARES) SPARE_PREFIX=u_core.u_regport.split,flow/spare_equiv_names.tcl)
	$(call equiv_verdict,4k-split-equiv,$(FOURK_SPLIT_CHECKS)/equiv)

# D cones of the flags and the paths through the used spares, on the revision's sign-off parasitics
4k-split-cones:
	$(call need_file,4k-split-cones,$(FOURK_SPLIT)/9_route.odb)
	$(call need_file,4k-split-cones,build/signoff/millpond_shr_4k_split/parasitics/SS.spef)
	@mkdir -p $(FOURK_SPLIT)/reports
	DB=$(FOURK_SPLIT)/9_route.odb SDC=$(FOURK_SPLIT_LAYOUT_SDC) PARASITICS=build/signoff/millpond_shr_4k_split/parasitics \
		SPARES=$(FOURK_SPLIT_SPARES) REPORT=$(FOURK_SPLIT)/reports/cones.txt $(HANDOFF_PNR) flow/split_cones.tcl \
		> $(FOURK_SPLIT)/cones.log 2>&1 || { tail -20 $(FOURK_SPLIT)/cones.log; exit 1; }
	@grep -A4 '^Endpoint ' $(FOURK_SPLIT)/reports/cones.txt | grep 'MET\|VIOLATED' | head -12

4k-split-own-checks: 4k-split-spare-check test-4k-split-spare-check 4k-split-check-vt 4k-split-check-clocks \
	4k-split-check-route 4k-split-scan-sim 4k-split-xcheck 4k-split-equiv

# Hand-off views, with the LEF's pins checked against the derivative's
4k-split-views: $(FOURK_SPLIT)/final.gds 4k-split-src
	@$(MAKE) --no-print-directory $(FOURK_SPLIT_VARS) revision-views VIEWS=build/views/4k_split \
		VIEWS_DB=$(FOURK_SPLIT)/9_route.odb VIEWS_GDS=$(FOURK_SPLIT)/final.gds VIEWS_RTL=$(FOURK_SPLIT)/src/rtl \
		VIEWS_SDC=$(FOURK_SPLIT_SDC) SHIFT_SDC=$(FOURK_SPLIT_SHIFT_SDC) \
		MODEL_SDC_SOURCES="constraints/func.sdc constraints/split_spares.sdc"
	@$(MAKE) --no-print-directory 4k-revision-views
	python3 flow/lef_pins.py build/views/4k/millpond_shr_4k.lef build/views/4k_split/millpond_shr_4k.lef

# Picture of the change: the used spares and the rerouted nets
$(FOURK_SPLIT)/split.png: $(FOURK_SPLIT)/9_route.odb flow/chroma_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FOURK_SPLIT)/9_route.def IMAGE=$@ CELLS=$(FOURK_SPLIT)/reports/spares_used.txt \
		NETS=$(FOURK_SPLIT)/reports/split_nets.txt openroad -no_splash -exit flow/chroma_picture.tcl \
		> $(FOURK_SPLIT)/picture.log 2>&1 || { tail -20 $(FOURK_SPLIT)/picture.log; exit 1; }

4k-split-picture: $(FOURK_SPLIT)/split.png
