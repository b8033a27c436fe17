export DESIGN_NAME = ccm
export DESIGN_NICKNAME = ccm
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(CCM_PLATFORM_DIR)

export VERILOG_FILES = $(CCM_RTL_FILES)
export SDC_FILE = $(CCM_ROOT)/constraints/ccm_func.sdc

# the flow times scan shift with func, so scan_en and test_mode stay free
export CCM_SCAN_FREE = 1
export CCM_FLOW_DIR = $(CCM_ROOT)/flow

# corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_GDS = $(MACRO_GDS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LIBS = $(MACRO_SLOW_LIBS)
export SYNTH_HIERARCHICAL = 0
# ABC's area script: its speed script (ABC_AREA = 0) gave 47,728 cells against 42,326, and the
# global route then overflowed at 15 places, with setup -3.62 ns before the repairs against
# -1.06 (runs/24).
export ABC_AREA = 1
# The worst paths were adders and the statistics multiply: yosys mapped the chained adds of the
# luma access sum and the 28 x 9 multiply as ripple chains (38 and 30 cells deep). Booth
# encoding and carry-save adder trees (arith_tree) took global route at commit 4ef28d1 from
# setup -1.97 ns (TNS -39.3) to -0.51 ns (TNS -7.1) at slow, with 40,343 cells against
# 42,326; arith_tree alone gave -1.78 ns (runs/24).
export SYNTH_ARGS = -booth -arith_tree
export ABC_CLOCK_PERIOD_IN_PS = 8695

# floorplan
export CCM_UTILIZATION = 52
export CCM_ASPECT_RATIO = 2

# the core frozen with the RTL, sized by the two settings above from the scan-inserted netlist
export CCM_CORE_SIZE_UM = 2105.76 1054.62
# Each channel's mouth is crossed by about 700 nets (SRAM data, address and BIST buses, the
# statistics pass), against 761 tracks that the global router may use at 200 um (runs/10).
export CCM_CHANNEL_W_UM ?= 200
export CCM_CHANNEL_E_UM ?= 200
export CCM_MACRO_GAP_UM ?= 2.0
export PRE_FLOORPLAN_TCL = $(CCM_FLOW_DIR)/outline.tcl

# macros, keep-outs and pins are placed in FOOTPRINT_TCL, which also stops the flow's own
# pin placer from moving the pins after global placement
export FOOTPRINT_TCL = $(CCM_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(CCM_FLOW_DIR)/scan_replace.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACE_HALO = 10 10
export MACRO_ROWS_HALO_X = 10
export MACRO_ROWS_HALO_Y = 10
export PDN_TCL = $(CCM_FLOW_DIR)/pdn.tcl

# placement
# The standard cells fill 40% of the area left by the macros, and the placer packs the logic of
# the middle band and the courtyard's north-west corner at its target density. A target of 0.50
# instead of 0.62 spread cells into the channels, whose mouths then overflowed: 657 overflow after
# 30 rounds of global route, 562 of it over the towers, against none at 0.62 (runs/16).
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(CCM_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(CCM_FLOW_DIR)/place_checks.tcl
export CCM_SCAN_CHAINS = 9
export CCM_SCAN_HCLK_CHAIN = 8

# clock tree: the kit's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# The tree builder gives a non-default rule (double spacing) to the upper half of every tree's
# levels, about 220 nets here since each clock gate's subtree counts its own levels. On the first
# floorplan, whose global route kept overflow, the router took the rule off one clock net per thirty
# rounds of rip-up (GRT-0273) and never ended (run 10), so the rule was off until the towers
# floorplan routed without overflow. Trial 17n (runs/17) built the tree with the rule on that
# floorplan: 222 clock nets with it, global route with no overflow and no GRT-0273, detailed route
# to no violation. The rule is on.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL = $(CCM_FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(CCM_FLOW_DIR)/post_cts.tcl

# timing is repaired in POST_CTS_TCL, once the port delays follow the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export CCM_SDC_FILE = $(CCM_ROOT)/constraints/ccm_func.sdc
# the clock-tree and global-route repairs take their margins from flow/stage_margins.toml
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05

# the SRAM clock pins lead their registers by this much at the slow corner
export CCM_SRAM_CLOCK_LEAD_NS = 0.7

# routing: antenna repair after global and after detailed routing, the flow's defaults.
# Global routing goes on with what overflow is left after its rounds, so that the detailed
# router and sign-off show where it lies instead of the run stopping.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# finish: metal fill by the kit's density rules
export USE_FILL = 1
