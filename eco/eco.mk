# Split-quadrant revision, built from the base by patches and a layout ECO

ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_BASE_SOURCES = $(sort $(wildcard rtl/*.sv rtl/files.f model/*.sv model/files.f tb/*.sv tb/files.f tb/models/*.v))

.PHONY: eco-src eco-model eco-bench

# Patched sources
# A copy of rtl/, model/ and tb/ with every patch of eco/ applied, remade when the text of a source or a
# patch changes.
$(ECO)/stamps/src: FORCE
	$(call stamp,$(ECO_BASE_SOURCES) $(ECO_PATCHES),patch -p1)

$(ECO_SRC)/rtl/files.f: $(ECO)/stamps/src
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl model tb $(ECO_SRC).new/
	@for file in $(ECO_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).new < $$file || { echo "FAIL eco-src: $$file does not apply"; exit 1; }; \
	done
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	@echo "eco-src: $(ECO_SRC) from $(words $(ECO_PATCHES)) patches"

eco-src: $(ECO_SRC)/rtl/files.f

# Model self-test of the revision
eco-model: eco-src
	@mkdir -p $(CHECKS)
	@cd $(ECO_SRC) && $(call check_sim,model_selftest,-f model/files.f,,) > $(abspath $(CHECKS))/eco_model.log 2>&1; \
	status=$$?; grep -h '^MODEL' $(CHECKS)/eco_model.log; \
	if [ $$status -eq 0 ] && grep -q '^MODEL PASS' $(CHECKS)/eco_model.log; then echo "PASS eco-model"; \
	else echo "FAIL eco-model: status $$status, see $(CHECKS)/eco_model.log"; exit 1; fi

# Testbench of the revision, every run of eco/design.json
eco-bench: eco-src
	signoff run signoff/$(TOP)_eco.toml --only design,bench --out build/so_eco_bench
