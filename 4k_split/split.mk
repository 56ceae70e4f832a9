# 4K square-division revision: the 4K derivative with SPLIT_QUADRANT, from the base by patches

SPLIT = build/4k_split
SPLIT_SRC = $(SPLIT)/src
SPLIT_TOP = millpond_shr_4k
SPLIT_CHECKS = $(SPLIT)/checks

# The derivative's bench first, then the split-quadrant RTL, then the revision's own model and bench.
# eco/ also holds the base revision's model and bench patches, which must not be applied here.
SPLIT_PATCHES = 4k/tb.patch eco/rtl.patch $(sort $(wildcard 4k_split/*.patch))
SPLIT_SOURCES = $(sort $(wildcard rtl/*.sv rtl/files.f model/*.sv model/files.f tb/*.sv tb/files.f tb/models/*.v))

.PHONY: 4k-split-src 4k-split-model 4k-split-synth 4k-split-bench 4k-split-frame test-4k-split-seam

# Patched sources
# A copy of rtl/, model/ and tb/ with the patches applied in order, remade when the text of a source or a
# patch changes. The copy's RTL list ends with the derivative's top level.
$(SPLIT)/stamps/src: FORCE
	$(call stamp,$(SPLIT_SOURCES) $(SPLIT_PATCHES) 4k_split/split.mk,patch -p1)

$(SPLIT_SRC)/rtl/files.f: $(SPLIT)/stamps/src
	@rm -rf $(SPLIT_SRC).new && mkdir -p $(SPLIT_SRC).new
	@cp -r rtl model tb $(SPLIT_SRC).new/
	@for file in $(SPLIT_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(SPLIT_SRC).new < $$file || { echo "FAIL 4k-split-src: $$file does not apply"; exit 1; }; \
	done
	@grep -q '^rtl/$(SPLIT_TOP)\.sv' $(SPLIT_SRC).new/rtl/files.f || echo rtl/$(SPLIT_TOP).sv >> $(SPLIT_SRC).new/rtl/files.f
	@sed -i -E 's#^(-f +)?(rtl|model|tb)/#\1$(SPLIT_SRC)/\2/#' $(SPLIT_SRC).new/*/files.f
	@rm -rf $(SPLIT_SRC) && mv $(SPLIT_SRC).new $(SPLIT_SRC)
	@echo "4k-split-src: $(SPLIT_SRC) from $(words $(SPLIT_PATCHES)) patches"

4k-split-src: $(SPLIT_SRC)/rtl/files.f

# Model self-test of the revision
4k-split-model: 4k-split-src
	@mkdir -p $(SPLIT_CHECKS)
	@$(call check_sim,model_selftest,-f $(SPLIT_SRC)/model/files.f,,) > $(SPLIT_CHECKS)/model.log 2>&1; \
	status=$$?; grep -h '^MODEL' $(SPLIT_CHECKS)/model.log; \
	if [ $$status -eq 0 ] && grep -q '^MODEL PASS' $(SPLIT_CHECKS)/model.log; then echo "PASS 4k-split-model"; \
	else echo "FAIL 4k-split-model: status $$status, see $(SPLIT_CHECKS)/model.log"; exit 1; fi

# Patched RTL, synthesized as the reference for equivalence
$(SPLIT)/stamps/synth: FORCE | $(SPLIT_SRC)/rtl/files.f
	$(call stamp,$(SPLIT_SRC)/rtl/*.sv $(SPLIT_SRC)/rtl/files.f tools/synth.tcl tools/tools.mk $(SDC),$(SYNTH) $(SYNTH_VTS))

$(SPLIT)/synth.v: $(SPLIT)/stamps/synth
	$(SYNTH) $(SPLIT_TOP) $@ $(SPLIT)/reports $(SDC) $(SPLIT_SRC)/rtl/files.f "$(SYNTH_VTS)" > $(SPLIT)/synth.log 2>&1 \
		|| { tail -20 $(SPLIT)/synth.log; exit 1; }

4k-split-synth: $(SPLIT)/synth.v

# Testbench of the revision, every run of 4k_split/design.json
4k-split-bench: 4k-split-src
	signoff run signoff/$(SPLIT_TOP)_split.toml --only design,bench --out build/so_4k_split_bench

# A whole 3840 x 2160 frame with SPLIT_QUADRANT set, at the 4K raster's line gap
# Its 4.8 million clocks are more than the sign-off command gives the whole bench, so it runs here on the
# simulator. Only a zero status with BENCH PASS passes.
4k-split-frame: 4k-split-src
	@mkdir -p $(SPLIT_CHECKS)
	@$(call check_sim,millpond_tb,-f $(SPLIT_SRC)/tb/files.f,,+test=split_frame +period_ns=0.8417) \
		> $(SPLIT_CHECKS)/frame.log 2>&1; status=$$?; log=$(SPLIT_CHECKS)/frame.log; \
	grep -h '^\(frame\|split_frame\|FIGURE\|BENCH\)' $$log; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'FAIL\|ERROR' $$log; then \
		echo "PASS 4k-split-frame: $$log"; \
	else \
		echo "FAIL 4k-split-frame: status $$status, see $$log"; exit 1; \
	fi

# Seams moved in a scratch copy of the patched RTL
# The column seam one beat right (beat 961) must fail the column tests, and the line seam one line down
# (line 1081) the line tests.
SPLIT_SEAM_CASES = column:split_columns line:split_lines

test-4k-split-seam: 4k-split-src
	@mkdir -p $(SPLIT_CHECKS)
	@for case in $(SPLIT_SEAM_CASES); do \
		seam=$${case%%:*}; test=$${case#*:}; scratch=$(SPLIT)/seam_$$seam; log=$(SPLIT_CHECKS)/seam_$$seam.log; \
		rm -rf $$scratch && mkdir -p $$scratch && cp -r $(SPLIT_SRC)/* $$scratch/; \
		if [ $$seam = column ]; then \
			sed -i 's#= LINE_PIXELS / 4;#= LINE_PIXELS / 4 + 1;#' $$scratch/rtl/envelope.sv; \
			grep -q '= LINE_PIXELS / 4 + 1;' $$scratch/rtl/envelope.sv || { echo "FAIL test-4k-split-seam: column seam not moved"; exit 1; }; \
		else \
			sed -i 's#= LINE_PIXELS \* 9 / 32;#= LINE_PIXELS * 9 / 32 + 1;#' $$scratch/rtl/envelope.sv; \
			grep -q '= LINE_PIXELS \* 9 / 32 + 1;' $$scratch/rtl/envelope.sv || { echo "FAIL test-4k-split-seam: line seam not moved"; exit 1; }; \
		fi; \
		sed -i 's#$(SPLIT_SRC)/#'$$scratch'/#' $$scratch/*/files.f; \
		$(call check_sim,millpond_tb,-f $$scratch/tb/files.f,,+test=$$test +period_ns=0.8417) > $$log 2>&1; status=$$?; \
		if grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log; then \
			echo "PASS test-4k-split-seam: the $$seam seam moved fails $$test ($$(grep -h 'checks passed' $$log), status $$status)"; \
		else \
			echo "FAIL test-4k-split-seam: status $$status, the moved $$seam seam was not caught, see $$log"; exit 1; \
		fi; \
	done
