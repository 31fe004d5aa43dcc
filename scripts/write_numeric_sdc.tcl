# Numeric SDC of one mode and corner

# Load the corner and the database
set platform $::env(PLATFORM_DIR)
set corner $::env(SDC_CORNER)
set source_sdc $::env(SDC_SOURCE)
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(FLOW_DB)

# Time the mode as sign-off does
# Its constraints go in whole, drivers and derates included, since both move the clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SDC_SPEF)
report_parasitic_annotation

# Measure each clock's mean arrival at its registers
# Every register counts at its active edge, early and late. Memories and clock gates are no leaves of the tree
# and are left out.
set block [ord::get_db_block]
set arrivals {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set early_sum 0.0
    set late_sum 0.0
    set count 0
    foreach {edge option} {rise -rise_clock fall -fall_clock} {
        set edge_time [sta::time_sta_ui [$clock time $edge]]
        foreach pin [all_registers $option $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
                continue
            }
            if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
                continue
            }
            set early [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
            set late [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
            if {$early < 0 || $late > [get_property $clock period]} {
                error "write_numeric_sdc: [get_full_name $pin] sees $name at $early to $late ps past its $edge edge"
            }
            set early_sum [expr {$early_sum + $early}]
            set late_sum [expr {$late_sum + $late}]
            incr count
        }
    }
    if {!$count} {
        error "write_numeric_sdc: $name reaches no register"
    }
    dict set arrivals $name min [expr {$early_sum / $count}]
    dict set arrivals $name max [expr {$late_sum / $count}]
    puts [format "write_numeric_sdc: %s reaches %d registers at %.2f ps early, %.2f ps late, %.2f ps midway at %s" \
        $name $count [dict get $arrivals $name min] [dict get $arrivals $name max] \
        [expr {([dict get $arrivals $name min] + [dict get $arrivals $name max]) / 2}] $corner]
}

# Rewrite the constraints with numbers
# An input launched at the mean arrival reaches the pin that much later, and an output captured there may
# arrive that much later too, so input delays gain the arrival and output delays lose it. Sign-off counts a
# -max delay from its reference register's late arrival and a -min delay from the early one, so the late and
# the early mean stand in for them.
set handle [open $source_sdc]
set lines [split [read $handle] "\n"]
close $handle
set stage [file rootname [file tail $::env(FLOW_DB)]]
set mode [file rootname [file tail $source_sdc]]
set text [list "# Written by scripts/write_numeric_sdc.tcl from $source_sdc and the $stage database at $corner" ""]
set budget_clocks {}
set rewritten 0

# Join each command's lines
# A command whose braces stay open goes on over the next lines, such as the test of the period's setting.
set commands {}
set pending ""
foreach line $lines {
    set pending [expr {$pending eq "" ? $line : "$pending\n$line"}]
    if {[info complete $pending]} {
        lappend commands $pending
        set pending ""
    }
}
if {$pending ne ""} {
    error "write_numeric_sdc: $source_sdc ends inside a command"
}

# Give the SDC's own variables their values
# A variable set from the environment, such as the period, is worked out here and written as a number, and
# every later use of a variable that holds a number is written as that number.
set values [interp create]
foreach {name value} [array get ::env] {
    $values eval [list set ::env($name) $value]
}
set lines {}
foreach command $commands {
    if {[regexp {^\s*(if|set)\s} $command] && [string match "*::env(*" $command]} {
        set before [$values eval {info vars}]
        $values eval $command
        foreach name [$values eval {info vars}] {
            if {$name ni $before && $name ne "env"} {
                lappend lines [format "set %s %s" $name [$values eval [list set $name]]]
            }
        }
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+(\[expr\s+\{[^\[\]]*\}\])\s*$} $command -> name value]} {
        $values eval [list set $name [$values eval [list subst $value]]]
    }
    foreach {whole name} [regexp -all -inline {\$(\w+)\M} $command] {
        if {[$values eval [list info exists $name]] && [string is double [$values eval [list set $name]]]} {
            set command [string map [list $whole [$values eval [list set $name]]] $command]
        }
    }
    while {[regexp {\[expr\s+\{([-+*/. 0-9]*)\}\]} $command whole formula]} {
        set command [string map [list $whole [expr $formula]] $command]
    }
    if {$command eq ""} {
        lappend lines ""
    } else {
        lappend lines {*}[split $command "\n"]
    }
}
interp delete $values

foreach line $lines {
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
        lappend text "# Mean early and late arrivals at $corner, on sign-off's parasitics"
        dict for {name sides} $arrivals {
            lappend text [format "#   %-12s %7.2f ps %7.2f ps" $name [dict get $sides min] [dict get $sides max]]
        }
        lappend text "# Each -min delay counts from the early arrival and each -max delay from the late one. The"
        lappend text "# arrival is added to input delays and taken off output delays."
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        if {![dict exists $arrivals $clock]} {
            error "write_numeric_sdc: $source_sdc counts from $clock, which has no arrival"
        }
        dict set budget_clocks $variable $clock
        continue
    }
    set pattern {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$}
    if {[regexp $pattern $line -> indent command variable side budget rest] && [dict exists $budget_clocks $variable]} {
        set clock [dict get $budget_clocks $variable]
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set value [expr {$budget + $sign * [dict get $arrivals $clock $side]}]
        set line [format "%s%s -clock %s -%s %.2f %s" $indent $command $clock $side $value $rest]
        incr rewritten
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|signoff/sdc\.tcl|-reference_pin} $line]} {
        error "write_numeric_sdc: no numeric form for: $line"
    }
    dict for {variable clock} $budget_clocks {
        if {[regexp "\\\$$variable\\M" $line]} {
            error "write_numeric_sdc: no numeric form for: $line"
        }
    }
    lappend text $line
}
if {!$rewritten} {
    error "write_numeric_sdc: $source_sdc has no budget against the mean arrival"
}

# Propagate the built trees
while {[lindex $text end] eq ""} {
    set text [lrange $text 0 end-1]
}
lappend text "" "# Clock trees" "set_propagated_clock \[all_clocks\]"
set handle [open $::env(SDC_OUT) w]
puts $handle [join $text "\n"]
close $handle
puts "write_numeric_sdc: $rewritten port delays of $mode written as numbers to $::env(SDC_OUT)"
