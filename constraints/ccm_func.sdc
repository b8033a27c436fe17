source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name hclk -period 15.15 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.45 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
if {![info exists ::env(CCM_SCAN_FREE)]} {
  # scan shift and test mode are off in functional operation. The flow leaves both free
  # (CCM_SCAN_FREE) so that its repairs see the shift paths too.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# pixel interface
set_input_delay {*}$core -max 3.9 [get_ports {pix_in_valid pix_in_sof pix_in_eol pix_in_rgb[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {pix_in_valid pix_in_sof pix_in_eol pix_in_rgb[*]}]
set_output_delay {*}$core -max 3.5 [get_ports {pix_out_valid pix_out_sof pix_out_eol pix_out_rgb[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {pix_out_valid pix_out_sof pix_out_eol pix_out_rgb[*]}]

# sram bist, registered on clk by the chip's bist controller
set bist_inputs [get_ports {bist_en bist_sel[*] bist_addr[*] bist_men bist_wen bist_ren bist_din[*] bist_bm[*]}]
set_input_delay {*}$core -max 3.9 $bist_inputs
set_input_delay {*}$core -min 0.0 $bist_inputs
set_output_delay {*}$core -max 3.5 [get_ports {bist_dout[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {bist_dout[*]}]

# scan and test ports, timed like the bist ports; chain 8 is on hclk
set core_scan_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 3.9 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 3.5 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric -max 7.6 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 7.6 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[8]}]

# ahb-lite slave and interrupt; hresetn is released synchronously to hclk by the system
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$fabric -max 7.6 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 7.6 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# asynchronous core reset: asserted at any time, released through the reset synchronizer.
# Its paths are bounded by one core period from the port, and have no hold check.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings: clk and hclk are asynchronous, and every path between them ends
# on a synchronizer or on a field held stable by the bridge handshake. Each is bounded by
# one core period so that the held fields settle before the synchronized request arrives.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# the same crossings have no hold relation, since the clocks keep no phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
