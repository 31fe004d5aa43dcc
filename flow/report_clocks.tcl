# Clock tree report at one corner

# Load the corner and the database
# The kit has a second, later SIMPLE library at FF, so only the earliest of each group is read, as in sign-off.
set platform $::env(PLATFORM_DIR)
set corner $::env(FLOW_CORNER)
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $platform/setRC.tcl
}
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}
puts "corner $corner"

# Summarize a list of pin latencies
proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    format "%5d pins, latency %6.1f to %6.1f ps, mean %6.1f ps" [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean
}

# Report each tree at its registers
set latency {}
foreach clock {clk s_axi_aclk} {
    set values {}
    set worst_slew 0
    set over 0
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set time [get_property $pin arrival_max_rise]
        dict set latency [get_full_name $pin] $time
        lappend values $time
        set slew [get_property $pin slew_max]
        set worst_slew [expr {max($worst_slew, $slew)}]
        if {$slew > 60} {
            incr over
        }
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-10s registers %s, worst clock slew %.1f ps, %d pins over 60 ps" $clock [spread $values] $worst_slew $over]
}

# Report the memory clock pins
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
        set time [get_property $pin arrival_max_rise]
        puts [format "memory     %-56s latency %6.1f ps (%+.1f from the mean), slew %.1f ps" [get_full_name $pin] \
            $time [expr {$time - [dict get $means clk]}] [get_property $pin slew_max]]
    }
}

# Compare the trees where they cross
# Each path between the clocks counts once, as its capture latency less its launch latency.
foreach {from to} {s_axi_aclk clk clk s_axi_aclk} {
    set gaps {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1] {
        set start "[get_full_name [get_property [get_property $path startpoint] instance]]/CLK"
        set end "[get_full_name [get_property [get_property $path endpoint] instance]]/CLK"
        if {[dict exists $latency $start] && [dict exists $latency $end]} {
            lappend gaps [expr {[dict get $latency $end] - [dict get $latency $start]}]
        }
    }
    if {[llength $gaps]} {
        set worst [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
        puts [format "crossing   %-10s to %-10s %4d paths, capture less launch %6.1f to %6.1f ps, worst %.1f ps" \
            $from $to [llength $gaps] [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $worst]
    }
}

# Report the port registers against their clock's mean
# They are the registers that port paths start or end at. Scan ports are left out, since shift runs slowly.
set ports [get_ports -filter "direction == input" {sym_* dec_* s_axi_*}]
set outputs [get_ports -filter "direction == output" {sym_* dec_* s_axi_*}]
foreach clock {clk s_axi_aclk} {
    set worst 0
    set worst_pin ""
    set count 0
    set pins {}
    foreach path [concat \
            [find_timing_paths -from $ports -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1] \
            [find_timing_paths -from [get_clocks $clock] -to $outputs -group_path_count 100000 -endpoint_path_count 1]] {
        foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
            if {[get_property $point is_port]} {
                continue
            }
            set clock_pin "[get_full_name [get_property $point instance]]/CLK"
            if {![dict exists $latency $clock_pin] || [dict exists $pins $clock_pin]} {
                continue
            }
            dict set pins $clock_pin 1
            set off [expr {abs([dict get $latency $clock_pin] - [dict get $means $clock])}]
            if {$off > $worst} {
                set worst $off
                set worst_pin $clock_pin
            }
        }
    }
    puts [format "ports      %-10s %4d registers, worst %.1f ps from the mean at %s" $clock [dict size $pins] $worst $worst_pin]
}
