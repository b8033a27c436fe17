source /opt/signoff/sdc.tcl

# clocks, both at the 25 MHz shift rate
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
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
# scan shift: every scan flop takes its scan input, every clock gate is open and the
# reset synchronizer is bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]

# the tester holds the core reset released while it shifts, so no flop is reset
set_case_analysis 1 [get_ports rst_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# every port gets half of its clock's period from outside
set core_inputs [get_ports {rst_n pix_in_valid pix_in_sof pix_in_eol pix_in_rgb[*] bist_en bist_sel[*] bist_addr[*] bist_men bist_wen bist_ren bist_din[*] bist_bm[*] test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {pix_out_valid pix_out_sof pix_out_eol pix_out_rgb[*] bist_dout[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[8]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] irq scan_out[8]}]

# core clock ports, scan chains 0 to 7
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# fabric clock ports, scan chain 8
set_input_delay {*}$fabric -max 20.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 20.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# clock domain crossings: no chain crosses, but the functional crossings stay in the
# netlist. Each is bounded by one core period as in functional mode.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# the same crossings have no hold relation, since the clocks keep no phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
