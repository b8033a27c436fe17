source $::env(CCM_FLOW_DIR)/scan_stitch.tcl
