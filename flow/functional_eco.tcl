# Functional ECO on the released database

# Load both corners and the released database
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
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set start [clock seconds]

# Time the released design on its own extraction and on sign-off's parasitics
# The ECO's result is timed on its own extraction at the end, so the first figures are the ones to compare.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set setup_extracted [worst_slack -max]
set hold_extracted [worst_slack -min]
puts [format "eco: released database on its own extraction, setup %.1f ps, hold %.1f ps" $setup_extracted $hold_extracted]
foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco: released database, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Record the released cells
# Every cell of the release stays where it is, and only the patch's cells and fill move.
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set changed_nets {}
global_route -start_incremental

# Find the instance that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Note a net whose pins change
# A net that only gains pins keeps its wire, and the router extends it. One that loses a pin loses its wire too,
# so that no dead end stays behind.
proc touch {net {lost 0}} {
    global changed_nets stripped_nets
    if {$net ne "NULL" && $net ne ""} {
        dict set changed_nets [$net getName] $net
        if {$lost} {
            dict set stripped_nets [$net getName] $net
        }
    }
}
set stripped_nets {}

# Apply the patch
# The patch names each new register as the RTL does and gives it the scan twin of its flop. Other cells and nets
# get the ECO's prefix. A base net joins the patch where the patch needs its function.
set added_cells {}
set added_registers {}
proc eco_add_cell {name master source} {
    global db block added_cells
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend added_cells $inst
}
proc eco_add_register {name master source} {
    global db block added_cells added_registers
    if {![regexp {^DFF([HL])QN(x\d)_(ASAP7_75t_\w+)$} $master -> edge drive flavour]} {
        error "eco: no scan twin for $master"
    }
    set inst [odb::dbInst_create $block [$db findMaster "SDF${edge}${drive}_${flavour}"] $name]
    lappend added_cells $inst
    lappend added_registers $inst
}
proc patch_net {kind name} {
    global block
    if {$kind eq "base"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set bterm [$block findBTerm $name]
            if {$bterm ne "NULL"} {
                set net [$bterm getNet]
            }
        }
        if {$net eq "NULL"} {
            error "eco: the patch names $name, which the database lacks"
        }
        return $net
    }
    if {$kind eq "new"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        return $net
    }
    error "eco: constant connections are not handled ($kind $name)"
}
proc eco_connect {name pin kind net_name} {
    global block
    set net [patch_net $kind $net_name]
    [[$block findInst $name] findITerm $pin] connect $net
    touch $net
}
set removed_drivers {}
proc eco_rewire_port {name pin kind net_name} {
    global block removed_drivers changed_nets
    set port_net [[$block findBTerm $name] getNet]
    set driver [net_driver $port_net]
    if {$driver ne ""} {
        lappend removed_drivers [$driver getInst]
        $driver disconnect
    }
    touch $port_net 1
    set net [patch_net $kind $net_name]

    # Drive the port from the patch's net
    # The port net keeps its name, so the patch's driver moves onto it.
    set source [net_driver $net]
    set inst [$source getInst]
    set output [$source getMTerm]
    $source disconnect
    [$inst findITerm [$output getName]] connect $port_net
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $port_net
    }
    dict unset changed_nets [$net getName]
    odb::dbNet_destroy $net
}
proc eco_rewire_pin {name pin kind net_name} {
    global block removed_drivers
    set iterm [[$block findInst $name] findITerm $pin]
    touch [$iterm getNet] 1
    $iterm disconnect
    set net [patch_net $kind $net_name]
    $iterm connect $net
    touch $net
}
source $::env(ECO_PATCH)
puts "eco: patch applied, [llength $added_cells] cells added, [llength $added_registers] of them registers"

# Remove the logic that no longer drives anything
set removed_cells {}
set pending $removed_drivers
while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads > 0 || [[$inst getMaster] isSequential]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        touch $net 1
        if {[$iterm isInputSignal]} {
            set driver [net_driver $net]
            if {$driver ne ""} {
                lappend pending [$driver getInst]
            }
        }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
}
foreach {name net} $changed_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset changed_nets $name
        dict unset stripped_nets $name
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $removed_cells] cells without loads removed: $removed_cells"

# Find a cell's centre in microns
proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Find a pin's place in microns
proc pin_place {iterm} {
    global dbu target
    set inst [$iterm getInst]
    if {[dict exists $target [$inst getName]]} {
        return [dict get $target [$inst getName]]
    }
    return [centre $inst]
}

