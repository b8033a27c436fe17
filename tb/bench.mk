BENCH_DIR := build/bench
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	tb/models/sg13g2_slgcp_1.v
BENCH_SOURCES := $(BENCH_MODELS) $(sort $(wildcard rtl/*.sv)) tb/ccm_tb_pkg.sv tb/ccm_tb.sv
BENCH_RUNS := workload commits sizes widths flat clamp errors bist bist_commit ahb \
	reset_core reset_ahb
BENCH_PERIOD_NS := 8.695
BENCH_VERILATOR := verilator --binary --timing -j 2 --threads 1 -Wno-fatal --assert \
	-DFUNCTIONAL --timescale 1ns/1ps --top-module ccm_tb

.PHONY: bench bench-build bench-full-hd

bench-build: $(BENCH_DIR)/obj/ccm_tb

$(BENCH_DIR)/obj/ccm_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) -Mdir $(BENCH_DIR)/obj -o ccm_tb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/build.log; exit 1)

# a run passes only when its last line, after Verilator's own closing report, is BENCH PASS
bench: bench-build
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/obj/ccm_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/$$run.log 2>&1; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$$run.log | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
			&& ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $(BENCH_DIR)/logs/$$run.log; then \
			status=pass; \
		else \
			status=FAIL; failed=$$((failed + 1)); \
		fi; \
		printf '%-12s %-5s %6.2f s  %s\n' $$run $$status $$seconds \
			"$$(grep '^FIGURE' $(BENCH_DIR)/logs/$$run.log | sed 's/^FIGURE //' | tr '\n' ' ')"; \
	done; \
	printf 'total %.2f s, %d of %d runs failed\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc) \
		$$failed $(words $(BENCH_RUNS)); \
	test $$failed -eq 0

# two 1920 x 1080 frames, written by the model's generator into build/bench/cases
$(BENCH_DIR)/full_hd/ccm_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/full_hd
	$(BENCH_VERILATOR) -DCCM_TB_CASE_WORDS=8388608 -Mdir $(BENCH_DIR)/full_hd -o ccm_tb \
		$(BENCH_SOURCES) > $(BENCH_DIR)/full_hd/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/full_hd/build.log; exit 1)

bench-full-hd: $(BENCH_DIR)/full_hd/ccm_tb full-hd-cases
	@for kind in pix exp reg; do \
		test -f $(BENCH_DIR)/cases/full_hd.$$kind.hex || { echo "$(BENCH_DIR)/cases/full_hd.$$kind.hex is missing"; exit 1; }; \
	done
	@start=$$(date +%s.%N); \
	$(BENCH_DIR)/full_hd/ccm_tb +test=full_hd +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/full_hd/run.log 2>&1; \
		grep -v '^- ' $(BENCH_DIR)/full_hd/run.log | tail -n 4; \
		printf 'full_hd %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
		test "$$(grep -v '^- ' $(BENCH_DIR)/full_hd/run.log | tail -n 1)" = "BENCH PASS" \
		&& ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $(BENCH_DIR)/full_hd/run.log
