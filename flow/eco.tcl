# Sign-off ECO on the routed design

# Load both corners and the routed database
# The kit has two SIMPLE RVT libraries at FF, and the older one is the one that sign-off reads.
set platform $::env(PLATFORM_DIR)
set macros {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64}
define_corners SS FF
foreach corner {SS FF} {
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Guard the port paths
# Sign-off counts a port's budget from the early arrival at one register near the mean, which read a port
# path's hold 2.6 ps lower than this stage's timing does. The ports' early budgets, 0 ps in the SDC, are
# lowered by a guard here, with the clock and reference register that the SDC gave them.
set guard [expr {-$::env(ECO_PORT_HOLD_GUARD)}]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk s_axi_aclk}} {
        continue
    }
    set budget [expr {[string match "s_axi_*" $name] ? $control : $core}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$budget -min $guard $port
    } else {
        set_output_delay {*}$budget -min $guard $port
    }
}
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $platform/setRC.tcl
}

# Time the design on sign-off's own parasitics
# The files come from the last whole sign-off run, extracted from the same routed design.
foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Decide whether anything needs mending
# Setup and hold must clear their margins at both corners, and slew and capacitance their limits.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" $setup $hold $limits]

if {$setup < $setup_margin || $hold < $hold_margin || $limits > 0} {
    # Repair in place
    # Fillers come out first, so that new cells find room. Nets that change are rerouted incrementally, and
    # the rest of the routing stays. Hold repair takes the tools' own options for ends that meet the margin.
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_OPTIONS)
    detailed_placement
    global_route -end_incremental
    detailed_route -via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4 -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    puts "eco: after, on estimated parasitics of the changed nets"
    report_worst_slack -max
    report_worst_slack -min
} else {
    puts "eco: nothing to mend, the database is written unchanged"
}

# Save the stage
write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
