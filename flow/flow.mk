CCM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CCM_ROOT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 4
CCM_RTL_FILES ?= $(sort $(wildcard $(CCM_ROOT)/rtl/*.sv))

CCM_PLATFORM_DIR = $(FLOW_WORK)/platform
CCM_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
CCM_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ccm/$(FLOW_VARIANT)
CCM_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/ccm/$(FLOW_VARIANT)
CCM_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
CCM_TOOL_CONFIG = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane
CCM_SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

CCM_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CCM_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) CCM_ROOT=$(CCM_ROOT) CCM_PLATFORM_DIR=$(CCM_PLATFORM_DIR) \
  CCM_RTL_FILES="$(CCM_RTL_FILES)"

# unit R and C fitted to the extraction of the routed block, once make rc-table has written them
CCM_RC_TABLE = $(wildcard $(CCM_ROOT)/flow/setup/layer_rc.txt)
CCM_PLATFORM_INPUTS = $(CCM_RC_TABLE) $(CCM_ROOT)/flow/setup/make_platform.py $(CCM_KIT)/config.mk $(CCM_KIT)/setRC.tcl $(CCM_KIT)/fill.json \
  $(CCM_KIT)/rcx_patterns.rules $(CCM_KIT)/lef/sg13g2_tech.lef $(CCM_KIT)/lef/sg13g2_stdcell.lef \
  $(CCM_TOOL_CONFIG)/config.tcl $(CCM_TOOL_CONFIG)/sg13g2_stdcell/config.tcl \
  $(CCM_TOOL_CONFIG)/sg13g2_stdcell/tracks.info $(CCM_TOOL_CONFIG)/sg13g2_stdcell/synth_exclude.cells \
  $(CCM_TOOL_CONFIG)/sg13g2_stdcell/pnr_exclude.cells
CCM_SYNTH_INPUTS = $(CCM_STAMPS)/platform $(CCM_RTL_FILES) $(CCM_ROOT)/flow/config.mk \
  $(CCM_ROOT)/constraints/ccm_func.sdc
CCM_FLOORPLAN_INPUTS = $(CCM_STAMPS)/synth $(CCM_ROOT)/flow/config.mk \
  $(addprefix $(CCM_ROOT)/flow/,plan.tcl outline.tcl floorplan.tcl pins.tcl scan_replace.tcl pdn.tcl)
CCM_PLACE_INPUTS = $(CCM_STAMPS)/floorplan $(CCM_ROOT)/flow/config.mk $(CCM_ROOT)/flow/plan.tcl \
  $(CCM_ROOT)/flow/post_global_place.tcl $(CCM_ROOT)/flow/scan_stitch.tcl \
  $(CCM_ROOT)/flow/sram_branches.tcl $(CCM_ROOT)/flow/bist_buses.tcl $(CCM_ROOT)/flow/place_checks.tcl
CCM_GRT_INPUTS = $(CCM_STAMPS)/place $(CCM_ROOT)/flow/plan.tcl $(CCM_ROOT)/flow/grt.tcl
CCM_CTS_INPUTS = $(CCM_STAMPS)/place \
  $(addprefix $(CCM_ROOT)/flow/,plan.tcl cts.tcl post_cts.tcl clock_queries.tcl cts_report.tcl stage_margins.toml)

# settings given on the command line count as inputs, the thread count and the settings of
# the checks after the flow aside
CCM_SETTINGS = $(filter-out NUM_CORES=% CCM_ROUTED_STAGE=% CCM_CHECK_% CCM_HANDOFF_% CCM_VIEW_%,$(MAKEOVERRIDES))

# A stage runs when the digest of its inputs (file contents, the previous stage's record and
# the settings) differs from the one its last good run stored, or when its result is missing
# or was changed since, whatever the file dates say. The record holds both digests, so a
# stage that gives the same result again leaves the later stages as they are.
# $(1) stage, $(2) inputs, $(3) result, $(4) commands
define ccm_stage
	@mkdir -p $(CCM_STAMPS)
	@key=$$( { sha256sum $(2); echo '$(CCM_SETTINGS)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $@ ] && [ -f $(3) ] && [ "$$(cat $@)" = "$$key $$(sha256sum < $(3) | cut -c1-64)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $@; \
	  start=$$(date +%s); \
	  $(4); \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo "$$key $$(sha256sum < $(3) | cut -c1-64)" > $@; \
	fi
endef

CCM_STAGE_STAMPS = $(addprefix $(CCM_STAMPS)/,platform synth floorplan place grt)
$(CCM_STAGE_STAMPS): SHELL := /bin/bash
$(CCM_STAGE_STAMPS): .SHELLFLAGS := -eo pipefail -c

.PHONY: platform synth floorplan place grt ccm-flow-force
platform: $(CCM_STAMPS)/platform
synth: $(CCM_STAMPS)/synth
floorplan: $(CCM_STAMPS)/floorplan
place: $(CCM_STAMPS)/place
grt: $(CCM_STAMPS)/grt

$(CCM_STAMPS)/platform: ccm-flow-force
	$(call ccm_stage,platform,$(CCM_PLATFORM_INPUTS),$(CCM_PLATFORM_DIR)/config.mk,\
	  python3 $(CCM_ROOT)/flow/setup/make_platform.py --out $(CCM_PLATFORM_DIR) $(addprefix --macro ,$(CCM_SRAM_MASTERS)) \
	    $(addprefix --rc-table ,$(CCM_RC_TABLE)))

$(CCM_STAMPS)/synth: $(CCM_STAMPS)/platform ccm-flow-force
	@test -n "$(CCM_RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	$(call ccm_stage,synth,$(CCM_SYNTH_INPUTS),$(CCM_RESULTS)/1_synth.odb,\
	  $(CCM_ORFS) clean_synth && $(CCM_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

$(CCM_STAMPS)/floorplan: $(CCM_STAMPS)/synth ccm-flow-force
	$(call ccm_stage,floorplan,$(CCM_FLOORPLAN_INPUTS),$(CCM_RESULTS)/2_floorplan.odb,\
	  $(CCM_ORFS) clean_floorplan && $(CCM_ORFS) do-floorplan)

$(CCM_STAMPS)/place: $(CCM_STAMPS)/floorplan ccm-flow-force
	$(call ccm_stage,place,$(CCM_PLACE_INPUTS),$(CCM_RESULTS)/3_place.odb,\
	  $(CCM_ORFS) clean_place && $(CCM_ORFS) do-place)

$(CCM_STAMPS)/grt: $(CCM_STAMPS)/place ccm-flow-force
	$(call ccm_stage,grt,$(CCM_GRT_INPUTS),$(CCM_REPORTS)/congestion_summary.txt,\
	  $(CCM_ORFS) run RUN_SCRIPT=$(CCM_ROOT)/flow/grt.tcl RUN_LOG_NAME_STEM=3_9_congestion)

# the clock tree, with the SRAM clock offset and the repairs after it
$(CCM_STAMPS)/cts: SHELL := /bin/bash
$(CCM_STAMPS)/cts: .SHELLFLAGS := -eo pipefail -c

.PHONY: cts
cts: $(CCM_STAMPS)/cts

$(CCM_STAMPS)/cts: $(CCM_STAMPS)/place ccm-flow-force
	$(call ccm_stage,cts,$(CCM_CTS_INPUTS),$(CCM_RESULTS)/4_cts.odb,\
	  $(CCM_ORFS) clean_cts && $(CCM_ORFS) do-cts)

# global routing, then detailed routing with antenna repair and fill cells, then metal fill,
# the final report and the GDS
CCM_GROUTE_INPUTS = $(CCM_STAMPS)/cts $(CCM_ROOT)/flow/config.mk $(CCM_ROOT)/flow/global_route.tcl \
  $(CCM_ROOT)/flow/sram_diodes.tcl \
  $(CCM_ROOT)/flow/plan.tcl $(CCM_ROOT)/flow/stage_margins.toml $(CCM_ROOT)/constraints/ccm_func.sdc
CCM_ROUTE_INPUTS = $(CCM_STAMPS)/groute $(CCM_ROOT)/flow/config.mk
CCM_ECO_INPUTS = $(CCM_STAMPS)/route $(CCM_ROOT)/flow/config.mk $(CCM_ROOT)/flow/eco.tcl \
  $(CCM_ROOT)/flow/eco_procs.tcl $(CCM_ROOT)/flow/eco_skew.tcl $(CCM_ROOT)/flow/plan.tcl \
  $(CCM_ROOT)/flow/sram_diodes.tcl \
  $(CCM_ROOT)/constraints/ccm_func.sdc
CCM_FINISH_INPUTS = $(CCM_STAMPS)/eco $(CCM_ROOT)/flow/config.mk $(CCM_ROOT)/flow/final_names.tcl

# The detailed router is stopped after sixteen rounds and two rounds of antenna repair, so
# that a route that does not converge ends in the time of a full pass and leaves what is
# left to the ECO on the routed database (on the first floorplan eight rounds left about
# 570 violations, and later rounds removed only a few each, at up to ten minutes a round).
CCM_ROUTE_SETTINGS = DETAILED_ROUTE_END_ITERATION=16 MAX_REPAIR_ANTENNAS_ITER_DRT=2

$(CCM_STAMPS)/groute $(CCM_STAMPS)/route $(CCM_STAMPS)/eco $(CCM_STAMPS)/finish: SHELL := /bin/bash
$(CCM_STAMPS)/groute $(CCM_STAMPS)/route $(CCM_STAMPS)/eco $(CCM_STAMPS)/finish: .SHELLFLAGS := -eo pipefail -c

.PHONY: groute route eco finish
groute: $(CCM_STAMPS)/groute
route: $(CCM_STAMPS)/route
eco: $(CCM_STAMPS)/eco
finish: $(CCM_STAMPS)/finish

$(CCM_STAMPS)/groute: $(CCM_STAMPS)/cts ccm-flow-force
	$(call ccm_stage,groute,$(CCM_GROUTE_INPUTS),$(CCM_RESULTS)/5_1_grt.odb,\
	  $(CCM_ORFS) clean_route \
	  && $(CCM_ORFS) run RUN_SCRIPT=$(CCM_ROOT)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt)

$(CCM_STAMPS)/route: $(CCM_STAMPS)/groute ccm-flow-force
	$(call ccm_stage,route,$(CCM_ROUTE_INPUTS) $(CCM_ROOT)/flow/flow.mk,$(CCM_RESULTS)/5_2_detail.odb,\
	  $(CCM_ORFS) do-5_2_route $(CCM_ROUTE_SETTINGS) \
	  && cp $(CCM_RESULTS)/5_2_route.odb $(CCM_RESULTS)/5_2_detail.odb)

# The ECO on the routed database (flow/eco.tcl), then fill cells. An ECO that fails leaves the
# best of its finished rounds (5_2_eco_best.odb), or else the detailed router's database, to go
# on, so that fill, GDS and sign-off still show the block, and writes eco_failed.txt, which
# fails make signoff at its end. In run 24 the detailed router crashed in the ECO's third round
# (a segmentation fault in pin access), and the fallback then dropped two finished rounds.
# After the ECO, flow/eco_skew.tcl delays the clock of registers that still miss setup where
# the paths they launch have slack; its database (5_2_skew.odb) goes on only when it is better
# on extraction, and a failure of that step keeps the ECO's database and writes eco_failed.txt.
$(CCM_STAMPS)/eco: $(CCM_STAMPS)/route ccm-flow-force
	$(call ccm_stage,eco,$(CCM_ECO_INPUTS),$(CCM_RESULTS)/5_route.odb,\
	  rm -f $(CCM_RESULTS)/eco_failed.txt \
	  && rm -f $(CCM_RESULTS)/5_2_eco_best.odb \
	  && { $(CCM_ORFS) run RUN_SCRIPT=$(CCM_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco $(CCM_ROUTE_SETTINGS) \
	    || if [ -f $(CCM_RESULTS)/5_2_eco_best.odb ]; then \
	      echo "eco: failed (see 5_2_eco.log); the best finished round's database goes on" \
	        | tee $(CCM_RESULTS)/eco_failed.txt && cp $(CCM_RESULTS)/5_2_eco_best.odb $(CCM_RESULTS)/5_2_route.odb; \
	    else \
	      echo "eco: failed (see 5_2_eco.log); the detailed-routed database goes on without the ECO" \
	        | tee $(CCM_RESULTS)/eco_failed.txt && cp $(CCM_RESULTS)/5_2_detail.odb $(CCM_RESULTS)/5_2_route.odb; \
	    fi; } \
	  && { $(CCM_ORFS) run RUN_SCRIPT=$(CCM_ROOT)/flow/eco_skew.tcl RUN_LOG_NAME_STEM=5_2_skew \
	    || { echo "eco: the clock skew step failed (see 5_2_skew.log); the ECO's database goes on" \
	      | tee -a $(CCM_RESULTS)/eco_failed.txt && rm -f $(CCM_RESULTS)/5_2_skew.odb; }; } \
	  && if [ -f $(CCM_RESULTS)/5_2_skew.odb ]; then cp $(CCM_RESULTS)/5_2_skew.odb $(CCM_RESULTS)/5_2_route.odb; fi \
	  && $(CCM_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)

$(CCM_STAMPS)/finish: $(CCM_STAMPS)/eco ccm-flow-force
	$(call ccm_stage,finish,$(CCM_FINISH_INPUTS),$(CCM_RESULTS)/6_final.gds,\
	  $(CCM_ORFS) clean_finish \
	  && $(CCM_ORFS) do-finish PRE_FINAL_REPORT_TCL=$(CCM_ROOT)/flow/final_names.tcl \
	  && $(CCM_ORFS) do-gds)

ccm-flow-force:
