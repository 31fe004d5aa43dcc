# Scan chain stitching
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# Trace a clock pin to its port
# The trace passes buffers, inverters and clock gates, and returns the port and whether the clock arrives inverted.
proc clock_of {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set next ""
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getIoType] ne "OUTPUT"} {
                continue
            }
            set inst [$load getInst]
            set inputs [lmap pin [[$inst getMaster] getMTerms] {
                expr {[$pin getIoType] eq "INPUT" && [$pin getSigType] in {SIGNAL CLOCK} ? [$pin getName] : [continue]}}]
            if {"CLK" in $inputs} {
                set next [$inst findITerm CLK]
            } elseif {[llength $inputs] == 1} {
                set next [$inst findITerm [lindex $inputs 0]]
                if {[string match "INV*" [[$inst getMaster] getName]]} {
                    set inverted [expr {!$inverted}]
                }
            }
        }
        if {$next eq ""} {
            break
        }
        set net [$next getNet]
    }
    error "scan_stitch: no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Make a name without brackets
# A bracket in a new cell or net name reads as a bus index in the netlist and the parasitics that sign-off
# writes, so that the two no longer match.
proc plain {name} {
    string map {[ _ ] _} $name
}

# Find an instance's centre
proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Add a placed cell
proc add_cell {master name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Find the net behind an input port
# That is the output of the port's buffer. A port without one gets a buffer here.
proc port_input_net {name master} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set inst [[lindex $loads 0] getInst]
        return [[$inst findITerm Y] getNet]
    }
    set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [add_cell $master "scan_port_buffer_[plain $name]" [expr {[$pin xMin] / double($dbu)}] [expr {[$pin yMin] / double($dbu) + 1.0}]]
    set inside [odb::dbNet_create $block "scan_port_net_[plain $name]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inside
    foreach load $loads {
        $load disconnect
        $load connect $inside
    }
    return $inside
}

# Drive an output port from a net
# The port's buffer, or a new one, takes the net in place of the tie cell that held the port low.
proc port_output_from {name net master} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $name] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set driver $iterm
        }
    }
    set tie_net "NULL"
    if {$driver ne "" && [string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        if {$driver ne ""} {
            set source [$driver getInst]
            $driver disconnect
            if {[string match "TIE*" [[$source getMaster] getName]]} {
                odb::dbInst_destroy $source
            }
        }
        set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set buffer [add_cell $master "scan_port_buffer_[plain $name]" [expr {[$pin xMin] / double($dbu)}] [expr {[$pin yMin] / double($dbu) + 1.0}]]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    }

    # Remove the tie cell once unread
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match "TIE*" [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
}

# Collect the scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])} $master -> edge] || [string match "spare_*" [$inst getName]]} {
        continue
    }
    lassign [clock_of [$inst findITerm CLK]] clock inverted
    set rising [expr {($edge eq "H") != $inverted}]
    lappend flops [list $inst "$clock [expr {$rising ? {rise} : {fall}}]" {*}[centre $inst]]
}
if {[llength $flops] < $chain_count} {
    error "scan_stitch: [llength $flops] scan flops for $chain_count chains"
}

# Rank the domains by size
# The largest leads every chain, so a chain crosses domains at most once for each smaller one.
set sizes {}
foreach flop $flops {
    dict incr sizes [lindex $flop 1]
}
set domains [lmap pair [lsort -integer -decreasing -index 1 [lmap {key count} $sizes {list $key $count}]] {lindex $pair 0}]
puts "scan_stitch: [llength $flops] scan flops in domains [join [lmap domain $domains {format "%s (%d)" $domain [dict get $sizes $domain]}] {, }]"

# Cut the die into strips
# Each chain takes one vertical strip of equal flop count, west to east, so chains follow the placement.
set flops [lsort -real -index 2 $flops]
set total [llength $flops]
set scan_enable [port_input_net scan_en $buffer_master]
set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tinstance\tcell\tclock\tinverts"

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]

    # Order the flops of each domain
    # A chain runs up the west half of its strip and down the east half, so both ends lie near the south edge.
    set order {}
    foreach domain $domains {
        set members [lmap flop $strip {expr {[lindex $flop 1] eq $domain ? $flop : [continue]}}]
        if {![llength $members]} {
            continue
        }
        set middle [lindex [lsort -real -index 2 $members] [expr {[llength $members] / 2}] 2]
        set west [lmap flop $members {expr {[lindex $flop 2] < $middle ? $flop : [continue]}}]
        set east [lmap flop $members {expr {[lindex $flop 2] >= $middle ? $flop : [continue]}}]
        lappend order {*}[lsort -real -increasing -index 3 $west] {*}[lsort -real -decreasing -index 3 $east]
    }

    # Link the chain
    # The scan flops have only QN, so every flop inverts the chain. The record lists each element, with its
    # inversion, so that a shift test can predict what leaves scan_out.
    set previous [port_input_net "scan_in\[$chain\]" $buffer_master]
    set previous_domain ""
    set previous_flop ""
    set position 0
    set lockups 0
    foreach flop $order {
        lassign $flop inst domain x y
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            # Insert a lockup latch
            # Open while the launching clock is low, it holds the bit across the skew between the two trees.
            set lockup [add_cell $lockup_master "scan_lockup_${chain}_$lockups" $x $y]
            [$lockup findITerm D] connect $previous
            [$lockup findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            set previous [odb::dbNet_create $block "scan_lockup_net_${chain}_$lockups"]
            [$lockup findITerm Q] connect $previous
            puts $record "$chain\t$position\t[$lockup getName]\t[[$lockup getMaster] getName]\t[lindex $previous_domain 0]\t0"
            incr position
            incr lockups
        }
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_enable
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "scan_net_[plain [$inst getName]]"]
            [$inst findITerm QN] connect $output
        }
        puts $record "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t[lindex $domain 0]\t1"
        set previous $output
        set previous_domain $domain
        set previous_flop $inst
        incr position
    }
    port_output_from "scan_out\[$chain\]" $previous $buffer_master
    set inverts [expr {[llength $order] % 2}]
    puts [format "scan_stitch: chain %2d  %4d flops  %d lockup latches  output %s" \
        $chain [llength $order] $lockups [expr {$inverts ? "inverted" : "true"}]]
}
close $record

# Keep the placed order
# The clock tree stage reorders the chains and rewrites scan_chains.tsv, and the placed netlist's shift test
# reads this copy.
file copy -force $::env(RESULTS_DIR)/scan_chains.tsv $::env(RESULTS_DIR)/scan_chains_3_place.tsv

# Tie the new buffers and latches to the supplies
global_connect
