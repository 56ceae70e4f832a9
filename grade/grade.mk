# 1.25 GHz speed grade of the base revision, included by the Makefile
# The grade is the base's RTL laid out again at pix_clk 800 ps: the same flow scripts, read with the grade's
# constraints and layout settings, in a build folder of its own. Every target of the base is reached as
# grade-TARGET, as in make grade-gds, grade-check-clocks or grade-views. The base's folders are not touched.

GRADE = build/grade_1250
GRADE_VARS = FLOW=$(GRADE)/flow CHECKS=$(GRADE)/checks CHECKS_SIGNOFF=$(GRADE)/checks_signoff \
	VIEWS=build/views/grade_1250 SDC=constraints/func_1250.sdc LAYOUT_SDC=constraints/flow_1250.sdc \
	MODEL_SDC_SOURCES="constraints/func_1250.sdc constraints/func.sdc" \
	SIGNOFF_CONFIG=signoff/$(TOP)_1250.toml EARLY_OUT=$(GRADE)/signoff_early CI_EARLY_OUT=build/ci_grade_early \
	CLOCK_TARGETS="40 400" LOOP_SPEF=build/signoff/$(TOP)_1250/parasitics/SS.spef PIN_TABLE=grade/base_pins.txt

.PHONY: grade-signoff-run
grade-%: FORCE
	$(MAKE) --no-print-directory $(GRADE_VARS) $*

# The grade's sign-off run, into a folder of its own
grade-signoff-run:
	signoff run signoff/$(TOP)_1250.toml --out build/signoff/$(TOP)_1250

# Pins
# The grade keeps the base's pins. grade/base_pins.txt is generated from the base's floorplan by
# flow/pin_table.py (make grade-pin-table writes it again), and check-grade-pins compares the pins of both
# routed layouts, layer and box, and must fail on a damaged copy (test-grade-pins).
.PHONY: grade-pin-table check-grade-pins test-grade-pins
grade-pin-table: $(FLOW)/1_floorplan.odb
	python3 flow/pin_table.py table $(FLOW)/1_floorplan.def > grade/base_pins.txt

check-grade-pins:
	$(call need_file,check-grade-pins,$(FLOW)/9_route.def)
	$(call need_file,check-grade-pins,$(GRADE)/flow/9_route.def)
	python3 flow/pin_table.py compare $(FLOW)/9_route.def $(GRADE)/flow/9_route.def

test-grade-pins:
	$(call need_file,test-grade-pins,$(GRADE)/flow/9_route.def)
	@mkdir -p $(GRADE)/checks
	sed '/^PINS/,/^END PINS/s/+ PLACED ( \([0-9]*\) 42 ) N/+ PLACED ( \1 1042 ) N/' $(GRADE)/flow/9_route.def \
		> $(GRADE)/checks/pins_moved.def
	@if python3 flow/pin_table.py compare $(GRADE)/flow/9_route.def $(GRADE)/checks/pins_moved.def; then \
		echo "FAIL test-grade-pins: the moved pins were not caught"; exit 1; \
	else \
		echo "PASS test-grade-pins: the moved pins are caught"; \
	fi
