# Load on the clock pin of the final layout, at SS
#
# LOAD_DB          the layout's database
# LOAD_SPEF        sign-off's SS parasitics of the same layout
# LOAD_PORT        the clock port (clk)
# LOAD_MAX_FF      most capacitance that the port may see: pins and wire
# LOAD_MAX_PINS    most instance pins on the port's net
# LOAD_FAULT       optional: the name of a memory clock buffer whose input is moved onto the port's net first,
#                  as release 1.4's tree stage did with three of them; the check must then fail
# PLATFORM_DIR     the seven-layer platform copy
#
# The chip's clock driver sees the port's net: the input pins that it reaches and its wire. The hand-off views
# give that load as the pin's capacitance. The last line is "clock_pin_load: PASS ..." or "clock_pin_load: FAIL
# ...", and the script exits 1 on a failure.

set platform $::env(PLATFORM_DIR)
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(LOAD_DB)
set block [ord::get_db_block]
set port_name $::env(LOAD_PORT)
set port [$block findBTerm $port_name]
if {$port eq "NULL"} {
    puts "clock_pin_load: FAIL no port $port_name"
    exit 1
}
set net [$port getNet]

# Plant the fault: a memory clock buffer fed from the port's net
if {[info exists ::env(LOAD_FAULT)] && $::env(LOAD_FAULT) ne ""} {
    set buffer [$block findInst $::env(LOAD_FAULT)]
    if {$buffer eq "NULL"} {
        puts "clock_pin_load: FAIL the fault's buffer $::env(LOAD_FAULT) is not in the layout"
        exit 1
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    puts "clock_pin_load: fault planted, [$buffer getName] now fed from [$net getName]"
}

read_spef $::env(LOAD_SPEF)

# Sum the loads' pin capacitance and the wire's
set pins 0
set pin_cap 0.0
set loads {}
foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set lib_pin [lindex [get_lib_pins */$master/[[$iterm getMTerm] getName]] 0]
    set cap [get_property $lib_pin capacitance]
    set pin_cap [expr {$pin_cap + $cap}]
    lappend loads [format "%s/%s (%s, %.2f fF)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[[$iterm getInst] getMaster] getName] $cap]
    incr pins
}
set total [sta::with_output_to_variable report {report_net -digits 3 [get_nets [$net getName]]}]
if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
    puts $report
    puts "clock_pin_load: FAIL the net report gives no total capacitance"
    exit 1
}
set total_cap [expr {$high eq "" ? $low : $high}]
puts "clock_pin_load: net [$net getName], $pins input pins ([format %.2f $pin_cap] fF), total [format %.2f $total_cap] fF at SS"
foreach load $loads {
    puts "clock_pin_load:   $load"
}
set failures {}
if {$total_cap > $::env(LOAD_MAX_FF)} {
    lappend failures "total [format %.2f $total_cap] fF over $::env(LOAD_MAX_FF) fF"
}
if {$pins > $::env(LOAD_MAX_PINS)} {
    lappend failures "$pins input pins over $::env(LOAD_MAX_PINS)"
}
if {[llength $failures]} {
    puts "clock_pin_load: FAIL [join $failures {; }]"
    exit 1
}
puts "clock_pin_load: PASS [format %.2f $total_cap] fF and $pins input pin(s) on $port_name"
