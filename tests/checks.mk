# Scan shift and reset checks, included by the Makefile after tools/tools.mk

FLOW ?= build/flow
CHECKS = build/checks

# The scan and reset benches take the derivative's top level and ID with -DLEVEL_4K.
TEST_DEFINES ?=

.PHONY: scan-sim test-scan-sim xcheck test-xcheck

# Verdict of a testbench run
# Only a zero status with the testbench's PASS line and no FAIL line passes, so a crash, a compile error or
# a run cut short fails as well.
define sim_verdict
status=$$?; grep -h '^\(pass\|PASS\|FAIL\|\[.*ERROR\)' $(2) | head -40; \
if [ $$status -eq 0 ] && grep -q '^PASS' $(2) && ! grep -q '^FAIL' $(2); then \
	echo "PASS $(1): $(2)"; \
else \
	echo "FAIL $(1): status $$status, see $(2)"; exit 1; \
fi
endef

# Scanned netlist
# The latest stage database from the stitch on, with the stitch listing as the reference for the chains.
# A missing database is no prerequisite, so that the check itself reports it.
SCAN_DB ?= $(or $(lastword $(sort $(wildcard $(FLOW)/[5-9]_*.odb))),$(FLOW)/6_place.odb)
SCAN_CHAINS ?= $(FLOW)/scan_chains.txt
CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v) tb/models/fakeram_256x128.v
SCAN_LENGTHS = $$(awk '{count[$$1]++} END {for (chain in count) printf "+length%d=%d ", chain, count[chain]}' \
	$(SCAN_CHAINS))

define scan_netlist
	@mkdir -p $(CHECKS)
	@test -s $(SCAN_DB) || { echo "FAIL $(1): no scanned database $(SCAN_DB)"; exit 1; }
	@test -s $(SCAN_CHAINS) || { echo "FAIL $(1): no chain listing $(SCAN_CHAINS)"; exit 1; }
	@DB=$(SCAN_DB) CHAINS=$(SCAN_CHAINS) EDIT=$(2) NETLIST=$@.new $(CHECK_PNR) tests/scan_netlist.tcl \
		> $(basename $@)_netlist.log 2>&1 && test -s $@.new \
		|| { tail -20 $(basename $@)_netlist.log; echo "FAIL $(1): no netlist from $(SCAN_DB)"; exit 1; }
	@mv -f $@.new $@
endef

$(CHECKS)/scan.v: $(wildcard $(SCAN_DB)) tests/scan_netlist.tcl
	$(call scan_netlist,scan-sim,)

# The same database with chain 3 cut
$(CHECKS)/scan_cut.v: $(wildcard $(SCAN_DB) $(SCAN_CHAINS)) tests/scan_netlist.tcl tests/cases/scan_cut.tcl
	$(call scan_netlist,test-scan-sim,tests/cases/scan_cut.tcl)

# Shift through every chain
scan-sim: $(CHECKS)/scan.v
	@test -s $(SCAN_DB) || { echo "FAIL scan-sim: no scanned database $(SCAN_DB)"; exit 1; }
	@test -s $(SCAN_CHAINS) || { echo "FAIL scan-sim: no chain listing $(SCAN_CHAINS)"; exit 1; }
	@$(call check_sim,scan_shift_tb,$< tests/scan_shift_tb.sv,$(CELL_MODELS),$(SCAN_LENGTHS) $(TEST_DEFINES)) \
		> $(CHECKS)/scan_sim.log 2>&1; $(call sim_verdict,scan-sim,$(CHECKS)/scan_sim.log)

# The shift must fail the cut chain alone
test-scan-sim: $(CHECKS)/scan_cut.v
	@test -s $(SCAN_DB) || { echo "FAIL test-scan-sim: no scanned database $(SCAN_DB)"; exit 1; }
	@$(call check_sim,scan_shift_tb,$< tests/scan_shift_tb.sv,$(CELL_MODELS),$(SCAN_LENGTHS) $(TEST_DEFINES)) \
		> $(CHECKS)/scan_cut_sim.log 2>&1; status=$$?; log=$(CHECKS)/scan_cut_sim.log; \
	grep -h '^\(pass\|PASS\|FAIL\)' $$log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL chain 3:' $$log && grep -q '^FAIL scan shift: 1 of 10' $$log \
		&& [ $$(grep -c '^pass chain' $$log) -eq 9 ]; then \
		echo "PASS test-scan-sim: the cut chain fails and the other nine pass"; \
	else \
		echo "FAIL test-scan-sim: status $$status, the cut chain was not caught alone, see $$log"; exit 1; \
	fi

# Control outputs after reset
XCHECK_SOURCES = $(RTL_FILES) tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v tests/xcheck_tb.sv

xcheck:
	@mkdir -p $(CHECKS)
	@$(call check_sim,xcheck_tb,$(XCHECK_SOURCES),,$(TEST_DEFINES)) > $(CHECKS)/xcheck.log 2>&1; \
	$(call sim_verdict,xcheck,$(CHECKS)/xcheck.log)

