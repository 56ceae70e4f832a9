# 1.25 GHz speed grade of the base revision, included by the Makefile
# The grade is the base's RTL laid out again at pix_clk 800 ps: the same flow scripts, read with the grade's
# constraints and layout settings, in a build folder of its own. Every target of the base is reached as
# grade-TARGET, as in make grade-gds, grade-check-clocks or grade-views. The base's folders are not touched.

GRADE = build/grade_1250
GRADE_VARS = FLOW=$(GRADE)/flow CHECKS=$(GRADE)/checks CHECKS_SIGNOFF=$(GRADE)/checks_signoff \
	VIEWS=build/views/grade_1250 SDC=constraints/func_1250.sdc LAYOUT_SDC=constraints/flow_1250.sdc \
	MODEL_SDC_SOURCES="constraints/func_1250.sdc constraints/func.sdc" \
	SIGNOFF_CONFIG=signoff/$(TOP)_1250.toml EARLY_OUT=$(GRADE)/signoff_early CI_EARLY_OUT=build/ci_grade_early \
	CLOCK_TARGETS="40 400" LOOP_SPEF=build/signoff/$(TOP)_1250/parasitics/SS.spef

.PHONY: grade-signoff-run
grade-%: FORCE
	$(MAKE) --no-print-directory $(GRADE_VARS) $*

# The grade's sign-off run, into a folder of its own
grade-signoff-run:
	signoff run signoff/$(TOP)_1250.toml --out build/signoff/$(TOP)_1250
