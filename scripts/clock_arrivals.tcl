# Clock arrival at every register of a saved stage, at one corner
#
# ARRIVAL_DB         the stage's database
# ARRIVAL_CORNER     FF or SS; only this corner's libraries are loaded
# ARRIVAL_WIRES      estimate: the placement estimate, as the clock tree stage makes it
#                    global_routing: the routes that the database holds
#                    or the path of a SPEF file, such as sign-off's parasitics of the routed stage
# ARRIVAL_OUT        TSV of the registers' clock pins
# ARRIVAL_LAYERS     with global_routing: TSV of the clock nets' route length by layer
# PLATFORM_DIR       the seven-layer platform copy

# Load one corner
# The kit has a second, later SIMPLE library at FF, so only the earliest of each group is read, as in sign-off.
set platform $::env(PLATFORM_DIR)
set corner $::env(ARRIVAL_CORNER)
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(ARRIVAL_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Give the wires their parasitics
# The layer values are the flow's own (LAYER_PARASITICS_FILE, else the platform's), and ARRIVAL_ESTIMATE may
# add settings of the clock tree stage, such as a clock wire layer.
set wires $::env(ARRIVAL_WIRES)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $platform/setRC.tcl
}
if {[info exists ::env(ARRIVAL_ESTIMATE)] && $::env(ARRIVAL_ESTIMATE) ne ""} {
    source $::env(ARRIVAL_ESTIMATE)
}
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
puts "clock_arrivals: [$block getName] at $corner with wires from $wires" 

# Find the instance that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Write each register's clock pin
# A register is a flop or latch of the kit, a clock gate or a memory. The leaf is the net on its clock pin, and
# the arrival is that of the rising edge at this corner: the latest at SS, the earliest at FF.
set property [expr {$corner eq "FF" ? "arrival_min_rise" : "arrival_max_rise"}]
set out [open $::env(ARRIVAL_OUT) w]
puts $out "pin\tkind\tclock\tleaf\tdriver\tx_um\ty_um\tarrival_ps"
set count 0
set missing 0
foreach clock {clk s_axi_aclk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set master [$inst getMaster]
        set kind [expr {[$master isBlock] ? "memory" : [regexp {^ICG} [$master getName]] ? "gate" : "flop"}]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        set driver [net_driver $net]
        lassign [$iterm getAvgXY] found x y
        set time [get_property $pin $property]
        if {$time eq "" || abs($time) > 1e6} {
            incr missing
            continue
        }
        puts $out [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $name $kind $clock [$net getName] \
            [expr {$driver eq "" ? "" : [$driver getName]}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $time]
        incr count
    }
}
close $out
puts "clock_arrivals: $count clock pins written, $missing without an arrival"
if {$missing > 0} {
    error "clock_arrivals: $missing clock pins have no arrival"
}

# Write the clock nets' route length by layer
# The clock nets are those whose signal type is CLOCK, as the tree builder and the flow's own buffers set it.
# A route of the global router is a set of guides, one a layer and gcell run; each guide's length is the
# longer side of its box. Vias show as guides of one gcell on two layers and count on both.
if {[info exists ::env(ARRIVAL_LAYERS)] && $wires eq "global_routing"} {
    set layers [open $::env(ARRIVAL_LAYERS) w]
    puts $layers "net\tlayer\tlength_um"
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set lengths {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set length [expr {max([$box dx], [$box dy]) / 1000.0}]
            dict set lengths [[$guide getLayer] getName] \
                [expr {([dict exists $lengths [[$guide getLayer] getName]] ? [dict get $lengths [[$guide getLayer] getName]] : 0) + $length}]
        }
        dict for {layer length} $lengths {
            puts $layers [format "%s\t%s\t%.2f" [$net getName] $layer $length]
        }
        incr nets
    }
    close $layers
    puts "clock_arrivals: route lengths of $nets clock nets written"
}
