# Failing setup or hold paths of a saved stage, with their logic depth and wire share, at one corner
#
# CLASS_DB        the stage's database
# CLASS_CORNER    SS for setup, FF for hold; only this corner's libraries are loaded
# CLASS_WIRES     estimate, global_routing, or the path of a SPEF file such as sign-off's parasitics
# CLASS_SDC       the mode's constraints (default constraints/func.sdc); CLK_PERIOD_PS sets their period
# CLASS_SLACK_PS  paths whose slack is under this are written (default 0)
# CLASS_OUT       TSV, one line for each endpoint's worst path
# PLATFORM_DIR    the seven-layer platform copy
#
# Each line gives the path's start and end, its slack, the cells on its data path after the launching register
# or port (its logic depth), and the share of the data path's delay that lies on wires. The data path runs from
# the launch clock's arrival at the start to the data's arrival at the end.

set platform $::env(PLATFORM_DIR)
set corner $::env(CLASS_CORNER)
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(CLASS_DB)
set ::clock_tree_built 1
set sdc constraints/func.sdc
if {[info exists ::env(CLASS_SDC)] && $::env(CLASS_SDC) ne ""} {
    set sdc $::env(CLASS_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $platform/setRC.tcl
}
set wires $::env(CLASS_WIRES)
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

set limit 0
if {[info exists ::env(CLASS_SLACK_PS)] && $::env(CLASS_SLACK_PS) ne ""} {
    set limit $::env(CLASS_SLACK_PS)
}
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set period [get_property [get_clocks clk] period]

# A pin is a wire's end where it is an instance's input or a top output port
proc wire_end {pin} {
    set direction [get_property $pin direction]
    if {[get_property $pin is_port]} {
        return [expr {$direction eq "output"}]
    }
    return [expr {$direction eq "input"}]
}

set out [open $::env(CLASS_OUT) w]
puts $out "endpoint\tstartpoint\tslack_ps\tdepth\tdata_ps\twire_ps\tend_clock"
set count 0
foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max [expr {$limit - 0.001}]] {
    set points [get_property $path points]
    set first [get_property [lindex $points 0] arrival]
    set previous $first
    set wire 0.0
    set depth 0
    set index 0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$index > 0} {
            if {[wire_end $pin]} {
                set wire [expr {$wire + $arrival - $previous}]
            } elseif {![get_property $pin is_port]} {
                incr depth
            }
        }
        set previous $arrival
        incr index
    }
    # The launching register's or memory's clock-to-output arc is not logic depth
    set start_pin [get_property [lindex $points 0] pin]
    if {![get_property $start_pin is_port] && $depth > 0} {
        incr depth -1
    }
    set end_clock [get_property $path endpoint_clock]
    set end_clock_name [expr {$end_clock eq "NULL" || $end_clock eq "" ? "-" : [get_name $end_clock]}]
    puts $out [format "%s\t%s\t%.2f\t%d\t%.2f\t%.2f\t%s" [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] [get_property $path slack] $depth \
        [expr {$previous - $first}] $wire $end_clock_name]
    incr count
}
close $out
puts "setup_classes: $count endpoints under $limit ps at $corner ($delay), clk period $period ps, wires from $wires"
