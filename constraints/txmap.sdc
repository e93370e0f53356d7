# CLOCKS
# The core clock's period in ps. A speed grade sets CLK_PERIOD, in the flow's
# environment and in each sign-off mode's vars; without it the period is
# release 1.1's 1000 ps. Every bound below that is one core period derives
# from it.
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST MODE
# The flow sets scan_en_free and times scan_en itself, so that the shift
# paths are repaired for hold along with the functional ones.
if {![info exists ::scan_en_free]} {
  # functional capture: scan_en low
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus  [at_mean_arrival hclk]

# CORE RESET
# The integrator's reset register is clocked with about the block's own
# insertion, and 250 ps covers its wire to the port. Inside, rst_n runs
# straight to the row mute copies along the whole north row.
set_input_delay {*}$core -max 250 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# LABEL WORD
set labels [get_ports {lbl_data[*] lbl_valid}]
set_input_delay {*}$core -max 450 $labels
set_input_delay {*}$core -min 0 $labels

# SAMPLE WORD
set samples [get_ports {smp_data[*] smp_valid}]
set_output_delay {*}$core -max 500 $samples
set_output_delay {*}$core -min 0 $samples

# EDGE LINKS
set link_inputs  [get_ports {wlink_in[*] elink_in[*]}]
set link_outputs [get_ports {wlink_out[*] elink_out[*]}]
set_input_delay {*}$core -max 550 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 550 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# AHB-LITE
# hresetn is released in step with hclk and is timed with the bus inputs.
set ahb_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus -max 1100 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set_output_delay {*}$bus -max 1100 $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# SCAN PORTS
# Chains 0 to 19 shift on clk and chain 20 on hclk. In functional mode these
# ports reach only the first and last flop of each chain and carry nothing
# that the tester samples, so they get 100 ps outside the block. A tile's
# chain end is its last flop plus the tile's own insertion, which leaves no
# room for a functional budget; the shift constraints keep half the shift
# period on them.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs  [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core -max 100 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 100 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$bus -max 100 [get_ports {scan_in[20]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$bus -max 100 [get_ports {scan_out[20]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[20]}]

# CLOCK DOMAIN CROSSINGS
# clk and hclk are asynchronous. Every crossing ends in a two-flop
# synchronizer or in data that the handshake holds steady until its
# synchronized request or acknowledge is seen, which takes at least two
# periods of the capturing clock. Each such path is bounded to one core
# period without clock latency, and has no hold check.
set synchronizer_inputs [get_pins {u_*.u_sync_*.first_stage*/D}]
set request_data        [get_cells {u_load.held_*}]
set acknowledge_data    [get_cells {u_load.verdict*}]

# request, acknowledge, both resets and the CTRL and STATUS bits into their synchronizers
set_max_delay $clk_period -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# hresetn already takes 1100 ps outside the block, so its synchronizer gets one bus period
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to $synchronizer_inputs

# rst_n is timed from the core clock's mean arrival at the registers plus its
# 250 ps, and that arrival stays in its input delay under -ignore_clock_latency;
# its synchronizer into hclk gets one core period beyond both (two core
# periods, 2 ns at 1.0 GHz).
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n] -to $synchronizer_inputs

# table write fields, held by the bus side while the request is high
set_max_delay $clk_period -ignore_clock_latency -from $request_data -to [get_clocks clk]
set_false_path -hold -from $request_data -to [get_clocks clk]

# write verdict, held by the core while the acknowledge is high
set_max_delay $clk_period -ignore_clock_latency -from $acknowledge_data -to [get_clocks hclk]
set_false_path -hold -from $acknowledge_data -to [get_clocks hclk]
