# Static drop estimate

set platform $::env(PLATFORM_DIR)
set out $::env(IR_OUT)
set volts [expr {[info exists ::env(IR_VOLTS)] ? $::env(IR_VOLTS) : 0.7}]
set macro_mode [expr {[info exists ::env(IR_MACRO_POWER)] ? $::env(IR_MACRO_POWER) : "assumed"}]
set limit_pct [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 3.0}]
file mkdir $out

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set the kit's resistances
# The database holds none, so the sheet and cut values come from the platform's wire values: a layer's value per
# micron at its minimum width, and a cut's value, both in kilohms.
set rc [open $platform/setRC.tcl]
while {[gets $rc line] >= 0} {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name value]} {
        set layer [$tech findLayer $name]
        $layer setResistance [expr {$value * 1000.0 * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name value]} {
        [$tech findLayer $name] setResistance [expr {$value * 1000.0}]
    }
}
close $rc
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
    puts [format "ir_estimate: %-3s %7.3f ohm" $name [[$tech findLayer $name] getResistance]]
}

# Scale chosen layers for a sensitivity run
# IR_SCALE holds pairs of a layer and a factor, such as "M7 0.001" for an almost ideal M7.
if {[info exists ::env(IR_SCALE)]} {
    foreach {name factor} $::env(IR_SCALE) {
        set layer [$tech findLayer $name]
        $layer setResistance [expr {[$layer getResistance] * $factor}]
        puts "ir_estimate: $name resistance scaled by $factor"
    }
}

# Read the instance powers
# Each instance takes its power from the table of a power run. One that the table lacks, such as a buffer of a
# newer layout, takes the mean of its master there.
set power [dict create]
set master_sum [dict create]
set master_count [dict create]
set table [open $::env(IR_POWER)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name master - - - total
    dict set power $name $total
    dict incr master_count $master
    if {[dict exists $master_sum $master]} {
        dict set master_sum $master [expr {[dict get $master_sum $master] + $total}]
    } else {
        dict set master_sum $master $total
    }
}
close $table

# Replace the memories' power
# The assumed figure stands in for the Liberty placeholder, or is added to it as sign-off does when IR_MACRO_POWER
# is "added". The specification gives it at 1.1 GHz, and IR_MACRO_SCALE scales it to another clock.
set assumed_mw {fakeram7_64x256 2.5 fakeregfile_128x64 1.5 fakeram_256x64 1.2}
set macro_scale [expr {[info exists ::env(IR_MACRO_SCALE)] && $::env(IR_MACRO_SCALE) ne "" ? $::env(IR_MACRO_SCALE) : 1.0}]
dict for {master milliwatts} $assumed_mw {
    dict set assumed_mw $master [expr {$milliwatts * $macro_scale}]
}
puts [format "ir_estimate: memory powers %s mW (scaled by %.4f)" \
    [join [lmap {master milliwatts} $assumed_mw {format "%s %.2f" $master $milliwatts}] ", "] $macro_scale]
set total_w 0.0
set macro_w 0.0
set matched 0
set filled 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $power $name]} {
        set watts [dict get $power $name]
        incr matched
    } elseif {[dict exists $master_sum $master]} {
        set watts [expr {[dict get $master_sum $master] / [dict get $master_count $master]}]
        incr filled
    } else {
        set watts 0.0
    }
    if {[dict exists $assumed_mw $master]} {
        set assumed [expr {[dict get $assumed_mw $master] * 1e-3}]
        set watts [expr {$macro_mode eq "added" ? $watts + $assumed : $assumed}]
        set macro_w [expr {$macro_w + $watts}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total_w [expr {$total_w + $watts}]
}
puts [format "ir_estimate: %d instances from the table, %d by master mean, %.2f mW in all, %.2f mW of memories (%s)" \
    $matched $filled [expr {$total_w * 1e3}] [expr {$macro_w * 1e3}] $macro_mode]

# Read the feed points
# They are the generated source table of sign-off, each point an M7 square of a strap's width.
set sources [dict create]
set feed [open $::env(IR_SOURCES)]
while {[gets $feed line] >= 0} {
    if {[regexp {^(\w+) = \[(.*)\]$} $line -> net points]} {
        dict set sources $net [regexp -all -inline {[-0-9.]+, [-0-9.]+} $points]
    }
}
close $feed

# Solve each supply
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set summary [open $out/summary.txt w]
set failed {}
foreach net {VDD VSS} {
    set supply [expr {$net eq "VDD" ? $volts : 0.0}]
    set vsrc [open $out/$net.vsrc w]
    foreach point [dict get $sources $net] {
        lassign [split $point ","] x y
        puts $vsrc [format "%.3f, %.3f, 0.544, %s" $x [string trim $y] $supply]
    }
    close $vsrc
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
        -enable_em -em_outfile $out/$net.current.csv

    # Find the worst pin
    set csv [open $out/$net.voltage.csv]
    gets $csv
    set worst 0.0
    set where ""
    while {[gets $csv line] >= 0} {
        lassign [split $line ","] inst_name - - x y voltage
        set drop [expr {abs($voltage - $supply)}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst_name ($x, $y)"
        }
    }
    close $csv
    set text [format "ir_estimate: %s drop %.1f mV, %.2f%% of %.2f V, at %s, fed at %d points" $net \
        [expr {$worst * 1e3}] [expr {100.0 * $worst / $volts}] $volts $where [llength [dict get $sources $net]]]
    puts $text
    puts $summary $text
    if {100.0 * $worst / $volts > $limit_pct} {
        lappend failed $net
    }
}
close $summary

# Judge the drop
if {[llength $failed] > 0} {
    puts "ir_estimate: FAIL the drop of [join $failed { and }] exceeds $limit_pct% of the supply"
    exit 1
}
puts "ir_estimate: PASS the drop of each supply is at most $limit_pct% of the supply"
