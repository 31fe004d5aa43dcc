# Clock tree completion
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# Keep the spare flops
# The tree builder is done with them, so they join the other spares under dont_touch.
foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Trace a tree net to its port
# The trace passes buffers and inverters only, and returns the port and whether the clock arrives inverted, or
# nothing where it meets a clock gate.
proc clock_root {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
            return {}
        }
        if {$kind eq "INV"} {
            set inverted [expr {!$inverted}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# Find the instance that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Add a placed buffer between a net and new loads
proc add_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Collect the leaf nets of the ungated trees
# A leaf net drives register clock pins and reaches its port through buffers alone, never a clock gate.
set leaves {}
set seen {}
foreach inst [$block getInsts] {
    if {![string match "SDF*" [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    lassign [clock_root $net] port inverted
    set driver [net_driver $net]
    if {$port ne "" && !$inverted && $driver ne ""} {
        lassign [$driver getLocation] x y
        dict lappend leaves $port [list $net $driver $x $y]
    }
}

# Drive each memory from the tree
# A memory clock pin loads 25 fF, which a leaf buffer cannot drive besides its registers. Each memory gets a
# buffer of its own at its clock pins, fed from the net that feeds the nearest leaf buffer, so that it sits at
# the level of the leaf buffers and its pins see about the registers' latency.
set memory_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set pins_by_memory {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name port
    dict lappend pins_by_memory $inst_name [list $pin_name $port]
}
set count 0
set memory_buffers {}
dict for {inst_name pins} $pins_by_memory {
    set inst [$block findInst $inst_name]
    lassign [lindex $pins 0] pin_name port
    lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach leaf [dict get $leaves $port] {
        lassign $leaf net driver x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]

    # Stand the buffer just outside the memory, level with its clock pin
    set box [$inst getBBox]
    set halo [expr {[$inst getHalo] eq "NULL" ? 0 : [[$inst getHalo] xMin]}]
    set width [$memory_master getWidth]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $halo - $width}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    set y [expr {min(max($pin_y, [$box yMin]), [$box yMax])}]
    set net [add_buffer "clkbuf_memory_$count" $memory_master $feed $x $y]
    foreach pin $pins {
        [$inst findITerm [lindex $pin 0]] connect $net
    }
    lappend memory_buffers [list [$block findInst "clkbuf_memory_$count"] $inst_name [lindex $pins 0 0]]
    incr count
}
estimate_parasitics -placement

# Find the worst slack into a memory's inputs
proc memory_slack {inst_name delay corner} {
    set pins [get_pins -of_objects [get_cells $inst_name] -filter "direction == input && is_clock == 0"]
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -corner $corner -to $pins] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Feed each memory from higher in the tree while its inputs miss hold
# The memory views ask for 50 ps of hold at every corner, which the registers' fast-corner clock-to-output does
# not cover when the memory is clocked with them. Each step up the tree clocks the memory 15 to 25 ps earlier
# at the fast corner, and costs its input paths up to twice that in slow-corner setup slack, which its read
# paths gain. A step that takes the inputs under the setup margin is taken back, and the memory stays there
# for the pass. A step for one memory loads tree nets that others share, so the memories are visited again
# until a pass moves none. The target is the repair margin plus an allowance for what global and detailed
# routing take from the hold slack of these inputs. No memory climbs above the root buffer, whose input is the
# clock port's net: the port's load stays that one buffer's input.
set hold_target [expr {$::env(HOLD_SLACK_MARGIN) + $::env(HOLD_ROUTE_ALLOWANCE)}]
for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    set settled {}
    foreach entry $memory_buffers {
        lassign $entry buffer inst_name pin_name
        set input [$buffer findITerm A]
        while {![dict exists $settled $inst_name] && [memory_slack $inst_name min fast] < $hold_target} {
            set feed [$input getNet]
            set upper [net_driver $feed]
            if {$upper eq "" || ![string match "BUF*" [[$upper getMaster] getName]]
                    || [llength [[[$upper findITerm A] getNet] getBTerms]]} {
                dict set settled $inst_name 1
                break
            }
            $input disconnect
            $input connect [[$upper findITerm A] getNet]
            estimate_parasitics -placement
            if {[memory_slack $inst_name max slow] < $::env(SETUP_SLACK_MARGIN)} {
                $input disconnect
                $input connect $feed
                estimate_parasitics -placement
                dict set settled $inst_name 1
                break
            }
            incr moved
        }
    }
    if {!$moved} {
        break
    }
}
foreach entry $memory_buffers {
    lassign $entry buffer inst_name pin_name
    puts [format "cts_post: %s clocked by %s, fed from %s, hold %.1f ps (fast), setup %.1f ps (slow)" \
        $inst_name [$buffer getName] [[[$buffer findITerm A] getNet] getName] [memory_slack $inst_name min fast] \
        [memory_slack $inst_name max slow]]
}

# Delay the AXI tree to the core tree
# The two clocks come from one source and are timed together, but the AXI tree has few sinks and comes out
# shallow. Buffers at its root delay it until its mean latency at the slow corner meets the core tree's.
set corner slow
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port [$block findBTerm s_axi_aclk]
set root_x [[[lindex [$port getBPins] 0] getBBox] xMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_y [expr {[[$block getCoreArea] yMin] + 2 * $row_height}]
set core_mean [mean_clock_arrival clk $corner]
set stages 0
while {1} {
    set gap [expr {$core_mean - [mean_clock_arrival s_axi_aclk $corner]}]
    puts [format "cts_post: AXI tree %.1f ps before the core tree after %d delay buffers" $gap $stages]
    if {$gap < 12 || $stages >= 12} {
        break
    }
    set port_net [$port getNet]
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set net [add_buffer "clkbuf_axi_delay_$stages" $delay_master $port_net $root_x [expr {$root_y + $stages * $row_height}]]
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    incr stages
    estimate_parasitics -placement
}

# Find the next element of a scan chain
# The search starts from a net and passes buffers. It returns the scan input or lockup latch input that reads
# the net, or the input of the scan_out port buffer, with its kind.
proc scan_load {net} {
    set frontier [list $net]
    for {set depth 0} {[llength $frontier] && $depth < 8} {incr depth} {
        set following {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set master [[[$iterm getInst] getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {($pin eq "SI" && [string match "SDF*" $master]) || ($pin eq "D" && [string match "DLL*" $master])} {
                    return [list element $iterm]
                }
                if {![string match "BUF*" $master]} {
                    continue
                }
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output eq "NULL"} {
                    continue
                }
                foreach bterm [$output getBTerms] {
                    if {[string match "scan_out*" [$bterm getName]]} {
                        return [list end $iterm]
                    }
                }
                lappend following $output
            }
        }
        set frontier $following
    }
    return {}
}

# Order the flops of one chain segment
# Flops of one leaf net stay together. Leaves west of the segment's middle run north and those east of it
# run south, so both ends of the segment lie near the south edge, where the scan ports are. Within a leaf, each
# next flop is the nearest one left, starting from the end of the leaf before.
proc leaf_order {flops} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [lindex $flop 3] $flop
    }
    set centres {}
    dict for {net members} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
        lappend centres [list $net $x $y]
    }
    set middle [lindex [lsort -real -index 1 $centres] [expr {[llength $centres] / 2}] 1]
    set north [lsort -real -increasing -index 2 [lmap centre $centres {expr {[lindex $centre 1] < $middle ? $centre : [continue]}}]]
    set south [lsort -real -decreasing -index 2 [lmap centre $centres {expr {[lindex $centre 1] >= $middle ? $centre : [continue]}}]]
    set order {}
    set here [lindex [lsort -real -index 2 $flops] 0]
    foreach centre [concat $north $south] {
        set left [dict get $groups [lindex $centre 0]]
        while {[llength $left]} {
            set best 0
            set best_distance 1e30
            for {set index 0} {$index < [llength $left]} {incr index} {
                set flop [lindex $left $index]
                set distance [expr {abs([lindex $flop 1] - [lindex $here 1]) + abs([lindex $flop 2] - [lindex $here 2])}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            set here [lindex $left $best]
            lappend order $here
            set left [lreplace $left $best $best]
        }
    }
    return $order
}

# Write a chain record
proc write_chains {path chains} {
    set record [open $path w]
    puts $record "chain\tposition\tinstance\tcell\tclock\tinverts"
    set index 0
    foreach elements $chains {
        set position 0
        foreach element $elements {
            lassign $element inst clock
            set cell [[$inst getMaster] getName]
            puts $record "$index\t$position\t[$inst getName]\t$cell\t$clock\t[expr {[string match "SDF*" $cell] ? 1 : 0}]"
            incr position
        }
        incr index
    }
    close $record
}

# Trace the scan chains as stitched
# Each element is an instance and its clock, and a lockup latch takes the clock of the flop before it.
set chains {}
set chain_heads {}
set chain_tails {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    set head ""
    set clock ""
    while {1} {
        lassign [scan_load $net] kind iterm
        if {$kind eq ""} {
            error "cts_post: scan chain $chain stops at net [$net getName]"
        }
        if {$kind eq "end"} {
            lappend chain_tails $iterm
            break
        }
        if {$head eq ""} {
            set head [$iterm getNet]
        }
        set inst [$iterm getInst]
        if {[string match "SDF*" [[$inst getMaster] getName]]} {
            set clock [get_name [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]]
            set net [[$inst findITerm QN] getNet]
        } else {
            set net [[$inst findITerm Q] getNet]
        }
        lappend elements [list $inst $clock]
    }
    lappend chains $elements
    lappend chain_heads $head
}
set chain_count [llength $chains]

# Deal the flops of each domain to the chains by leaf
# A link between two flops of one leaf net carries no skew between leaves, so it seldom needs a hold buffer.
# Each chain keeps its number of flops in each domain, its domain order and its lockup latches. Leaves are
# dealt west to east, and a leaf that straddles two chains is split between them.
set counts {}
set pools {}
foreach elements $chains {
    set count {}
    foreach element $elements {
        lassign $element inst clock
        if {[string match "SDF*" [[$inst getMaster] getName]]} {
            dict incr count $clock
            lassign [$inst getLocation] x y
            set leaf [[[$inst findITerm CLK] getNet] getName]
            dict lappend pools $clock [list $inst $x $y $leaf]
        }
    }
    lappend counts $count
}
set dealt {}
dict for {clock flops} $pools {
    set groups {}
    foreach flop $flops {
        dict lappend groups [lindex $flop 3] $flop
    }
    set ranked [lsort -real -index 0 [lmap {net members} $groups {
        list [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}] $net}]]
    set queue {}
    foreach entry $ranked {
        lappend queue {*}[lsort -real -index 1 [dict get $groups [lindex $entry 1]]]
    }
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set size [expr {[dict exists [lindex $counts $chain] $clock] ? [dict get [lindex $counts $chain] $clock] : 0}]
        dict set dealt $chain $clock [lrange $queue $start [expr {$start + $size - 1}]]
        incr start $size
    }
}

# Build each chain anew
# The segments keep the order of the stitched chain, with its lockup latches between them. A lockup latch takes
# the clock net of the flop before it and stands at the flop after it, for the placer to legalize.
set reordered {}
set links_before 0
set links_after 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set elements {}
    set segment_clock ""
    foreach element [lindex $chains $chain] {
        lassign $element inst clock
        if {[string match "SDF*" [[$inst getMaster] getName]]} {
            if {$clock ne $segment_clock} {
                lappend elements {*}[lmap flop [leaf_order [dict get $dealt $chain $clock]] {list [lindex $flop 0] $clock}]
                set segment_clock $clock
            }
        } else {
            lappend elements $element
        }
    }
    if {[llength $elements] != [llength [lindex $chains $chain]]} {
        error "cts_post: scan chain $chain has [llength $elements] elements after reordering, [llength [lindex $chains $chain]] before"
    }
    foreach order [list [lindex $chains $chain] $elements] name {links_before links_after} {
        set previous ""
        foreach element $order {
            set inst [lindex $element 0]
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {[string match "SDF*" [[$inst getMaster] getName]] && $previous ne "" && $leaf ne $previous} {
                incr $name
            }
            set previous $leaf
        }
    }
    lappend reordered $elements
}