# Choose a place for each new cell
# Each goes to the mean of the pins that it connects, found over a few rounds since new cells also pull on one
# another. Supply nets and the scan wiring, not yet there, play no part.
set target {}
lassign $eco_anchor anchor_x anchor_y
foreach inst $added_cells {
    dict set target [$inst getName] [list [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added_cells {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend points [pin_place $other]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                lappend points [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
            }
        }
        if {[llength $points]} {
            set x 0.0
            set y 0.0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set target [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
}

# Trace a clock pin to its port through buffers and inverters
# A clock gate on the way ends the trace with nothing, so only leaves of an ungated tree are found.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Hang each new register on the nearest leaf of its clock
# The patched netlist clocks both new registers straight from s_axi_aclk, so their leaf must reach that port
# through buffers alone.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match "SDF*" [[$inst getMaster] getName]] || $inst in $added_registers} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
        continue
    }
    if {[clock_root $net] eq "s_axi_aclk"} {
        dict set leaves [$net getName] $net
    }
}
puts "eco: [dict size $leaves] leaf nets of the ungated s_axi_aclk tree"
foreach inst $added_registers {
    lassign [dict get $target [$inst getName]] x y
    set best ""
    foreach {name net} $leaves {
        set driver [net_driver $net]
        lassign [centre [$driver getInst]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    set leaf [lindex $best 1]
    [$inst findITerm CLK] connect $leaf
    touch $leaf
    puts [format "eco: %s clocked by leaf %s, %.1f um from its buffer" [$inst getName] [$leaf getName] [lindex $best 0]]
}

# Stitch each new register into a chain ahead of its scan output
# A new register goes between two neighbouring s_axi_aclk flops of a chain, where it adds the least wire, so no
# chain gains a clock crossing and the scan output ports keep their drivers. The record's names are escaped as
# the netlist writes them.
set records {}
set scan_endpoints {}
set handle [open $::env(ECO_CHAINS_IN)]
gets $handle header
while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain position instance cell clock inverts
    dict lappend records $chain [list [string map {\\[ [ \\] ]} $instance] $cell $clock $inverts]
}
close $handle
foreach inst $added_registers {
    lassign [dict get $target [$inst getName]] x y
    set best ""
    foreach chain [dict keys $records] {
        set entries [dict get $records $chain]
        for {set index 0} {$index < [llength $entries] - 1} {incr index} {
            lassign [lindex $entries $index] before_name before_cell before_clock
            lassign [lindex $entries [expr {$index + 1}]] after_name after_cell after_clock
            if {$before_clock ne "s_axi_aclk" || $after_clock ne "s_axi_aclk"} {
                continue
            }
            lassign [centre [$block findInst $before_name]] before_x before_y
            lassign [centre [$block findInst $after_name]] after_x after_y
            set added [expr {abs($before_x - $x) + abs($before_y - $y) + abs($after_x - $x) + abs($after_y - $y)
                             - abs($before_x - $after_x) - abs($before_y - $after_y)}]
            if {$best eq "" || $added < [lindex $best 0]} {
                set best [list $added $chain $index $before_name $after_name]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no chain has two neighbouring s_axi_aclk flops"
    }
    lassign $best added chain index before_name after_name

    # Take the link into the next flop's scan input
    # The link keeps whatever delay cells it had, now ahead of the new register.
    set after_inst [$block findInst $after_name]
    set link [[$after_inst findITerm SI] getNet]
    set new_net [[$inst findITerm QN] getNet]
    [$after_inst findITerm SI] disconnect
    [$after_inst findITerm SI] connect $new_net
    [$inst findITerm SI] connect $link
    [$inst findITerm SE] connect [[$after_inst findITerm SE] getNet]
    touch $link 1
    touch $new_net
    touch [[$after_inst findITerm SE] getNet]
    dict set records $chain [linsert [dict get $records $chain] [expr {$index + 1}] \
        [list [$inst getName] [[$inst getMaster] getName] s_axi_aclk 1]]
    lappend scan_endpoints [$after_inst findITerm SI] [$inst findITerm SI]
    puts [format "eco: %s stitched into chain %d between %s and %s, %.1f um of wire added" [$inst getName] $chain \
        $before_name $after_name $added]
}

# Write the chain record of the ECO
set handle [open $::env(ECO_CHAINS_OUT) w]
puts $handle $header
foreach chain [lsort -integer [dict keys $records]] {
    set position 0
    foreach entry [dict get $records $chain] {
        lassign $entry name cell clock inverts
        puts $handle [join [list $chain $position [string map {[ \\[ ] \\]} $name] $cell $clock $inverts] \t]
        incr position
    }
}
close $handle

# Connect the supplies of the new cells
global_connect

# Clear the fill around the new cells
# Filler and decap cells within a few microns of a target go, and come back after legalization where they still
# fit, so only the fill that the new cells displace changes.
set fill_pattern {^(FILLER|DECAP)}
set window 4.0
set cleared {}
foreach inst [$block getInsts] {
    if {![regexp $fill_pattern [[$inst getMaster] getName]]} {
        continue
    }
    lassign [centre $inst] fill_x fill_y
    foreach {name place} $target {
        lassign $place x y
        if {abs($fill_x - $x) < $window + 2.0 && abs($fill_y - $y) < $window} {
            set box [$inst getBBox]
            lappend cleared [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
            odb::dbInst_destroy $inst
            break
        }
    }
}
puts "eco: [llength $cleared] fill cells cleared around the new cells"

# Legalize the new cells with every released cell locked
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $added_cells {
    lassign [dict get $target [$inst getName]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement 20
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $released [$inst getName]]
        && [lindex [dict get $released [$inst getName]] 1] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added_cells {
    lassign [centre $inst] x y
    lassign [dict get $target [$inst getName]] target_x target_y
    puts [format "eco: placed %s (%s) at %.2f %.2f, %.2f um from its target" [$inst getName] \
        [[$inst getMaster] getName] $x $y [expr {abs($x - $target_x) + abs($y - $target_y)}]]
}

# Put back the fill that still fits
set restored 0
foreach entry $cleared {
    lassign $entry name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    set overlap 0
    foreach other $added_cells {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            set overlap 1
            break
        }
    }
    if {$overlap} {
        odb::dbInst_destroy $inst
        lappend removed_cells $name
    } else {
        $inst setPlacementStatus PLACED
        incr restored
    }
}
filler_placement -prefix ${prefix}_fill_ $::env(FILL_CELLS)
global_connect
puts "eco: $restored fill cells put back, [expr {[llength $cleared] - $restored}] displaced"
check_placement -verbose

# Repair hold at the new endpoints
# Only the new registers' data and scan pins and the scan pins that they now feed are padded, with delay cells at their pins, so that no
# released path changes. Each round times the design anew, and the margin is the flow's hold margin.
estimate_parasitics -placement
foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) / 1000.0}]
set endpoints {}
foreach inst $added_registers {
    lappend endpoints [$inst findITerm D]
}
lappend endpoints {*}$scan_endpoints
set padding 0
for {set round 0} {$round < 12} {incr round} {
    set worst ""
    foreach iterm $endpoints {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_min]
        if {$slack < $hold_margin && ($worst eq "" || $slack < [lindex $worst 0])} {
            set worst [list $slack $iterm]
        }
    }
    if {$worst eq ""} {
        break
    }
    lassign $worst slack iterm
    incr padding
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] \
        -buffer_name ${prefix}_hold_$padding -net_name ${prefix}_hold_net_$padding]
    puts [format "eco: hold %.1f ps at %s, delay cell %d added" [expr {$slack * 1000}] [[$iterm getInst] getName] $padding]
}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && $inst ni $added_cells && ![string match "${prefix}_fill_*" [$inst getName]]} {
        lappend added_cells $inst
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}
detailed_placement -max_displacement 20
global_connect

