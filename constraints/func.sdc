# ldpc_decoder functional mode

# Speed grade
# Release 1.5 closes the core clock at 1.25 GHz (800 ps). The same layout is also signed off at the
# specification's 1.1 GHz (909 ps): that sign-off sets CLK_PERIOD_PS in its mode. Every period-derived budget
# and bound below follows the period; the port budgets of the symbol, decoded and AXI ports are absolute.
if {[info exists ::env(CLK_PERIOD_PS)] && $::env(CLK_PERIOD_PS) ne ""} {
    set clk_period $::env(CLK_PERIOD_PS)
} else {
    set clk_period 800
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# AXI4-Lite clock
# It is divided by two outside the block, with its rising edges on every second clk edge, so the two clocks are
# timed together as one synchronous pair and no clock groups are set.
create_clock -name s_axi_aclk -period [expr {2 * $clk_period}] -waveform [list 0 $clk_period] [get_ports s_axi_aclk]

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Skew between the clock pins
# The interface allows the rising edges of s_axi_aclk to reach its pin up to 30 ps before or after those of clk.
# Both clocks are created with ideal coincident edges, so add that skew to the uncertainty of every path between
# them, in both directions, for setup and for hold.
set pin_skew 30
foreach {launch capture} {clk s_axi_aclk s_axi_aclk clk} {
    set_clock_uncertainty -setup [expr {27 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# Test controls
# Functional operation holds scan_en low, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# It holds test_mode low, so the clock gates follow their enables and the resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory macros have a typical view only, so they get twice the derate of the cells.
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival s_axi_aclk]

# Symbol input, west
set symbol_inputs [get_ports {sym_data[*] sym_valid sym_last}]
set_input_delay {*}$core -max 590 $symbol_inputs
set_input_delay {*}$core -min 0 $symbol_inputs
set_output_delay {*}$core -max 590 [get_ports sym_ready]
set_output_delay {*}$core -min 0 [get_ports sym_ready]

# Decoded output, east
set decoded_outputs [get_ports {dec_data[*] dec_valid dec_last dec_fail}]
set_input_delay {*}$core -max 410 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]
set_output_delay {*}$core -max 410 $decoded_outputs
set_output_delay {*}$core -min 0 $decoded_outputs

# AXI4-Lite, south
set axi_inputs [get_ports -filter "direction == input && name != s_axi_aclk && name != s_axi_aresetn" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$control -max 910 $axi_inputs
set_input_delay {*}$control -min 0 $axi_inputs
set_output_delay {*}$control -max 910 $axi_outputs
set_output_delay {*}$control -min 0 $axi_outputs

# Resets, test and scan ports, south
# These take half of their clock's period outside the block, as the specification gives every other port.
set core_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max [expr {$clk_period / 2.0}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$control -max $clk_period [get_ports s_axi_aresetn]
set_input_delay {*}$control -min 0 [get_ports s_axi_aresetn]
set_output_delay {*}$core -max [expr {$clk_period / 2.0}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Asynchronous resets
# rst_n changes at any time and reaches only the first stage of its own two-stage synchronizer, whose flops have
# no asynchronous clear. Bound that path to one clk period, so that the pin's edge reaches the stage within a
# cycle, and drop its hold check, which an input without a timing relation to the clock cannot meet.
set core_reset_stage [get_cells u_core_reset_sync.sync_first*]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to $core_reset_stage
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage
# s_axi_aresetn reaches only the first stage of the s_axi_aclk domain's synchronizer. Bound it to one
# s_axi_aclk period, and drop its hold check as for rst_n.
set axi_reset_stage [get_cells u_axi_reset_sync.sync_first*]
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports s_axi_aresetn] -to $axi_reset_stage
set_false_path -hold -from [get_ports s_axi_aresetn] -to $axi_reset_stage
