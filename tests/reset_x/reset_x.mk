RESET_X_DIR := build/reset-x
RESET_X_RUN := bash tests/reset_x/run.sh
# output and the RTL file whose reset branch loses the assignment of that output
RESET_X_FAULTS := hresp:ccm_ahb.sv pix_out_valid:ccm_apply.sv

.PHONY: reset-x reset-x-bad

# four-state run in Icarus, no control output unknown from reset assertion on
reset-x:
	$(RESET_X_RUN) rtl $(RESET_X_DIR)/good

# each fault is a copy of the RTL in which the first "<output> <= 1'b0;", the one in the reset
# branch, is deleted, and the check must report that output unknown both in reset and after it
reset-x-bad:
	@failed=0; \
	for fault in $(RESET_X_FAULTS); do \
	  signal=$${fault%%:*}; file=$${fault##*:}; copy=$(RESET_X_DIR)/bad/$$signal; \
	  rm -rf $$copy; mkdir -p $$copy/src; cp rtl/*.sv $$copy/src/ || exit 1; \
	  sed -i "0,/^[[:space:]]*$$signal[[:space:]]*<= 1'b0;/{//d}" $$copy/src/$$file || exit 1; \
	  removed=$$(diff rtl/$$file $$copy/src/$$file | grep -c '^<'); \
	  if [ "$$removed" -ne 1 ]; then \
	    echo "reset-x-bad: the fault on $$signal removed $$removed lines instead of 1"; exit 1; \
	  fi; \
	  $(RESET_X_RUN) $$copy/src $$copy/run > $$copy/check.log 2>&1; status=$$?; \
	  grep -E "^RESET-X (ERROR count|FAIL)" $$copy/run/sim.log; \
	  if [ $$status -ne 0 ] \
	    && grep -q "^RESET-X FAIL" $$copy/run/sim.log \
	    && grep -q "^RESET-X ERROR at .*: $$signal is unknown while .* asserted" $$copy/run/sim.log \
	    && grep -q "^RESET-X ERROR at .*: $$signal is unknown after .* release" $$copy/run/sim.log; then \
	    echo "reset-x-bad: $$signal without reset in $$file is found unknown, as it must be"; \
	  else \
	    echo "reset-x-bad: $$signal without reset in $$file was not found unknown (exit $$status)"; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "reset-x-bad: FAIL"; exit 1; fi; \
	echo "reset-x-bad: PASS, the check failed every faulty copy"
