CCM_HANDOFF_DIR ?= $(CCM_ROOT)/build/handoff
CCM_HANDOFF_ODB ?= $(CCM_RESULTS)/6_final.odb
CCM_HANDOFF_GDS ?= $(CCM_RESULTS)/6_final.gds
CCM_HANDOFF_SDC ?= $(CCM_RESULTS)/6_final.sdc
# the chip also gets the typical corner, which the flow does not close
CCM_HANDOFF_CORNERS = slow typ fast

CCM_HANDOFF_VIEWS = ccm.gds ccm.lef ccm.v ccm_pg.v ccm_func.sdc ccm_shift.sdc \
  $(foreach corner,$(CCM_HANDOFF_CORNERS),ccm_$(corner).spef ccm_$(corner).lib)

# The sessions get their paths under names of their own, since a CCM_HANDOFF_* setting on
# make's command line would reach the flow's make too and override the one given here.
# $(1) folder, $(2) abstract or a corner
ccm_handoff_session = echo "handoff: $(2)"; \
  CCM_VIEW_STEP=$(2) CCM_VIEW_DIR=$(1) CCM_VIEW_ODB=$(abspath $(CCM_HANDOFF_ODB)) \
  CCM_VIEW_SDC=$(1)/run/ccm_model.sdc \
  timeout -k 60 7200 $(CCM_ORFS) NUM_CORES=2 run RUN_SCRIPT=$(CCM_ROOT)/flow/handoff.tcl \
  LOG_DIR=$(1)/run RUN_LOG_NAME_STEM=$(2) > /dev/null \
  || { tail -n 20 $(1)/run/$(2).log; echo "handoff: $(2) failed"; exit 1; }; \
  if grep -E '^(\[ERROR|Error)' $(1)/run/$(2).log; then \
    echo "handoff: $(2) reported an error"; exit 1; \
  fi

.PHONY: handoff handoff-bad
handoff: SHELL := /bin/bash
handoff: .SHELLFLAGS := -eo pipefail -c
handoff: out = $(abspath $(CCM_HANDOFF_DIR))
handoff:
	@missing=0; for input in $(CCM_HANDOFF_ODB) $(CCM_HANDOFF_GDS) $(CCM_HANDOFF_SDC); do \
	  test -s $$input || { echo "handoff: missing input $$input"; missing=1; }; \
	done; exit $$missing
	rm -rf $(out)
	mkdir -p $(out)/run

# layout and mode constraints as they are
	cp $(CCM_HANDOFF_GDS) $(out)/ccm.gds
	cp $(CCM_ROOT)/constraints/ccm_func.sdc $(CCM_ROOT)/constraints/ccm_shift.sdc $(out)/

# The timing model is made without driving cells, because write_timing_model would
# add the clock port's driver to every arc.
	grep -v '^set_driving_cell' $(CCM_HANDOFF_SDC) > $(out)/run/ccm_model.sdc
	@! grep -n 'set_driving_cell' $(out)/run/ccm_model.sdc \
	  || { echo "handoff: driving cells left in the model constraints"; exit 1; }

# abstract and netlists, then each corner in a session of its own
	@$(call ccm_handoff_session,$(out),abstract)
	@for corner in $(CCM_HANDOFF_CORNERS); do \
	  $(call ccm_handoff_session,$(out),$$corner); \
	done

# every view present
	@for view in $(CCM_HANDOFF_VIEWS); do \
	  test -s $(out)/$$view || { echo "handoff: $$view missing or empty"; exit 1; }; \
	done

