# Endpoint slacks of a saved stage, at one corner
#
# SLACK_DB        the stage's database
# SLACK_CORNER    FF for hold, SS for setup; only this corner's libraries are loaded
# SLACK_WIRES     estimate, global_routing, or the path of a SPEF file
# SLACK_OUT       TSV of each endpoint's worst slack within 200 ps
# PLATFORM_DIR    the seven-layer platform copy

# Load one corner
set platform $::env(PLATFORM_DIR)
set corner $::env(SLACK_CORNER)
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(SLACK_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Give the wires their parasitics
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $platform/setRC.tcl
}
set wires $::env(SLACK_WIRES)
switch -- $wires {
    estimate {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    default {
        read_spef $wires
    }
}

# Write each endpoint's worst slack
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set out [open $::env(SLACK_OUT) w]
puts $out "endpoint\tstartpoint\tslack_ps"
set count 0
foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 200] {
    puts $out [format "%s\t%s\t%.2f" [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    incr count
}
close $out
puts "endpoint_slacks: $count endpoints within 200 ps at $corner ($delay) with wires from $wires"
