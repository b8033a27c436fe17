# After the grid: each SRAM input's antenna diode, fixed in the nearest row outside the macro's
# pin edge (flow/sram_diodes.tcl), so that placement puts the logic round it.
source $::env(CCM_FLOW_DIR)/plan.tcl
source $::env(CCM_FLOW_DIR)/sram_diodes.tcl
lassign [ccm_sram_pin_diodes] placed left
global_connect
puts "sram diodes: $placed SRAM input diodes fixed beside their pins, $left left to the global-route stage"
