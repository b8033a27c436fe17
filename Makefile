SHELL := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR := /tmp

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include tests/reset_x/reset_x.mk
include tests/scan/scan.mk

SIGNOFF_OUT = build/signoff
PLACED_ODB = $(CCM_RESULTS)/3_place.odb

.PHONY: all test function early signoff

# every result from committed files, through placement
all: model-test reset-x reset-x-bad bench place check-floorplan check-floorplan-bad check-placed check-placed-bad scan-shift scan-shift-bad early picture

# the test command of CI
test: model-test reset-x reset-x-bad function place early check-floorplan check-floorplan-bad check-placed check-placed-bad scan-shift scan-shift-bad

function:
	signoff run signoff/ccm.toml --only lock,design,bench,mutants -j 8 --out $(SIGNOFF_OUT)/function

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
