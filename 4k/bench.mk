# 4K derivative: sources and testbench, from the base's by patches

FOURK_SRC = build/4k/src
FOURK_SRC_STAMP = build/4k/stamps/src
FOURK_PATCHES = $(sort $(wildcard 4k/*.patch))
FOURK_SOURCES = $(sort $(wildcard rtl/*.sv rtl/files.f model/*.sv model/files.f tb/*.sv tb/files.f tb/models/*.v))

.PHONY: 4k-src 4k-bench 4k-frame

# Patched sources
# A copy of rtl/, model/ and tb/ with every patch of 4k/ applied, remade when the text of a source or a
# patch changes. The copy's RTL list ends with the derivative's top level.
$(FOURK_SRC_STAMP): FORCE
	$(call stamp,$(FOURK_SOURCES) $(FOURK_PATCHES) 4k/bench.mk,patch -p1)

$(FOURK_SRC)/rtl/files.f: $(FOURK_SRC_STAMP)
	@rm -rf $(FOURK_SRC).new && mkdir -p $(FOURK_SRC).new
	@cp -r rtl model tb $(FOURK_SRC).new/
	@for file in $(FOURK_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(FOURK_SRC).new < $$file || { echo "FAIL 4k-src: $$file does not apply"; exit 1; }; \
	done
	@grep -q '^rtl/millpond_shr_4k\.sv' $(FOURK_SRC).new/rtl/files.f || echo rtl/millpond_shr_4k.sv >> $(FOURK_SRC).new/rtl/files.f
	@sed -i -E 's#^(-f +)?(rtl|model|tb)/#\1$(FOURK_SRC)/\2/#' $(FOURK_SRC).new/*/files.f
	@rm -rf $(FOURK_SRC) && mv $(FOURK_SRC).new $(FOURK_SRC)
	@echo "4k-src: $(FOURK_SRC) from $(words $(FOURK_PATCHES)) patches"

4k-src: $(FOURK_SRC)/rtl/files.f

# Testbench of the derivative, every run of 4k/design.json
4k-bench: 4k-src
	signoff run signoff/millpond_shr_4k.toml --only design,bench --out build/so_4k_bench

# A whole 3840 x 2160 frame at the 4K raster's line gap
# Its 4.8 million clocks are more than the sign-off command gives the whole bench, so it runs here on the
# simulator. Only a zero status with BENCH PASS passes.
FOURK_FRAME_LOG ?= build/4k/checks/frame.log

4k-frame: 4k-src
	@mkdir -p $(dir $(FOURK_FRAME_LOG))
	@$(call check_sim,millpond_tb,-f $(FOURK_SRC)/tb/files.f,,+test=full_frame +period_ns=0.8417) \
		> $(FOURK_FRAME_LOG) 2>&1; status=$$?; log=$(FOURK_FRAME_LOG); \
	grep -h '^\(full_frame\|FIGURE\|BENCH\)' $$log; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'FAIL\|ERROR' $$log; then \
		echo "PASS 4k-frame: $$log"; \
	else \
		echo "FAIL 4k-frame: status $$status, see $$log"; exit 1; \
	fi
