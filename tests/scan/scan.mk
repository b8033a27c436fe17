SCAN_DIR := build/scan
SCAN_ODB = $(CCM_RESULTS)/3_place.odb
SCAN_REPORT = $(CCM_REPORTS)/scan_chains.txt
SCAN_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_MODELS = $(SCAN_DIR)/sg13g2_cells.v tb/models/sg13g2_slgcp_1.v \
	$(SCAN_SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SCAN_SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SCAN_SRAM_VERILOG)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(SCAN_SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_CHAINS = 9
SCAN_BAD_CHAIN ?= 3
SCAN_BAD_POSITION ?= 200

# The C++ is built without optimization: that saves a third of the build, and the run is
# under a second either way.
SCAN_VERILATOR = timeout 900 verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL --timescale 1ns/1ps --top-module ccm_scan_tb \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: scan-netlist scan-shift scan-shift-bad

# netlist, chain table and cell models from the placed database as it stands
scan-netlist:
	@mkdir -p $(SCAN_DIR)
	@for file in $(SCAN_ODB) $(SCAN_REPORT) $(SCAN_LIBERTY); do \
		test -f $$file || { echo "scan-netlist: FAIL missing $$file"; exit 1; }; \
	done
	@CCM_SCAN_ODB=$(SCAN_ODB) CCM_SCAN_REPORT=$(SCAN_REPORT) CCM_SCAN_DIR=$(SCAN_DIR) \
		timeout 300 openroad -no_init -no_splash -exit -threads 1 scripts/scan_netlist.tcl \
		> $(SCAN_DIR)/netlist.log 2>&1; status=$$?; \
	grep -E '^(FAIL|scan_netlist)' $(SCAN_DIR)/netlist.log; \
	if [ $$status -ne 0 ] || [ ! -s $(SCAN_DIR)/chains.txt ]; then \
		grep -q '^scan_netlist' $(SCAN_DIR)/netlist.log || tail -5 $(SCAN_DIR)/netlist.log; \
		echo "scan-netlist: FAIL (exit $$status)"; exit 1; \
	fi
	@timeout 120 yosys -q -p "read_liberty -ignore_miss_func $(SCAN_LIBERTY); write_verilog -noattr $(SCAN_DIR)/sg13g2_cells.v" \
		> $(SCAN_DIR)/cells.log 2>&1 || { tail -5 $(SCAN_DIR)/cells.log; echo "scan-netlist: FAIL cell models"; exit 1; }

# $(1) netlist, $(2) build folder
define scan_simulate
	@rm -rf $(2) && mkdir -p $(2)
	@start=$$(date +%s); \
	$(SCAN_VERILATOR) -Mdir $(2)/obj -o ccm_scan_tb $(SCAN_MODELS) $(1) tests/scan/ccm_scan_tb.sv \
		> $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; echo "scan: FAIL compile"; exit 1; }; \
	echo "scan: compiled in $$(( $$(date +%s) - start )) s"; \
	start=$$(date +%s); \
	timeout 300 $(2)/obj/ccm_scan_tb +chains=$(SCAN_DIR)/chains.txt > $(2)/run.log 2>&1; \
	echo "$$?" > $(2)/run.status; \
	echo "scan: simulated in $$(( $$(date +%s) - start )) s, exit $$(cat $(2)/run.status)"; \
	grep -E '^(PASS|FAIL|SCAN)' $(2)/run.log || true
endef

# a pass needs exit 0, SCAN PASS as the last line ahead of Verilator's report, and a PASS line
# for every chain
scan-shift: scan-netlist
	$(call scan_simulate,$(SCAN_DIR)/ccm_placed.v,$(SCAN_DIR)/good)
	@passed=$$(grep -c '^PASS chain' $(SCAN_DIR)/good/run.log); \
	if [ "$$(cat $(SCAN_DIR)/good/run.status)" = 0 ] && [ "$$(grep -v '^- ' $(SCAN_DIR)/good/run.log | tail -n 1)" = "SCAN PASS" ] \
		&& [ "$$passed" = $(SCAN_CHAINS) ] && ! grep -q -e '^FAIL' -e '%Error' $(SCAN_DIR)/good/run.log; then \
		echo "scan-shift: PASS, all $(SCAN_CHAINS) chains"; \
	else \
		echo "scan-shift: FAIL, $$passed of $(SCAN_CHAINS) chains passed"; exit 1; \
	fi

# One flop of chain $(SCAN_BAD_CHAIN) takes its scan input from a constant in a copy of the
# netlist, and the bench runs the copy against the good chain table. It must fail that chain
# and no other.
scan-shift-bad: scan-netlist
	@mkdir -p $(SCAN_DIR)/bad_netlist
	@flop=$$(awk '$$1 == "chain" && $$2 == $(SCAN_BAD_CHAIN) && $$4 == $(SCAN_BAD_POSITION) { print $$6 }' \
		$(SCAN_DIR)/chain_order.txt | sed 's/\\//g'); \
	test -n "$$flop" || { echo "scan-shift-bad: FAIL no flop at chain $(SCAN_BAD_CHAIN) position $(SCAN_BAD_POSITION)"; exit 1; }; \
	FLOP="\\$$flop" awk 'BEGIN { name = ENVIRON["FLOP"] } \
		$$2 == name { inside = 1 } \
		inside && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); edits++ } \
		inside && /\);/ { inside = 0 } \
		{ print } \
		END { if (edits != 1) exit 1 }' \
		$(SCAN_DIR)/ccm_placed.v > $(SCAN_DIR)/bad_netlist/ccm_placed_bad.v \
		|| { echo "scan-shift-bad: FAIL could not cut the scan input of $$flop"; exit 1; }; \
	echo "scan-shift-bad: scan input of $$flop tied low"
	$(call scan_simulate,$(SCAN_DIR)/bad_netlist/ccm_placed_bad.v,$(SCAN_DIR)/bad)
	@failed=$$(grep -c '^FAIL chain' $(SCAN_DIR)/bad/run.log); \
	if [ "$$(cat $(SCAN_DIR)/bad/run.status)" != 0 ] && grep -q '^FAIL chain $(SCAN_BAD_CHAIN):' $(SCAN_DIR)/bad/run.log \
		&& [ "$$failed" = 1 ] && [ "$$(grep -c '^PASS chain' $(SCAN_DIR)/bad/run.log)" = $$(( $(SCAN_CHAINS) - 1 )) ]; then \
		echo "scan-shift-bad: the bench failed chain $(SCAN_BAD_CHAIN) alone, as it must"; \
	else \
		echo "scan-shift-bad: FAIL, the bench did not fail chain $(SCAN_BAD_CHAIN) alone"; exit 1; \
	fi
