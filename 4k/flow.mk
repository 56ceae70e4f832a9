# 4K derivative: the base's RTL at a 3840-pixel line, laid out on an outline of its own
# Every target of the base is reached as 4k-TARGET (make 4k-place, 4k-gds, 4k-check-clocks, 4k-views), with
# the derivative's top level, file list, build folder and pins. The base's folders are not touched.

FOURK = build/4k
FOURK_TOP = millpond_shr_4k
FOURK_RTL = $(RTL_FILES) rtl/$(FOURK_TOP).sv
FOURK_VARS = TOP=$(FOURK_TOP) FLOW=$(FOURK_FLOW) CHECKS=$(FOURK)/checks CHECKS_SIGNOFF=$(FOURK)/checks_signoff \
	FILE_LIST=$(FOURK)/files.f RTL_FILES="$(FOURK_RTL)" VIEWS=build/views/4k VIEWS_RTL=$(FOURK)/src/rtl \
	SIGNOFF_CONFIG=signoff/$(FOURK_TOP).toml EARLY_OUT=$(FOURK)/signoff_early CI_EARLY_OUT=build/ci_4k_early \
	CLOCK_TARGETS="42 420" TEST_DEFINES=-DLEVEL_4K LOOP_SPEF=build/signoff/$(FOURK_TOP)/parasitics/SS.spef PIN_TABLE=$(FOURK_PIN_TABLE) \
	STORE_TEST_FROM=$(FOURK_SRC)/ STORE_TEST_GAP_DELAY=13 FLOORPLAN_TESTS=tests/floorplan_check_4k.sh

# Pins and trial builds
# The derivative's pins come from 4k/pins.txt, the table of its release 1.4 layout, with each pin's status;
# built from it the derivative matches the release 1.7 digest object for object (make 4k-split-start-check).
# A trial can name its own folder and pin table on the command line (make 4k-gds FLOW=build/4k_trial/flow
# PIN_TABLE=, which runs the pin placer). Only the make started by hand takes them from there. A sub-make
# inherits its parent's command line (a grade- target's FLOW, for one), and the derivative must then still
# build in build/4k from its table.
fourk_given = $(and $(filter 0,$(MAKELEVEL)),$(filter command line,$(origin $(1))))
FOURK_FLOW = $(if $(call fourk_given,FLOW),$(FLOW),$(FOURK)/flow)
FOURK_PIN_TABLE = $(if $(call fourk_given,PIN_TABLE),$(PIN_TABLE),4k/pins.txt)

.PHONY: 4k-signoff-run 4k-files 4k-pin-table
4k-%: FORCE | $(FOURK)/files.f
	$(MAKE) --no-print-directory $(FOURK_VARS) $*

# File list
# The base's list with the derivative's top level last, rewritten only when its text changes. CI runs several
# derivative targets at once, so each writes its own temporary file and the rename is atomic.
$(FOURK)/files.f: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { cat rtl/files.f; echo rtl/$(FOURK_TOP).sv; } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

4k-files: $(FOURK)/files.f

# The derivative's sign-off run, into a folder of its own
4k-signoff-run:
	signoff run signoff/$(FOURK_TOP).toml --out build/signoff/$(FOURK_TOP)

# Pin table
# The pins that the pin placer gave the routed derivative of release 1.4, with their status, as an
# integration view and as the derivative's pins. Written once from the release layout: the build reads it.
4k-pin-table:
	$(call need_file,4k-pin-table,$(FOURK)/flow/9_route.def)
	$(PYTHON) flow/pin_table.py table $(FOURK)/flow/9_route.def > 4k/pins.txt