# Route the changed nets
# Nets that lost a pin are laid anew, nets that only gained one are extended, and every other wire stays.
foreach {name net} $stripped_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed_nets] nets to route, [dict size $stripped_nets] of them anew: [lsort [dict keys $changed_nets]]"
global_route -end_incremental
detailed_route -via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4 -verbose 1
set antennas [check_antennas]
puts "eco: $antennas antenna violations after routing"

# Time the result on fresh parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts [format "eco: after the ECO on its own extraction, setup %.1f ps (released %.1f), hold %.1f ps (released %.1f)" \
    $setup_after $setup_extracted $hold_after $hold_extracted]
report_checks -path_delay min -through [get_pins -of_objects [get_cells u_axi_regs.write_error*]] -format full_clock_expanded
report_checks -path_delay max -through [get_pins -of_objects [get_cells u_axi_regs.read_error*]] -format full_clock_expanded

# Save the stage
# The summary lists what the ECO added, removed and rewired, for the sign-off configuration's exceptions.
set handle [open $::env(ECO_OUT).summary.tsv w]
puts $handle "kind\tname\tmaster"
foreach inst $added_cells {
    puts $handle "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach name $removed_cells {
    puts $handle "removed\t$name\t"
}
foreach {name net} $changed_nets {
    puts $handle "rewired\t$name\t"
}
close $handle
write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] removed, [dict size $changed_nets] nets rewired, [expr {[clock seconds] - $start}] s"