# no fill cell in the netlists, nothing on TopMetal2, supply pins on TopMetal1 only
	@if grep -l -E '^ *sg13g2_fill_[0-9]+ ' $(out)/ccm.v $(out)/ccm_pg.v; then \
	  echo "handoff: fill cells in the netlist"; exit 1; \
	fi
	@if grep -n 'TopMetal2' $(out)/ccm.lef; then \
	  echo "handoff: the abstract uses TopMetal2"; exit 1; \
	fi
	@layers=$$(awk '/^  PIN (VDD|VSS)$$/ { pin = 1 } /^  END (VDD|VSS)$$/ { pin = 0 } \
	  pin && $$1 == "LAYER" { print $$2 }' $(out)/ccm.lef | sort -u | tr '\n' ' '); \
	if [ "$$layers" != "TopMetal1 " ]; then \
	  echo "handoff: supply pins on '$$layers', not on TopMetal1 alone"; exit 1; \
	fi
	@echo "handoff: $(words $(CCM_HANDOFF_VIEWS)) views in $(out)"
	@$(MAKE) --no-print-directory handoff-readback CCM_READBACK_DIR=$(out)

# Each view is read back by the tool that uses it at the chip. A step passes only on its
# own PASS line, so a crash, a time-out or a missing file fails it.
CCM_READBACK_DIR ?= $(CCM_HANDOFF_DIR)
CCM_READBACK_STEPS ?= gds block netlist sta
CCM_READBACK_CORNERS ?= $(CCM_HANDOFF_CORNERS)
CCM_READBACK_MODES ?= func shift

# a value of the generated set-up, continuation lines joined
ccm_platform_value = $(shell sed -e ':a' -e '/\\$$/N; s/\\\n//; ta' $(CCM_PLATFORM_DIR)/config.mk \
  | sed -n 's/^export $(1) *?*= *//p')

ccm_empty :=
ccm_space := $(ccm_empty) $(ccm_empty)

# $(1) folder, $(2) step name, $(3) command
ccm_readback = echo "handoff-readback: $(2)"; \
  log=$(1)/readback/$(subst $(ccm_space),_,$(2)).log; \
  if $(3) > $$log 2>&1 && grep -qx "readback_$(2): PASS" $$log; then \
    grep -E '^(FAIL|readback_)' $$log; \
  else \
    grep -E '^(FAIL|ERROR|Error|readback_)' $$log || tail -n 5 $$log; \
    failed="$$failed $(subst $(ccm_space),_,$(2))"; \
  fi;

ccm_readback_gds = $(call ccm_readback,$(1),gds,timeout -k 30 600 klayout -b -r $(CCM_ROOT)/scripts/readback_gds.py \
  -rd gds=$(1)/ccm.gds -rd lef=$(1)/ccm.lef -rd 'allow=$(call ccm_platform_value,GDS_ALLOW_EMPTY)')
ccm_readback_block = $(call ccm_readback,$(1),block,TECH_LEF=$(call ccm_platform_value,TECH_LEF) \
  SC_LEF=$(call ccm_platform_value,SC_LEF) CCM_READBACK_DIR=$(1) CCM_READBACK_RUN=$(1)/readback \
  CCM_READBACK_CORNERS="$(CCM_READBACK_CORNERS)" \
  timeout -k 60 1800 openroad -no_init -no_splash -exit -threads 2 $(CCM_ROOT)/scripts/readback_block.tcl)
ccm_readback_netlist = $(call ccm_readback,$(1),netlist,CCM_READBACK_DIR=$(1) \
  CCM_READBACK_LIBS="$(call ccm_platform_value,SLOW_LIB_FILES)" \
  timeout -k 60 900 yosys -q -c $(CCM_ROOT)/scripts/readback_netlist.tcl)
ccm_readback_sta = $(foreach corner,$(CCM_READBACK_CORNERS),$(foreach mode,$(CCM_READBACK_MODES),\
  $(call ccm_readback,$(1),sta $(corner) $(mode),CCM_READBACK_DIR=$(1) CCM_READBACK_CORNER=$(corner) \
  CCM_READBACK_MODE=$(mode) CCM_READBACK_LIBS="$(call ccm_platform_value,$(shell echo $(corner) | tr a-z A-Z)_LIB_FILES)" \
  timeout -k 60 1800 sta -no_splash -exit -threads 2 $(CCM_ROOT)/scripts/readback_sta.tcl)))

