# Metal-only ECO: database and timing of the patched layout

# Read the patched layout
# The DEF holds the release's placement and wiring, the spares' new connections and the changed nets' wiring.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)

# Load both corners
# The kit has two SIMPLE RVT libraries at FF, and the older one is the one that sign-off reads.
set platform $::env(PLATFORM_DIR)
define_corners SS FF
foreach corner {SS FF} {
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
        }
    }
    foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Extract the wiring with the kit's rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_OUT).spef
foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_OUT).spef
}

# Report where the new flops join the clock trees
# Each new flop's clock arrival, latest at SS and earliest at FF, stands beside the spread of the arrivals at
# every register of the same clock, so that the skew that it brings can be read off.
set spread {}
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        set name [get_full_name $clock]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            continue
        }
        if {[dict exists $spread $name]} {
            lassign [dict get $spread $name] low high count
            dict set spread $name [list [expr {min($low, $early)}] [expr {max($high, $late)}] [incr count]]
        } else {
            dict set spread $name [list $early $late 1]
        }
    }
}
dict for {name values} $spread {
    lassign $values low high count
    puts [format "metal_eco: clock %s at %d registers, earliest %.1f ps at FF, latest %.1f ps at SS" $name $count $low $high]
}
foreach inst [get_cells spare_*_flop] {
    set pin [get_pins [get_full_name $inst]/CLK]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[string match "spare_*_low" $net]} {
        continue
    }
    puts [format "metal_eco: %s clocked from %s, %.1f ps at FF to %.1f ps at SS" [get_full_name $inst] $net \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Report the worst paths and the new ones
puts [format "metal_eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" [worst_slack -max] \
    [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -violators
set new_nets [get_nets -quiet eco_*]
set worst [dict create setup 1e9 hold 1e9]
if {[llength $new_nets] == 0} {
    puts "metal_eco: FAIL, the layout has no new net"
    exit 1
}
foreach {label delay} {setup max hold min} {
    foreach corner {SS FF} {
        set paths [find_timing_paths -through $new_nets -path_delay $delay -corner $corner -group_path_count 200 \
            -endpoint_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            puts [format "metal_eco: %s %s %8.1f ps  %s -> %s" $label $corner $slack $start $end]
            dict set worst $label [expr {min([dict get $worst $label], $slack)}]
        }
    }
}
report_checks -through $new_nets -path_delay min -corner FF -format full_clock_expanded -fields {net cap slew} \
    -digits 1
report_checks -through $new_nets -path_delay max -corner SS -format full_clock_expanded -fields {net cap slew} \
    -digits 1

# Save the database only when the new paths clear their margins
# The margins are those of the release's own ECO stage, and the slew and capacitance limits must hold.
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "metal_eco: new paths: setup %.1f ps, hold %.1f ps (margins %s and %s ps)" [dict get $worst setup] \
    [dict get $worst hold] $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
if {[dict get $worst setup] < $::env(ECO_SETUP_MARGIN) || [dict get $worst hold] < $::env(ECO_HOLD_MARGIN)
        || $limits > 0} {
    puts "metal_eco: FAIL, a new path or a limit is missed"
    exit 1
}
write_db $::env(ECO_OUT).odb