# Without the pix reset the video controls must be seen unknown
test-xcheck:
	@mkdir -p $(CHECKS)
	@$(call check_sim,xcheck_tb,$(XCHECK_SOURCES),,+no_pix_reset $(TEST_DEFINES)) > $(CHECKS)/xcheck_no_reset.log 2>&1; \
	status=$$?; log=$(CHECKS)/xcheck_no_reset.log; grep -h '^\(PASS\|FAIL\)' $$log; \
	if [ $$status -ne 0 ] && grep -q 'ERROR unknown video control' $$log && grep -q '^FAIL xcheck' $$log; then \
		echo "PASS test-xcheck: unknown video controls caught without the pix reset"; \
	else \
		echo "FAIL test-xcheck: status $$status, the missing reset was not caught, see $$log"; exit 1; \
	fi

# Reference model self-test
.PHONY: model
model:
	@mkdir -p $(CHECKS)
	@$(call check_sim,model_selftest,-f model/files.f,,) > $(CHECKS)/model.log 2>&1; \
	status=$$?; grep -h '^MODEL' $(CHECKS)/model.log; \
	if [ $$status -eq 0 ] && grep -q '^MODEL PASS' $(CHECKS)/model.log; then echo "PASS model"; \
	else echo "FAIL model: status $$status, see $(CHECKS)/model.log"; exit 1; fi

# Store collision assertions
# A scratch copy of the sources whose gap read of a coarse row's word 0 meets the pyramid's last write to that
# SRAM must stop on the coarse store's assertion. The gap read comes in clock NX / 2 + 1 + GAP_READ_DELAY. In
# the base a line's last word is odd and goes to the pair's other SRAM, so the read moves onto the last even
# word, in clock NX / 2 + 6. The derivative keeps a row in one SRAM, and its read moves onto the row's last
# word, in clock NX / 2 + 14.
STORE_TEST_FROM ?=
STORE_TEST_GAP_DELAY ?= 5
STORE_TEST = $(CHECKS)/store_test

.PHONY: test-store-assertion
test-store-assertion: $(STORE_TEST_FROM)rtl/files.f
	@rm -rf $(STORE_TEST) && mkdir -p $(STORE_TEST)
	@cp -r $(STORE_TEST_FROM)rtl $(STORE_TEST_FROM)model $(STORE_TEST_FROM)tb $(STORE_TEST)/
	@sed -i "s#GAP_READ_DELAY = 5'd18;#GAP_READ_DELAY = 5'd$(STORE_TEST_GAP_DELAY);#" $(STORE_TEST)/rtl/upsampler.sv
	@grep -q "GAP_READ_DELAY = 5'd$(STORE_TEST_GAP_DELAY);" $(STORE_TEST)/rtl/upsampler.sv \
		|| { echo "FAIL test-store-assertion: gap read not moved"; exit 1; }
	@sed -i -E 's#^(-f +)?$(STORE_TEST_FROM)(rtl|model|tb)/#\1$(STORE_TEST)/\2/#' $(STORE_TEST)/*/files.f
	@$(call check_sim,millpond_tb,-f $(STORE_TEST)/tb/files.f,,+test=workload +period_ns=0.8417) \
		> $(STORE_TEST).log 2>&1; status=$$?; log=$(STORE_TEST).log; \
	grep -h -m2 'read and write' $$log; grep -h 'checks passed\|first failure\|^BENCH' $$log; \
	if [ $$status -ne 0 ] && grep -q 'coarse_store: read and write of SRAM [0-9]* meet on line' $$log; then \
		echo "PASS test-store-assertion: the moved gap read stops on the coarse store's assertion"; \
	else \
		echo "FAIL test-store-assertion: status $$status, no assertion on the moved gap read, see $$log"; exit 1; \
	fi

# Shared pair assertion
# The derivative keeps both banks of a pair in one SRAM, and the base has no such pair, so this runs as
# make 4k-test-pair-assertion. The pyramid reads pair 2's even bank on beat 0 and its odd bank on beat 8 of
# every 16. Decoding the odd read from beat bit 4 instead of bit 3 moves it onto beats 16 and 24 of every
# 32. On beat 16 both banks are then read in one clock, and the run must fail on the coarse store's pair
# assertion.
PAIR_TEST = $(CHECKS)/pair_test

.PHONY: test-pair-assertion
test-pair-assertion: $(STORE_TEST_FROM)rtl/files.f
	@test -n "$(STORE_TEST_FROM)" \
		|| { echo "FAIL test-pair-assertion: the base has no shared pair, run make 4k-test-pair-assertion"; exit 1; }
	@rm -rf $(PAIR_TEST) && mkdir -p $(PAIR_TEST)
	@cp -r $(STORE_TEST_FROM)rtl $(STORE_TEST_FROM)model $(STORE_TEST_FROM)tb $(PAIR_TEST)/
	@sed -i '/l1_read\[1\] <=/s/ env_beat_index\[3\]/ env_beat_index[4]/' $(PAIR_TEST)/rtl/pyramid.sv
	@grep -q 'l1_read\[1\] <= .* env_beat_index\[4\]' $(PAIR_TEST)/rtl/pyramid.sv \
		|| { echo "FAIL test-pair-assertion: odd L1 read not moved"; exit 1; }
	@sed -i -E 's#^(-f +)?$(STORE_TEST_FROM)(rtl|model|tb)/#\1$(PAIR_TEST)/\2/#' $(PAIR_TEST)/*/files.f
	@$(call check_sim,millpond_tb,-f $(PAIR_TEST)/tb/files.f,,+test=workload +period_ns=0.8417) \
		> $(PAIR_TEST).log 2>&1; status=$$?; log=$(PAIR_TEST).log; \
	grep -h -m2 'banks of pair' $$log; grep -h 'checks passed\|first failure\|^BENCH' $$log; \
	if [ $$status -ne 0 ] && grep -q 'coarse_store: reads of both banks of pair 2 meet in one clock on line' $$log; then \
		echo "PASS test-pair-assertion: the moved odd L1 read is caught by the coarse store's pair assertion"; \
	else \
		echo "FAIL test-pair-assertion: status $$status, no pair assertion on the moved L1 read, see $$log"; exit 1; \
	fi

