# floorplan and scan targets on the floorplan and the placed database
CCM_FLOORPLAN_CHECK = python3 $(CCM_ROOT)/scripts/check_floorplan.py \
  --config $(CCM_ROOT)/flow/config.mk $(CCM_PLATFORM_DIR)/config.mk \
  --floorplan $(CCM_RESULTS)/2_1_floorplan.odb
CCM_CHECK_FLOORPLAN_BAD ?= $(CCM_ROOT)/build/checks/floorplan-bad

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: place
	$(CCM_FLOORPLAN_CHECK) --placed $(CCM_RESULTS)/3_place.odb

# bad cases and the FAIL lines each must give
CCM_FLOORPLAN_BAD_CASES = turned abutted stacked
CCM_FLOORPLAN_FAILS_turned = \
  '^FAIL macro u_gg: [^ ]+ RM_IHPSG13_1P_64x64_c2_bm_bist R0 LOCKED, plan RM_IHPSG13_1P_64x64_c2_bm_bist MX$$' \
  '^FAIL every port on its edge: .*pix_in_valid \(west planned'
CCM_FLOORPLAN_FAILS_abutted = '^FAIL macro spacing at least [0-9.]+ um: u_wc and u_bsr 0\.00 um$$'
CCM_FLOORPLAN_FAILS_stacked = '^FAIL north row on the north edge, east-aligned: .*u_cg1 not east of u_cg0'

# the case targets are not phony, since make applies no pattern rule to a phony target
check-floorplan-bad: $(addprefix check-floorplan-bad-,$(CCM_FLOORPLAN_BAD_CASES))

check-floorplan-bad-%: place
	@mkdir -p $(CCM_CHECK_FLOORPLAN_BAD)
	CCM_GOOD_ODB=$(CCM_RESULTS)/3_place.odb CCM_BAD_ODB=$(CCM_CHECK_FLOORPLAN_BAD)/$*.odb \
	  openroad -no_init -no_splash -exit -threads 1 $(CCM_ROOT)/tests/cases/floorplan_bad_$*.tcl \
	  > $(CCM_CHECK_FLOORPLAN_BAD)/$*_edit.log || { cat $(CCM_CHECK_FLOORPLAN_BAD)/$*_edit.log; exit 1; }
	@set +e; $(CCM_FLOORPLAN_CHECK) --placed $(CCM_CHECK_FLOORPLAN_BAD)/$*.odb > $(CCM_CHECK_FLOORPLAN_BAD)/$*.log; \
	status=$$?; grep -E '^(FAIL|check_floorplan)' $(CCM_CHECK_FLOORPLAN_BAD)/$*.log; missing=0; \
	for line in $(CCM_FLOORPLAN_FAILS_$*); do \
	  grep -Eq "$$line" $(CCM_CHECK_FLOORPLAN_BAD)/$*.log || { echo "check-floorplan-bad: $* lacks $$line"; missing=1; }; \
	done; \
	if [ $$status -eq 1 ] && [ $$missing -eq 0 ]; then \
	  echo "check-floorplan-bad: $* failed with every expected line, as it must"; \
	else \
	  echo "check-floorplan-bad: $* did not fail as expected (exit $$status)"; exit 1; \
	fi
