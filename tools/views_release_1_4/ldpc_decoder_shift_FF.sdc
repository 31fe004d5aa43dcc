# Written by scripts/write_numeric_sdc.tcl from constraints/shift.sdc and the 7_eco database at FF

# ldpc_decoder scan shift mode

# Clocks
# Both clock ports run the shift clock at 100 MHz, in phase.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name s_axi_aclk -period 10000 [get_ports s_axi_aclk]

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Skew between the clock pins
# The two pins may be up to 30 ps apart in shift too, so add that skew to the uncertainty of every path between
# the clocks, in both directions. The lockup latches between the clock trees give the shift paths half a cycle.
set pin_skew 30
foreach {launch capture} {clk s_axi_aclk s_axi_aclk clk} {
    set_clock_uncertainty -setup [expr {27 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# Test controls
# Shift holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# It holds test_mode high, so the clock gates stay open and the synchronizers are bypassed from their pins.
set_case_analysis 1 [get_ports test_mode]

# Resets
# Shift holds rst_n inactive. Through the synchronizer's test bypass it would otherwise reach every register
# of the core and, without a register between, its handshake outputs.
set_case_analysis 1 [get_ports rst_n]
# It holds s_axi_aresetn inactive for the same reason in the s_axi_aclk domain.
set_case_analysis 1 [get_ports s_axi_aresetn]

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
# Mean early and late arrivals at FF, on sign-off's parasitics
#   clk           156.10 ps  183.05 ps
#   s_axi_aclk    148.28 ps  168.11 ps
# Each -min delay counts from the early arrival and each -max delay from the late one. The
# arrival is added to input delays and taken off output delays.

# Every port gets half the shift period outside the block
set core_inputs [get_ports -filter "direction == input && name != clk && name != s_axi_aclk" {sym_* dec_* rst_n scan_en test_mode scan_in[*]}]
set control_inputs [get_ports -filter "direction == input && name != s_axi_aclk" s_axi_*]
set core_outputs [get_ports -filter "direction == output" {sym_* dec_* scan_out[*]}]
set control_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay -clock clk -max 5183.05 $core_inputs
set_input_delay -clock clk -min 156.10 $core_inputs
set_input_delay -clock s_axi_aclk -max 5168.11 $control_inputs
set_input_delay -clock s_axi_aclk -min 148.28 $control_inputs
set_output_delay -clock clk -max 4816.95 $core_outputs
set_output_delay -clock clk -min -156.10 $core_outputs
set_output_delay -clock s_axi_aclk -max 4831.89 $control_outputs
set_output_delay -clock s_axi_aclk -min -148.28 $control_outputs

# Clock trees
set_propagated_clock [all_clocks]
