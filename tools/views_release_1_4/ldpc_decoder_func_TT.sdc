# Written by scripts/write_numeric_sdc.tcl from constraints/func.sdc and the 7_eco database at TT

# ldpc_decoder functional mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]

# AXI4-Lite clock
# It is divided by two outside the block, with its rising edges on every second clk edge, so the two clocks are
# timed together as one synchronous pair and no clock groups are set.
create_clock -name s_axi_aclk -period 1818 -waveform {0 909} [get_ports s_axi_aclk]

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
# Mean early and late arrivals at TT, on sign-off's parasitics
#   clk           186.52 ps  218.97 ps
#   s_axi_aclk    186.11 ps  211.42 ps
# Each -min delay counts from the early arrival and each -max delay from the late one. The
# arrival is added to input delays and taken off output delays.

# Symbol input, west
set symbol_inputs [get_ports {sym_data[*] sym_valid sym_last}]
set_input_delay -clock clk -max 808.97 $symbol_inputs
set_input_delay -clock clk -min 186.52 $symbol_inputs
set_output_delay -clock clk -max 371.03 [get_ports sym_ready]
set_output_delay -clock clk -min -186.52 [get_ports sym_ready]

# Decoded output, east
set decoded_outputs [get_ports {dec_data[*] dec_valid dec_last dec_fail}]
set_input_delay -clock clk -max 628.97 [get_ports dec_ready]
set_input_delay -clock clk -min 186.52 [get_ports dec_ready]
set_output_delay -clock clk -max 191.03 $decoded_outputs
set_output_delay -clock clk -min -186.52 $decoded_outputs

# AXI4-Lite, south
set axi_inputs [get_ports -filter "direction == input && name != s_axi_aclk && name != s_axi_aresetn" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay -clock s_axi_aclk -max 1121.42 $axi_inputs
set_input_delay -clock s_axi_aclk -min 186.11 $axi_inputs
set_output_delay -clock s_axi_aclk -max 698.58 $axi_outputs
set_output_delay -clock s_axi_aclk -min -186.11 $axi_outputs

# Resets, test and scan ports, south
set core_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay -clock clk -max 673.97 $core_inputs
set_input_delay -clock clk -min 186.52 $core_inputs
set_input_delay -clock s_axi_aclk -max 1120.42 [get_ports s_axi_aresetn]
set_input_delay -clock s_axi_aclk -min 186.11 [get_ports s_axi_aresetn]
set_output_delay -clock clk -max 236.03 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min -186.52 [get_ports {scan_out[*]}]

# Asynchronous resets
# rst_n changes at any time and reaches only the first stage of its own two-stage synchronizer, whose flops have
# no asynchronous clear. Bound that path to one clk period, so that the pin's edge reaches the stage within a
# cycle, and drop its hold check, which an input without a timing relation to the clock cannot meet.
set core_reset_stage [get_cells u_core_reset_sync.sync_first*]
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n] -to $core_reset_stage
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage
# s_axi_aresetn reaches only the first stage of the s_axi_aclk domain's synchronizer. Bound it to one
# s_axi_aclk period, and drop its hold check as for rst_n.
set axi_reset_stage [get_cells u_axi_reset_sync.sync_first*]
set_max_delay -ignore_clock_latency 1818 -from [get_ports s_axi_aresetn] -to $axi_reset_stage
set_false_path -hold -from [get_ports s_axi_aresetn] -to $axi_reset_stage

# Clock trees
set_propagated_clock [all_clocks]
