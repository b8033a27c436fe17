source $::env(CCM_FLOW_DIR)/scan_stitch.tcl
source $::env(CCM_FLOW_DIR)/sram_branches.tcl
source $::env(CCM_FLOW_DIR)/bist_buses.tcl
