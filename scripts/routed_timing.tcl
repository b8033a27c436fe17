# The clock tree stage's report of slack, clock arrivals and SRAM pins, run again on the
# routed block with sign-off's extracted parasitics of each corner and the functional SDC.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CCM_ROUTED_ODB)

# sign-off names its parasitics after the Liberty corners (slow_1p08V_125C.spef)
foreach corner {slow fast} {
  set spef [glob -nocomplain $::env(CCM_SPEF_DIR)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    error "routed_timing: [llength $spef] parasitics files for $corner in $::env(CCM_SPEF_DIR)"
  }
  read_spef -corner $corner [lindex $spef 0]
}

# The flow's set-up leaves scan_en and test_mode free (CCM_SCAN_FREE), so that its repairs see
# the shift paths. In this session that would time shift paths at the functional clock, which
# sign-off never does, and it is the one difference found behind run 09's hold of -2.54 ns here
# against sign-off's -0.40 ns. Both ports are held at 0, as in sign-off's functional mode.
unset -nocomplain ::env(CCM_SCAN_FREE)

# The port budgets count from the mean clock arrival (at_mean_arrival), so the SDC is read once
# the wires are, with the tree marked as built as the flow's stages do: without the mark the SDC
# finds the clocks ideal, puts the port delays at the clock's source, and every input port path
# then missed hold by the clock's insertion delay (-2.015 ns at slow on pix_in_sof in run 27, and
# -1.818 ns in run 26, where sign-off read +0.051 and +0.029 ns).
set ::clock_tree_built 1
read_sdc $::env(CCM_ROOT)/constraints/ccm_func.sdc
set_propagated_clock [all_clocks]

# every loaded net must carry parasitics, or the figures below are estimates
report_parasitic_annotation

set ::env(REPORTS_DIR) $::env(CCM_CHECK_DIR)
source $::env(CCM_FLOW_DIR)/cts_report.tcl