# Unknown request assertions
# A scratch copy whose store requests turn unknown after reset must fail on each store's unknown request
# assertion and on the SRAM's. One line is set to x for each store: the line store's bank read, the pyramid's
# read of the coarse store, which the derivative's pair assertion judges as it comes in (the base has no
# shared pair), and the pyramid's registered read of the coarsest store, which stays known through the reset
# and turns unknown at its release. The shortest bench test, cfg_reset, is enough. The simulator goes on
# after a failed assertion, so every clock reports again and the log grows to about 100 MB. It is searched
# in the C locale, where grep is several times faster.
UNKNOWN_TEST = $(CHECKS)/unknown_test
UNKNOWN_MESSAGES = 'sram_256x128: unknown request after reset' \
	'line_store: unknown request of bank [0-9]* after reset' \
	'coarse_store: unknown request of SRAM [0-9]* after reset' \
	'coarsest_store: unknown request of SRAM 0 after reset' \
	$(if $(STORE_TEST_FROM),'coarse_store: unknown read request of pair [0-9]* after reset')

.PHONY: test-unknown-request
test-unknown-request: $(STORE_TEST_FROM)rtl/files.f
	@rm -rf $(UNKNOWN_TEST) && mkdir -p $(UNKNOWN_TEST)
	@cp -r $(STORE_TEST_FROM)rtl $(STORE_TEST_FROM)model $(STORE_TEST_FROM)tb $(UNKNOWN_TEST)/

	@sed -i "s#assign read_bank\[bank\] = .*;#assign read_bank[bank] = 1'bx;#" $(UNKNOWN_TEST)/rtl/line_store.sv
	@grep -q "assign read_bank\[bank\] = 1'bx;" $(UNKNOWN_TEST)/rtl/line_store.sv \
		|| { echo "FAIL test-unknown-request: line store bank read not damaged"; exit 1; }
	@sed -i "s#assign bank_read_enable = .*;#assign bank_read_enable = 'x;#" $(UNKNOWN_TEST)/rtl/pyramid.sv
	@grep -q "assign bank_read_enable = 'x;" $(UNKNOWN_TEST)/rtl/pyramid.sv \
		|| { echo "FAIL test-unknown-request: coarse store read not damaged"; exit 1; }
	@sed -i "s#coarsest_read <= level.*;#coarsest_read <= 1'bx;#" $(UNKNOWN_TEST)/rtl/pyramid.sv
	@grep -q "coarsest_read <= 1'bx;" $(UNKNOWN_TEST)/rtl/pyramid.sv \
		|| { echo "FAIL test-unknown-request: coarsest store read not damaged"; exit 1; }

	@sed -i -E 's#^(-f +)?$(STORE_TEST_FROM)(rtl|model|tb)/#\1$(UNKNOWN_TEST)/\2/#' $(UNKNOWN_TEST)/*/files.f
	@$(call check_sim,millpond_tb,-f $(UNKNOWN_TEST)/tb/files.f,,+test=cfg_reset +period_ns=0.8417) \
		> $(UNKNOWN_TEST).log 2>&1; status=$$?; log=$(UNKNOWN_TEST).log; export LC_ALL=C; \
	grep -o '[a-z_0-9]*: unknown [a-z ]*request[ a-zA-Z0-9]* after reset' $$log | sort | uniq -c; \
	grep -h 'checks passed\|^BENCH' $$log; \
	missing=; for message in $(UNKNOWN_MESSAGES); do grep -q "$$message" $$log || missing="$$missing '$$message'"; done; \
	if [ $$status -ne 0 ] && [ -z "$$missing" ]; then \
		echo "PASS test-unknown-request: the unknown requests are caught by every store's assertion and the SRAM's"; \
	else \
		echo "FAIL test-unknown-request: status $$status, missing$${missing:- none}, see $$log"; exit 1; \
	fi