.PHONY: handoff-readback handoff-readback-bad
handoff-readback: SHELL := /bin/bash
handoff-readback: out = $(abspath $(CCM_READBACK_DIR))
handoff-readback:
	@test -s $(CCM_PLATFORM_DIR)/config.mk || { echo "handoff-readback: no set-up in $(CCM_PLATFORM_DIR)"; exit 1; }
	@rm -rf $(out)/readback
	@mkdir -p $(out)/readback
	@failed=""; \
	$(foreach step,$(CCM_READBACK_STEPS),$(call ccm_readback_$(step),$(out))) \
	if [ -n "$$failed" ]; then echo "handoff-readback: failed:$$failed"; exit 1; fi; \
	echo "handoff-readback: every view read back ($(CCM_READBACK_STEPS))"

# Each bad case is the good folder with one view broken, read back by its own step alone,
# which must fail with the expected line.
CCM_READBACK_BAD = $(CCM_ROOT)/build/handoff-readback-bad
handoff-readback-bad: SHELL := /bin/bash
handoff-readback-bad:
	@rm -rf $(CCM_READBACK_BAD)
	python3 $(CCM_ROOT)/tests/cases/readback_bad.py --good $(abspath $(CCM_HANDOFF_DIR)) --out $(CCM_READBACK_BAD)
	@failed=0; \
	while IFS='|' read -r name step settings expected; do \
	  $(MAKE) --no-print-directory handoff-readback CCM_READBACK_DIR=$(CCM_READBACK_BAD)/$$name \
	    CCM_READBACK_STEPS=$$step $$settings > $(CCM_READBACK_BAD)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -qE -- "$$expected" $(CCM_READBACK_BAD)/$$name.log; then \
	    echo "handoff-readback-bad: $$name failed as it must"; \
	  else \
	    grep -E '^(FAIL|handoff-readback|readback_)' $(CCM_READBACK_BAD)/$$name.log; \
	    echo "handoff-readback-bad: $$name did not fail as expected (exit $$status)"; failed=1; \
	  fi; \
	done < $(CCM_ROOT)/tests/cases/readback_bad.txt; \
	exit $$failed

# The hand-off must refuse a missing input, and a database without routing at its first
# corner. The clock-tree database of the same run serves as the second case.
CCM_HANDOFF_BAD = $(CCM_ROOT)/build/handoff-bad
handoff-bad:
	@mkdir -p $(CCM_HANDOFF_BAD)
	@set +e; $(MAKE) --no-print-directory -C $(CCM_ROOT) handoff CCM_HANDOFF_DIR=$(CCM_HANDOFF_BAD)/missing \
	  CCM_HANDOFF_GDS=$(CCM_HANDOFF_BAD)/none.gds > $(CCM_HANDOFF_BAD)/missing.log 2>&1; status=$$?; \
	grep '^handoff:' $(CCM_HANDOFF_BAD)/missing.log; \
	if [ $$status -ne 0 ] && grep -q '^handoff: missing input .*/none.gds$$' $(CCM_HANDOFF_BAD)/missing.log; then \
	  echo "handoff-bad: the hand-off refused the missing GDS, as it must"; \
	else \
	  echo "handoff-bad: the hand-off did not refuse the missing GDS (exit $$status)"; exit 1; \
	fi
	@set +e; $(MAKE) --no-print-directory -C $(CCM_ROOT) handoff CCM_HANDOFF_DIR=$(CCM_HANDOFF_BAD)/unrouted \
	  CCM_HANDOFF_ODB=$(CCM_RESULTS)/4_cts.odb > $(CCM_HANDOFF_BAD)/unrouted.log 2>&1; status=$$?; \
	grep -E '^(handoff|Error)' $(CCM_HANDOFF_BAD)/unrouted.log; \
	if [ $$status -ne 0 ] && grep -q '^Error: handoff.tcl, [0-9]* no parasitics extracted for $(firstword $(CCM_HANDOFF_CORNERS))$$' \
	  $(CCM_HANDOFF_BAD)/unrouted.log; then \
	  echo "handoff-bad: the hand-off refused the unrouted database, as it must"; \
	else \
	  echo "handoff-bad: the hand-off did not refuse the unrouted database (exit $$status)"; exit 1; \
	fi
