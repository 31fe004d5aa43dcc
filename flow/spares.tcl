# Spare cell clusters
# The flow sources this script inside a procedure, so the names that the procedures below share are global.
global core margin keepouts segments taken row_height site_width
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cluster contents
# Each pair is a role and a master. The flop, the clock gate and the gates are the kinds and the threshold
# voltage that the block's own netlist uses most. The widest cells are placed first.
set cluster_cells {
    flop SDFHx1  xor2 XOR2x1  xnor2 XNOR2x1  aoi22 AOI22x1  oai22 OAI22x1  oa22 OA22x2  ao32 AO32x1
    nand2 NAND2x1  nor2 NOR2x1  or2 OR2x2  ao21 AO21x1  buf BUFx2  inv_0 INVx1  inv_1 INVx1  tielo TIELOx1
    tiehi TIEHIx1
}
set gate_cell {icg ICGx1}
set gate_every $::env(SPARE_GATE_EVERY)

# Index the row segments and the placed cells
# Rows are cut at the macros. The spares go into the gaps that detailed placement left, so no placed cell moves
# and the clock tree sees the placement that it would see without them.
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
set logic {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
dict for {y cells} $taken {
    dict set taken $y [lsort -integer -index 0 $cells]
}

# Keep clear of the macros and their pin edges
# The keep-out is each macro's halo and a margin, and on the side that holds its pins, a strip for the
# router's wires into them.
set margin [expr {round($::env(SPARE_MACRO_MARGIN) * $dbu)}]
set clearance [expr {round($::env(SPARE_PIN_CLEARANCE) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [expr {[$inst getHalo] eq "NULL" ? 0 : [[$inst getHalo] xMin]}]
    set pins_x 0.0
    set pins_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set pins_x [expr {$pins_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set pins_y [expr {$pins_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr pins
    }
    set grow [lrepeat 4 [expr {$halo + $margin}]]
    if {$pins > 0} {
        set pins_x [expr {$pins_x / $pins}]
        set pins_y [expr {$pins_y / $pins}]
        set gaps [list [expr {$pins_x - [$box xMin]}] [expr {$pins_y - [$box yMin]}] \
            [expr {[$box xMax] - $pins_x}] [expr {[$box yMax] - $pins_y}]]
        set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
        lset grow $side [expr {[lindex $grow $side] + $clearance}]
    }
    lappend keepouts [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
        [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
}

# Find whether a box lies in the core and off the keep-outs
proc clear_of_keepouts {x0 y0 x1 y1} {
    global core margin keepouts
    if {$x0 < [$core xMin] + $margin || $x1 > [$core xMax] - $margin
            || $y0 < [$core yMin] + $margin || $y1 > [$core yMax] - $margin} {
        return 0
    }
    foreach box $keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
            return 0
        }
    }
    return 1
}

# Find the free site nearest to a point for a cell of a width
# The search runs over the rows within reach and the gaps between placed cells in each, and returns the
# lower left corner and the row's orientation, or nothing.
proc free_site {x y width reach} {
    global segments taken row_height site_width
    set best ""
    set best_distance [expr {$reach + 1}]
    dict for {row_y row_segments} $segments {
        set dy [expr {abs($row_y + $row_height / 2 - $y)}]
        if {$dy > $reach} {
            continue
        }
        set cells [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        foreach segment $row_segments {
            lassign $segment segment_x0 segment_x1 orient
            set low [expr {max($segment_x0, $x - $reach - $width)}]
            set high [expr {min($segment_x1, $x + $reach + $width)}]
            set gap_start $segment_x0
            foreach cell [concat $cells [list [list $segment_x1 $segment_x1]]] {
                lassign $cell cell_x0 cell_x1
                set gap_end [expr {min($cell_x0, $segment_x1)}]
                if {$gap_end > $low && $gap_start < $high && $gap_end - $gap_start >= $width} {
                    set want [expr {$x - $width / 2}]
                    set left [expr {max($gap_start, min($want, $gap_end - $width))}]
                    set left [expr {$segment_x0 + (($left - $segment_x0 + $site_width - 1) / $site_width) * $site_width}]
                    if {$left + $width > $gap_end} {
                        set left [expr {$left - $site_width}]
                    }
                    set distance [expr {abs($left + $width / 2 - $x) + $dy}]
                    if {$left >= $gap_start && $distance < $best_distance
                            && [clear_of_keepouts $left $row_y [expr {$left + $width}] [expr {$row_y + $row_height}]]} {
                        set best [list $left $row_y $orient]
                        set best_distance $distance
                    }
                }
                set gap_start [expr {max($gap_start, $cell_x1)}]
                if {$gap_start >= $segment_x1} {
                    break
                }
            }
        }
    }
    return $best
}

# Mark a placed cell's sites as taken
proc take {x y width} {
    global taken
    set cells [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    dict set taken $y [lsort -integer -index 0 [lappend cells [list $x [expr {$x + $width}]]]]
}

# Place a cluster's cells around a point
# Each cell, widest first, takes the free site nearest to the point. The result is the cells' masters and
# places, or nothing where a cell finds no site within reach.
set cluster_reach [expr {round($::env(SPARE_CLUSTER_SPREAD) * $dbu)}]
proc place_cluster {x y contents reach} {
    set db [ord::get_db]
    set placed {}
    foreach {role master} $contents {
        set master [$db findMaster ${master}_ASAP7_75t_R]
        set site [free_site $x $y [$master getWidth] $reach]
        if {$site eq ""} {
            return ""
        }
        take [lindex $site 0] [lindex $site 1] [$master getWidth]
        lappend placed [list $role $master {*}$site]
    }
    return $placed
}

# Place a cluster as near to a point as there is room
# The cluster's centre moves out in rings of 1 um from the point, and a try that fails gives its sites back.
proc place_cluster_near {x y contents reach limit} {
    global taken
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set ring 0} {$ring * $dbu <= $limit} {incr ring} {
        for {set k [expr {-$ring}]} {$k <= $ring} {incr k} {
            foreach sign [expr {abs($k) == $ring ? {1} : {1 -1}}] {
                set saved $taken
                set placed [place_cluster [expr {$x + $k * $dbu}] [expr {$y + $sign * ($ring - abs($k)) * $dbu}] $contents $reach]
                if {$placed ne ""} {
                    return $placed
                }
                set taken $saved
            }
        }
    }
    return ""
}

# Find the four extremes of a cluster's cell centres
# The largest Manhattan distance from a point to the cluster's cells follows from them.
proc extremes {placed} {
    set result {-1e30 -1e30 -1e30 -1e30}
    foreach cell $placed {
        lassign $cell role master x y
        set cx [expr {$x + [$master getWidth] / 2.0}]
        set cy [expr {$y + [$master getHeight] / 2.0}]
        set index 0
        foreach {sx sy} {1 1 1 -1 -1 1 -1 -1} {
            lset result $index [expr {max([lindex $result $index], $sx * $cx + $sy * $cy)}]
            incr index
        }
    }
    return $result
}

# Find the reach of the nearest cluster from a point
proc reach_from {x y all_extremes} {
    set best 1e30
    foreach extreme $all_extremes {
        lassign $extreme a b c d
        set best [expr {min($best, max($a - $x - $y, $b - $x + $y, $c + $x - $y, $d + $x + $y))}]
    }
    return $best
}

# Lay the designed pattern
# Cluster rows stand a spacing apart, clusters twice the spacing apart along a row, and every other row is
# shifted by the spacing, so that any point lies within one spacing (Manhattan) of a cluster centre. A point in
# a keep-out moves to the nearest point clear of it.
set spacing [expr {round($::env(SPARE_SPACING) * $dbu)}]
set columns [expr {int(floor(([$core xMax] - [$core xMin]) / double(2 * $spacing)))}]
set rows [expr {int(floor(([$core yMax] - [$core yMin]) / double($spacing)))}]
set start_x [expr {([$core xMin] + [$core xMax] - $columns * 2 * $spacing) / 2}]
set start_y [expr {([$core yMin] + [$core yMax] - $rows * $spacing) / 2}]
set step [expr {round(0.5 * $dbu)}]
set clusters {}
set moved 0
for {set j 0} {$j <= $rows} {incr j} {
    for {set i -1} {$i <= $columns} {incr i} {
        set x [expr {$start_x + 2 * $i * $spacing + ($j % 2) * $spacing}]
        set y [expr {$start_y + $j * $spacing}]
        if {$x < [$core xMin] || $x > [$core xMax]} {
            continue
        }
        set found ""
        for {set ring 0} {$ring * $step <= $spacing / 2 && $found eq ""} {incr ring} {
            for {set k [expr {-$ring}]} {$k <= $ring && $found eq ""} {incr k} {
                foreach sign {1 -1} {
                    set px [expr {$x + $k * $step}]
                    set py [expr {$y + $sign * ($ring - abs($k)) * $step}]
                    if {$found eq "" && [clear_of_keepouts [expr {$px - $cluster_reach}] [expr {$py - $row_height}] \
                            [expr {$px + $cluster_reach}] [expr {$py + $row_height}]]} {
                        set found [list $px $py]
                    }
                }
            }
        }
        if {$found eq ""} {
            continue
        }
        if {$found ne [list $x $y]} {
            incr moved
        }
        lappend clusters $found
    }
}
puts "spares: [llength $clusters] cluster places on the pattern, $moved of them moved off a keep-out"

# Place the clusters
# Clusters are numbered in the order of the pattern, south-west to north-east, and every one numbered a
# multiple of the gate interval holds a clock gate.
set placed_clusters {}
foreach point [lsort -command {apply {{a b} {
        expr {[lindex $a 1] != [lindex $b 1] ? [lindex $a 1] - [lindex $b 1] : [lindex $a 0] - [lindex $b 0]}}}} $clusters] {
    set contents $cluster_cells
    if {[llength $placed_clusters] % $gate_every == 0} {
        lappend contents {*}$gate_cell
    }
    set placed [place_cluster_near {*}$point $contents $cluster_reach [expr {$spacing / 4}]]
    if {$placed eq ""} {
        error [format "spares: no room for a cluster at %.1f %.1f" {*}[lmap v $point {expr {$v / double($dbu)}}]]
    }
    lappend placed_clusters $placed
}

# Fill the gaps
# A placed logic cell out of reach of every cluster gets a cluster of its own nearby, until none is left.
set target [expr {$::env(SPARE_REACH_TARGET) * $dbu}]
set all_extremes [lmap placed $placed_clusters {extremes $placed}]
set open [lmap cell $logic {expr {[reach_from {*}$cell $all_extremes] > $target ? $cell : [continue]}}]
set added 0
while {[llength $open]} {
    set contents $cluster_cells
    if {[llength $placed_clusters] % $gate_every == 0} {
        lappend contents {*}$gate_cell
    }
    set placed [place_cluster_near {*}[lindex $open 0] $contents $cluster_reach [expr {$target / 4}]]
    if {$placed eq ""} {
        error [format "spares: no room for a cluster near %.1f %.1f" {*}[lmap v [lindex $open 0] {expr {$v / double($dbu)}}]]
    }
    lappend placed_clusters $placed
    lappend all_extremes [extremes $placed]
    set open [lmap cell $open {expr {[reach_from {*}$cell [lrange $all_extremes end end]] > $target ? $cell : [continue]}}]
    incr added
}
puts "spares: $added clusters added for logic cells that the pattern left out of reach"

# Create the spares
# Each cluster gets its own tie-low cell, which holds every spare input. Outputs stay open, so no spare
# switches. The cells are fixed in place, and all but the flop are kept from every repair step. The flop is
# kept once the clock tree is built, since the tree builder stops on a dont_touch flop.
set record [open $::env(RESULTS_DIR)/spare_cells.tsv w]
puts $record "cluster\tinstance\tmaster\tx_um\ty_um\torient\ttie_net"
set index 0
set cells 0
foreach placed $placed_clusters {
    set name [format "c%02d" $index]
    set tie_net [odb::dbNet_create $block "spare_${name}_low"]
    set members {}
    foreach cell $placed {
        lassign $cell role master x y orient
        set inst [odb::dbInst_create $block $master "spare_${name}_$role"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend members $inst
    }
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT" || [[$inst getMaster] getName] eq "TIELOx1_ASAP7_75t_R"} {
                $iterm connect $tie_net
            }
        }
        if {![string match "SDF*" [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        lassign [$inst getLocation] x y
        puts $record [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $name [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get {R0 N MX FS MY FN R180 S} [$inst getOrient]] \
            [$tie_net getName]]
        incr cells
    }
    $tie_net setDoNotTouch 1
    incr index
}
close $record
global_connect
check_placement -verbose
puts "spares: $index clusters, $cells cells, [expr {($index + $gate_every - 1) / $gate_every}] with a clock gate"
