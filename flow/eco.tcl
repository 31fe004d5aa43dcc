# Sign-off ECO on the routed design

# Load the step's corner and the routed database
# Each step times one corner, as sign-off does one corner a session: with both corners loaded, the port
# budgets count from a reference register whose arrival reads otherwise, by 4.4 ps at FF in release 1.4 and by
# 13.7 ps of symbol input setup at SS at 800 ps. The setup step times SS, for setup and the slew and capacitance
# limits, the hold step FF, and the check step SS again on the hold step's result, which the hold step cannot
# see. The kit has two SIMPLE RVT libraries at FF, and the older one is the one that sign-off reads.
set platform $::env(PLATFORM_DIR)
set step $::env(ECO_STEP)
set corners [dict get {setup SS hold FF check SS} $step]
set macros {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64}
define_corners {*}$corners
foreach corner $corners {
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
set_dont_use $::env(ECO_DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $platform/setRC.tcl
}

# Time the design on sign-off's own parasitics
# The files come from the last whole sign-off run, extracted from the same routed design. Where the setup
# step changed the design, the hold step extracts it again with the same rules.
if {$step eq "hold" && $::env(ECO_SETUP_CHANGED)} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(ECO_OUT).spef
    read_spef -corner FF $::env(ECO_OUT).spef
} elseif {$step eq "check"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(ECO_OUT).spef
    read_spef -corner SS $::env(ECO_OUT).spef
} else {
    foreach corner $corners {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
}
# Report SS setup after the hold step
# Nothing is mended here: the worst ends go to the log, and sign-off judges them.
if {$step eq "check"} {
    set setup [worst_slack -max]
    puts [format "eco: check step, setup %.1f ps at SS after the hold step" $setup]
    foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 \
            -slack_max $::env(ECO_SETUP_MARGIN)] {
        puts [format "eco: check step, under the %s ps margin: %s from %s, %.1f ps" $::env(ECO_SETUP_MARGIN) \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
            [get_property $path slack]]
    }
    exit 0
}

puts "eco: $step step, before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Decide whether anything needs mending
# The setup step mends setup under its margin and any slew or capacitance violation, the hold step hold under
# its margin.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: %s step, setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" $step $setup $hold $limits]
set mend [expr {$step eq "setup" ? $setup < $setup_margin || $limits > 0 : $hold < $hold_margin}]

if {$mend} {
    # Repair in place
    # Fillers come out first, so that new cells find room. Nets that change are rerouted incrementally, and
    # the rest of the routing stays. Hold repair takes the tools' own options for ends that meet the margin.
    remove_fillers
    global_route -start_incremental
    if {$step eq "setup"} {
        repair_design
        repair_timing -setup -setup_margin $setup_margin
    } else {
        repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_OPTIONS)
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4 -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    puts "eco: $step step, after, on estimated parasitics of the changed nets"
    report_worst_slack -max
    report_worst_slack -min
} else {
    puts "eco: $step step, nothing to mend, the database is written unchanged"
}

# Save the step
write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
set handle [open $::env(ECO_OUT).changed w]
puts $handle $mend
close $handle
