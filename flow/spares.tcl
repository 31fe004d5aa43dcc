# Spare cell clusters
# The flow sources this script inside a procedure, so the names that the procedures below share are global.
global core margin edge keepouts segments taken row_height site_width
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
set edge [expr {$margin + $clearance}]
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
# The block's pins line every edge, so the core's edges keep the pin strip clear too.
proc clear_of_keepouts {x0 y0 x1 y1} {
    global core edge keepouts
    if {$x0 < [$core xMin] + $edge || $x1 > [$core xMax] - $edge
            || $y0 < [$core yMin] + $edge || $y1 > [$core yMax] - $edge} {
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

# Find the AXI register block
# The register fixes of releases 1.1 and 1.3.1 both landed in the AXI block, so its cells need spare flops and
# gates within reach.
set target [expr {$::env(SPARE_REACH_TARGET) * $dbu}]
set near_prefix $::env(SPARE_NEAR_BLOCK)
set near_reach [expr {round($::env(SPARE_NEAR_DISTANCE) * $dbu)}]
set block_cells {}
foreach inst [$block getInsts] {
    if {[string match "${near_prefix}*" [$inst getName]]} {
        set box [$inst getBBox]
        lappend block_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {![llength $block_cells]} {
    error "spares: no placed cell is named $near_prefix*"
}

proc near_count {placed block_cells reach} {
    set flops 0
    set gates 0
    foreach cell $placed {
        lassign $cell role master x y
        if {$role in {icg tielo tiehi}} {
            continue
        }
        set cx [expr {$x + [$master getWidth] / 2}]
        set cy [expr {$y + [$master getHeight] / 2}]
        foreach point $block_cells {
            if {abs($cx - [lindex $point 0]) + abs($cy - [lindex $point 1]) <= $reach} {
                if {$role eq "flop"} {
                    incr flops
                } else {
                    incr gates
                }
                break
            }
        }
    }
    return [list $flops $gates]
}

proc near_totals {placed_clusters block_cells reach} {
    set totals {0 0}
    foreach placed $placed_clusters {
        lassign [near_count $placed $block_cells $reach] flops gates
        set totals [list [expr {[lindex $totals 0] + $flops}] [expr {[lindex $totals 1] + $gates}]]
    }
    return $totals
}

# Choose the cluster centres
# A greedy cover puts clusters where the logic cells are, in place of a regular pattern over the macros and the
# edges: first as many clusters beside the AXI block as its spare flops and gates need, then each next centre
# where it brings the most logic cells within reach. The reach counts to a cluster's farthest cell, which has
# stood within 3.4 um of the cluster's mean and 1.4 um for half the clusters, so the cover radius is the reach
# target less 2 um, and the cells that it leaves out get clusters of their own below. A centre needs 2 um of
# clear rows on either side, which lets clusters into the channels between the memories.
set gates_per_cluster [llength [lmap {role master} $cluster_cells {expr {$role in {flop tielo tiehi} ? [continue] : $role}}]]
set near_clusters [expr {max($::env(SPARE_NEAR_FLOPS), ($::env(SPARE_NEAR_GATES) + $gates_per_cluster - 1) / $gates_per_cluster)}]
set cover_in $::env(RESULTS_DIR)/spare_cover.json
set cover_out $::env(RESULTS_DIR)/spare_centres.txt
set handle [open $cover_in w]
puts $handle [format {{"core": [%d, %d, %d, %d], "edge": %d, "keepouts": [%s], "cluster_half_width": %d,
    "cluster_half_height": %d, "grid": %d, "bin": %d, "cover_radius": %d, "near_radius": %d, "near_clusters": %d,
    "cluster_spacing": %d, "logic": [%s], "block": [%s]}} \
    [$core xMin] [$core yMin] [$core xMax] [$core yMax] $edge [join [lmap box $keepouts {format {[%s]} [join $box ,]}] ,] \
    [expr {2 * $dbu}] $row_height [expr {2 * $dbu}] $dbu [expr {$target - 2 * $dbu}] \
    [expr {$near_reach - $cluster_reach}] $near_clusters [expr {2 * $cluster_reach}] \
    [join [lmap cell $logic {format {[%d,%d]} {*}$cell}] ,] [join [lmap cell $block_cells {format {[%d,%d]} {*}$cell}] ,]]
close $handle
puts [exec python3 [file join [file dirname [info script]] .. scripts spare_cover.py] $cover_in $cover_out]
set handle [open $cover_out]
set centres [lmap line [split [string trim [read $handle]] \n] {lmap value $line {expr {int($value)}}}]
close $handle

# Place the clusters
# Every cluster numbered a multiple of the gate interval holds a clock gate.
set placed_clusters {}
foreach point $centres {
    set contents $cluster_cells
    if {[llength $placed_clusters] % $gate_every == 0} {
        lappend contents {*}$gate_cell
    }
    set placed [place_cluster_near {*}$point $contents $cluster_reach $cluster_reach]
    if {$placed eq ""} {
        error [format "spares: no room for a cluster at %.1f %.1f" {*}[lmap v $point {expr {$v / double($dbu)}}]]
    }
    lappend placed_clusters $placed
}
set all_extremes [lmap placed $placed_clusters {extremes $placed}]
puts "spares: [llength $placed_clusters] clusters at the cover's centres, the first $near_clusters beside the $near_prefix block"

# Add clusters beside the AXI register block
# Where the clusters placed beside the block left it short of spare flops or gates, more go there.
set near_flops $::env(SPARE_NEAR_FLOPS)
set near_gates $::env(SPARE_NEAR_GATES)
set first_near [llength $placed_clusters]
lassign [near_totals $placed_clusters $block_cells $near_reach] flops gates
puts "spares: $flops flops and $gates gates within $::env(SPARE_NEAR_DISTANCE) um of the $near_prefix block"
# Spread the new clusters over the reach of the block
# Each goes to the point within reach of the block that lies farthest from every cluster, on a 2 um grid, so
# that the new clusters also serve the reach target and make pattern clusters around them needless.
set step_grid [expr {2 * $dbu}]
set inside [expr {$near_reach - $cluster_reach - $step_grid}]
set xs [lmap point $block_cells {lindex $point 0}]
set ys [lmap point $block_cells {lindex $point 1}]
set candidates {}
for {set x [expr {[tcl::mathfunc::min {*}$xs] - $inside}]} {$x <= [tcl::mathfunc::max {*}$xs] + $inside} {incr x $step_grid} {
    for {set y [expr {[tcl::mathfunc::min {*}$ys] - $inside}]} {$y <= [tcl::mathfunc::max {*}$ys] + $inside} {incr y $step_grid} {
        if {![clear_of_keepouts [expr {$x - $cluster_reach}] [expr {$y - $row_height}] [expr {$x + $cluster_reach}] \
                [expr {$y + $row_height}]]} {
            continue
        }
        foreach point $block_cells {
            if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $inside} {
                lappend candidates [list $x $y]
                break
            }
        }
    }
}
while {$flops < $near_flops || $gates < $near_gates} {
    if {[llength $placed_clusters] - $first_near >= 20} {
        error "spares: 20 clusters beside the $near_prefix block still leave $flops flops and $gates gates"
    }
    set placed ""
    foreach candidate [lsort -real -decreasing -index 2 [lmap point $candidates {
            list {*}$point [reach_from {*}$point $all_extremes]}]] {
        set contents $cluster_cells
        if {[llength $placed_clusters] % $gate_every == 0} {
            lappend contents {*}$gate_cell
        }
        set saved $taken
        set placed [place_cluster [lindex $candidate 0] [lindex $candidate 1] $contents $cluster_reach]
        if {$placed ne ""} {
            lassign [near_count $placed $block_cells $near_reach] new_flops new_gates
            if {$new_flops > 0 || $flops >= $near_flops} {
                break
            }
        }
        set taken $saved
        set placed ""
    }
    if {$placed eq ""} {
        error "spares: no room for a cluster beside the $near_prefix block"
    }
    lappend placed_clusters $placed
    lappend all_extremes [extremes $placed]
    incr flops $new_flops
    incr gates $new_gates
}
set near_added [expr {[llength $placed_clusters] - $first_near}]
puts "spares: $near_added clusters added beside the $near_prefix block,\
    $flops flops and $gates gates within reach"

# Fill the gaps
# A placed logic cell out of reach of every cluster gets a cluster of its own nearby, until none is left.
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

# Drop the clusters that the others make needless
# A cluster of the pattern or of the gaps goes where every logic cell keeps a whole cluster within the reach
# target and the AXI block keeps its spares, so that the spares' share of the cells stays low. The last
# placed go first, since they were placed for the fewest cells.
set order {}
for {set index [expr {[llength $placed_clusters] - 1}]} {$index >= $first_near + $near_added} {incr index -1} {
    lappend order $index
}
for {set index [expr {$first_near - 1}]} {$index >= 0} {incr index -1} {
    lappend order $index
}
set dropped 0
foreach index $order {
    set placed [lindex $placed_clusters $index]
    if {$placed eq ""} {
        continue
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap cell $placed {lindex $cell 2}]] / [llength $placed]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap cell $placed {lindex $cell 3}]] / [llength $placed]}]
    set others [lreplace $placed_clusters $index $index {}]
    set others_extremes [lmap other $others {expr {$other eq "" ? [continue] : [extremes $other]}}]
    set kept 1
    foreach cell $logic {
        if {abs([lindex $cell 0] - $cx) + abs([lindex $cell 1] - $cy) > 2 * $target} {
            continue
        }
        if {[reach_from {*}$cell $others_extremes] > $target} {
            set kept 0
            break
        }
    }
    if {!$kept} {
        continue
    }
    lassign [near_totals [lmap other $others {expr {$other eq "" ? [continue] : $other}}] $block_cells $near_reach] \
        left_flops left_gates
    if {$left_flops < $near_flops || $left_gates < $near_gates} {
        continue
    }
    lset placed_clusters $index {}
    set all_extremes $others_extremes
    incr dropped
}
set placed_clusters [lmap placed $placed_clusters {expr {$placed eq "" ? [continue] : $placed}}]
puts "spares: $dropped clusters dropped that the others make needless"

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
