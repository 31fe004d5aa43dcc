# Hold buffer census

# Load the fast corner and the database
# The kit has a second, later SIMPLE library at FF, so only the earliest of each group is read, as in sign-off.
set platform $::env(PLATFORM_DIR)
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_FF_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Read the constraints on estimated wires
# The port budgets count from the tree's mean arrival, which is taken when the constraints are read, so the
# wires are estimated first, as in the clock tree stage.
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $platform/setRC.tcl
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Memory pin groups
# The names are those of the memories' Liberty and LEF views. A memory pin outside this table stops the census.
set pin_groups {
    wd_in data  wdata_in data
    wmask_in mask
    addr_in address  raddr_in address  waddr_in address
    we_in enable  ce_in enable  wen_in enable  ren_in enable
}

# Find the database instance and pin name of a timing pin
proc pin_parts {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return [list "" $name]
    }
    set inst [get_full_name [get_property $pin instance]]
    return [list $inst [get_property $pin lib_pin_name]]
}

# Find the net on an instance's clock pin
proc clock_net {inst_name} {
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [[$iterm getNet] getName]
}

# Tell a lockup latch
proc is_lockup {inst_name} {
    expr {$inst_name ne "" && [string match "DLL*" [[[[ord::get_db_block] findInst $inst_name] getMaster] getName]]}
}

# Class a hold path by its two ends
# The result is a class and its group: memory (macro and pin group), scan (one leaf, two leaves, lockup),
# port (input or output) or register.
proc path_class {start end} {
    global pin_groups
    set block [ord::get_db_block]
    lassign [pin_parts $start] start_inst start_pin
    lassign [pin_parts $end] end_inst end_pin
    if {$end_inst ne "" && [[[$block findInst $end_inst] getMaster] isBlock]} {
        regsub {\[\d+\]$} $end_pin {} base
        if {![dict exists $pin_groups $base]} {
            error "hold_census: no pin group for $end_inst/$end_pin"
        }
        regsub {\.u_macro$} $end_inst {} macro
        return [list memory "$macro [dict get $pin_groups $base]"]
    }
    if {$start_inst eq ""} {
        return [list port input]
    }
    if {$end_inst eq ""} {
        return [list port output]
    }
    if {$end_pin eq "SI" || [is_lockup $end_inst]} {
        if {[is_lockup $start_inst] || [is_lockup $end_inst]} {
            return [list scan lockup]
        }
        if {[clock_net $start_inst] eq [clock_net $end_inst]} {
            return [list scan "one leaf"]
        }
        return [list scan "two leaves"]
    }
    if {[[[$block findInst $start_inst] getMaster] isBlock]} {
        return [list register "from a memory"]
    }
    return [list register register]
}

# Pick the worst of the paths of several groups
proc worst_path {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Class every hold buffer
# Repair names its hold buffers hold<number>, in the flow and in the ECO. Each counts under the worst fast-corner
# hold path through its output.
set out $::env(HOLD_OUT)
file mkdir $out
set table [open $out/buffers.tsv w]
puts $table "buffer\tcell\tclass\tgroup\tstartpoint\tendpoint\tslack_ps"
set buffers 0
set counts {}
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} {
        continue
    }
    set path [worst_path [find_timing_paths -path_delay min -through [get_pins [$inst getName]/Y]]]
    if {$path eq ""} {
        error "hold_census: no timed path through [$inst getName]"
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lassign [path_class $start $end] class group
    puts $table [join [list [$inst getName] [[$inst getMaster] getName] $class $group [get_full_name $start] \
        [get_full_name $end] [format %.1f [get_property $path slack]]] "\t"]
    dict incr counts "$class\t$group"
    incr buffers
}
close $table

# Count the logic cells
# Fillers, decaps, taps and the memories are left out.
set cells 0
set cell_area 0.0
set buffer_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set buffer_area [expr {$buffer_area + $area}]
    }
}
puts [format "hold_census: %d logic cells, %.1f um2; %d hold buffers (%.1f%% of the cells), %.1f um2" \
    $cells $cell_area $buffers [expr {100.0 * $buffers / $cells}] $buffer_area]
puts "hold_census: $buffers hold buffers in $::env(HOLD_DB)"
foreach key [lsort [dict keys $counts]] {
    puts [format "hold_census: %-8s %-48s %6d" {*}[split $key "\t"] [dict get $counts $key]]
}

# Class the endpoints before repair
# The clock tree stage lists each hold endpoint with its fast-corner slack before repair and the start of its
# worst path.
if {[info exists ::env(HOLD_BEFORE)] && $::env(HOLD_BEFORE) ne ""} {
    set source [open $::env(HOLD_BEFORE)]
    set header [split [gets $source] "\t"]
    if {$header ne {endpoint startpoint slack_ps}} {
        error "hold_census: $::env(HOLD_BEFORE) has the columns $header"
    }
    set table [open $out/before.tsv w]
    puts $table "endpoint\tstartpoint\tclass\tgroup\tslack_ps"
    set endpoints 0
    while {[gets $source line] >= 0} {
        lassign [split $line "\t"] end_name start_name slack
        set end [get_pins -quiet $end_name]
        if {$end eq ""} {
            set end [get_ports $end_name]
        }
        set start [get_pins -quiet $start_name]
        if {$start eq ""} {
            set start [get_ports $start_name]
        }
        lassign [path_class $start $end] class group
        puts $table [join [list $end_name $start_name $class $group $slack] "\t"]
        incr endpoints
    }
    close $source
    close $table
    puts "hold_census: $endpoints endpoints before repair from $::env(HOLD_BEFORE)"
}
