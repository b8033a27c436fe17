SHELL := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR := /tmp

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include tests/reset_x/reset_x.mk
include tests/scan/scan.mk
include mk/floorplan_check.mk
include mk/post_route.mk
include mk/handoff.mk
include mk/antenna.mk

SIGNOFF_OUT = build/signoff
PLACED_ODB = $(CCM_RESULTS)/3_place.odb

.PHONY: all test function early signoff power-sources routed-picture

# every result from committed files, through placement
all: model-test reset-x reset-x-bad bench place check-floorplan check-floorplan-bad check-placed check-placed-bad scan-shift scan-shift-bad early picture

# the test command of CI
test: model-test reset-x reset-x-bad function place early check-floorplan check-floorplan-bad check-placed check-placed-bad scan-shift scan-shift-bad clock-ndr-bad antenna-strict-bad

function:
	signoff run signoff/ccm.toml --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/function

early: place
	signoff run signoff/ccm.toml --early $(PLACED_ODB) -j 8 --out $(SIGNOFF_OUT)/early

# legality and supply connection of the placed database, and the same check on a bad copy
.PHONY: check-placed check-placed-bad
check-placed: place
	CCM_CHECK_ODB=$(PLACED_ODB) openroad -no_init -no_splash -exit -threads 1 scripts/check_placed.tcl

check-placed-bad: place
	@mkdir -p $(CCM_RESULTS)/bad
	CCM_GOOD_ODB=$(PLACED_ODB) CCM_BAD_ODB=$(CCM_RESULTS)/bad/placed_bad.odb \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/placed_bad.tcl > $(CCM_RESULTS)/bad/placed_edit.log
	@set +e; CCM_CHECK_ODB=$(CCM_RESULTS)/bad/placed_bad.odb openroad -no_init -no_splash -exit -threads 1 \
	  scripts/check_placed.tcl > $(CCM_RESULTS)/bad/placed_check.log 2>&1; status=$$?; \
	grep -E '^(ok|FAIL|check_placed)' $(CCM_RESULTS)/bad/placed_check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL macro overlap' $(CCM_RESULTS)/bad/placed_check.log \
	  && grep -q '^FAIL supply pins: [1-9]' $(CCM_RESULTS)/bad/placed_check.log; then \
	  echo "check-placed-bad: the check failed the bad database on both edits, as it must"; \
	else \
	  echo "check-placed-bad: the check did not fail the bad database as expected (exit $$status)"; exit 1; \
	fi

# the placed layout, committed for the README
.PHONY: picture
picture: place
	openroad -python -no_init -exit scripts/layout_picture.py $(PLACED_ODB) doc/ccm_placed.png --width 900
scan-netlist: place

FINAL_ODB = $(CCM_RESULTS)/6_final.odb

# feed points of the IR analysis, from the routed grid; the file is committed
power-sources: finish
	openroad -python -no_init -exit scripts/power_sources.py $(FINAL_ODB) signoff/ccm.power.toml

# the routed layout, committed for the README
routed-picture: finish
	openroad -python -no_init -exit scripts/layout_picture.py $(FINAL_ODB) doc/ccm_routed.png --width 900

# slack, clock arrivals and SRAM pin timing of the routed block (R11), on sign-off's parasitics
.PHONY: routed-timing
routed-timing: finish
	@mkdir -p build/checks/routed
	CCM_ROUTED_ODB=$(abspath $(FINAL_ODB)) CCM_SPEF_DIR=$(abspath $(SIGNOFF_OUT))/ccm/parasitics \
	  CCM_CHECK_DIR=$(abspath build/checks/routed) \
	  $(CCM_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CCM_ROOT)/scripts/routed_timing.tcl \
	  LOG_DIR=$(abspath build/checks/routed) RUN_LOG_NAME_STEM=routed_timing
	mv build/checks/routed/4_cts_clock.txt build/checks/routed/routed_timing.txt

# Every result from a clean checkout to GDS, the whole sign-off, the project's own scripts
# and the hand-off views. It takes hours and runs outside CI. The strict antenna check runs
# beside sign-off. Every part runs, and the target fails at the end if any part failed.
signoff: all finish power-sources routed-picture
	@failed=""; mkdir -p build/checks; \
	$(MAKE) --no-print-directory antenna-strict > build/checks/antenna_strict.log 2>&1 & antenna=$$!; \
	signoff run signoff/ccm.toml -j 12 --record --out $(SIGNOFF_OUT)/ccm || failed="$$failed signoff"; \
	for target in routed-timing rc-correlation rc-correlation-bad clock-ndr clock-report clock-report-bad \
	  stage-margins stage-margins-bad handoff handoff-bad handoff-readback-bad antenna-strict-bad; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	wait $$antenna || failed="$$failed antenna-strict"; \
	grep -E '^(FAIL|stands|antenna)' build/checks/antenna_strict.log; \
	if [ -f $(CCM_RESULTS)/eco_failed.txt ]; then failed="$$failed eco"; fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"
