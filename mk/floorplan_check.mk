# floorplan and scan targets on the floorplan and the placed database
CCM_CHECK_FLOORPLAN = python3 $(CCM_ROOT)/scripts/check_floorplan.py \
  --config $(CCM_ROOT)/flow/config.mk $(CCM_PLATFORM_DIR)/config.mk \
  --floorplan $(CCM_RESULTS)/2_1_floorplan.odb
CCM_CHECK_FLOORPLAN_BAD ?= $(CCM_ROOT)/build/checks/floorplan-bad

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: place
	$(CCM_CHECK_FLOORPLAN) --placed $(CCM_RESULTS)/3_place.odb

# bad cases and the FAIL lines each must give
CCM_CHECK_FLOORPLAN_CASES = turned abutted stacked channel
CCM_CHECK_FLOORPLAN_FAILS_turned = \
  '^FAIL macro u_gg: [^ ]+ RM_IHPSG13_1P_64x64_c2_bm_bist R0 LOCKED, plan RM_IHPSG13_1P_64x64_c2_bm_bist MX$$' \
  '^FAIL every port on its edge: .*pix_in_valid \(west planned'
CCM_CHECK_FLOORPLAN_FAILS_abutted = '^FAIL macro spacing at least [0-9.]+ um: u_wc and u_bsr 0\.00 um$$'
CCM_CHECK_FLOORPLAN_FAILS_stacked = '^FAIL north row on the north edge, east-aligned: .*u_cg1 not east of u_cg0'
CCM_CHECK_FLOORPLAN_FAILS_channel = \
  '^FAIL east tower of u_sa, channel E and u_sb, east-aligned: channel E [0-9.]+ um, plan [0-9.]+$$' \
  "^FAIL soft blockage at channel W's east mouth: 0 of 0 soft blockages" \
  "^FAIL soft blockage at channel E's west mouth: 0 of 0 soft blockages"

# the case targets are not phony, since make applies no pattern rule to a phony target
check-floorplan-bad: $(addprefix check-floorplan-bad-,$(CCM_CHECK_FLOORPLAN_CASES))

check-floorplan-bad-%: place
	@mkdir -p $(CCM_CHECK_FLOORPLAN_BAD)
	CCM_GOOD_ODB=$(CCM_RESULTS)/3_place.odb CCM_BAD_ODB=$(CCM_CHECK_FLOORPLAN_BAD)/$*.odb \
	  openroad -no_init -no_splash -exit -threads 1 $(CCM_ROOT)/tests/cases/floorplan_bad_$*.tcl \
	  > $(CCM_CHECK_FLOORPLAN_BAD)/$*_edit.log || { cat $(CCM_CHECK_FLOORPLAN_BAD)/$*_edit.log; exit 1; }
	@set +e; $(CCM_CHECK_FLOORPLAN) --placed $(CCM_CHECK_FLOORPLAN_BAD)/$*.odb > $(CCM_CHECK_FLOORPLAN_BAD)/$*.log; \
	status=$$?; grep -E '^(FAIL|check_floorplan)' $(CCM_CHECK_FLOORPLAN_BAD)/$*.log; missing=0; \
	for line in $(CCM_CHECK_FLOORPLAN_FAILS_$*); do \
	  grep -Eq "$$line" $(CCM_CHECK_FLOORPLAN_BAD)/$*.log || { echo "check-floorplan-bad: $* lacks $$line"; missing=1; }; \
	done; \
	if [ $$status -eq 1 ] && [ $$missing -eq 0 ]; then \
	  echo "check-floorplan-bad: $* failed with every expected line, as it must"; \
	else \
	  echo "check-floorplan-bad: $* did not fail as expected (exit $$status)"; exit 1; \
	fi