# Relink the chains
set emptied {}
foreach elements $reordered head $chain_heads tail $chain_tails {
    set previous $head
    set previous_flop ""
    foreach element $elements {
        set inst [lindex $element 0]
        if {[string match "SDF*" [[$inst getMaster] getName]]} {
            set input [$inst findITerm SI]
            set output [$inst findITerm QN]
        } else {
            set input [$inst findITerm D]
            set output [$inst findITerm Q]
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect [[$previous_flop findITerm CLK] getNet]
            set next [lindex $elements [expr {[lsearch -exact -index 0 $elements $inst] + 1}] 0]
            $inst setLocation {*}[$next getLocation]
        }
        if {[$input getNet] ne $previous} {
            lappend emptied [[$input getNet] getName]
            $input disconnect
            $input connect $previous
        }
        set previous [$output getNet]
        set previous_flop $inst
    }
    if {[$tail getNet] ne $previous} {
        lappend emptied [[$tail getNet] getName]
        $tail disconnect
        $tail connect $previous
    }
}

# Remove buffers left without loads
# A buffer that repair put into a scan link drives nothing once the link is rewired.
set removed 0
foreach name [lsort -unique $emptied] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
            break
        }
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $upstream
    }
}

# Keep the chains off the synchronizers
foreach elements $reordered {
    if {[string match "*reset_sync.sync_first*" [[lindex $elements end 0] getName]]} {
        error "cts_post: a scan chain ends on [[lindex $elements end 0] getName]"
    }
}
write_chains $::env(RESULTS_DIR)/scan_chains.tsv $reordered
puts "cts_post: $chain_count scan chains reordered by leaf, links between leaves $links_before before and\
    $links_after after, $removed buffers removed"

# Read the constraints again
# With the tree built, the port budgets count from each clock's mean arrival at its registers.
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# List the hold endpoints before repair
# Each endpoint within 100 ps of a hold miss at the fast corner is written with the start of its worst path, for
# the hold buffer census.
set hold_paths [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 100]
set hold_report [open $::env(REPORTS_DIR)/4_cts_hold_endpoints.tsv w]
puts $hold_report "endpoint\tstartpoint\tslack_ps"
set under_margin 0
foreach path $hold_paths {
    set slack [get_property $path slack]
    puts $hold_report [format "%s\t%s\t%.2f" [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] $slack]
    if {$slack < $::env(HOLD_SLACK_MARGIN)} {
        incr under_margin
    }
}
close $hold_report
puts "cts_post: $under_margin hold endpoints under the $::env(HOLD_SLACK_MARGIN) ps margin at the fast corner before repair"

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
