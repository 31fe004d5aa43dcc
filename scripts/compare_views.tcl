# Netlist figures behind the Liberty views

# Load one corner and the database
# The libraries, the SDC and the parasitics are those that the corner's view was written from.
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation
puts "compare_views: $corner loaded with [file tail $::env(VIEW_SDC)] and [file tail $::env(VIEW_SPEF)]"

# Take off the port budgets, the uncertainty and the outside load
# A view's arcs count from the edge at its clock port, with none of these. The derates stay for now.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}
foreach clock [all_clocks] {
    unset_input_delay -clock $clock $data_inputs
}
unset_clock_uncertainty [all_clocks]
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch ne $capture} {
            unset_clock_uncertainty -from $launch -to $capture
        }
    }
}
set_load 0 [all_outputs]

# Find setup and hold at an input, as the worst margin over the registers it reaches
# The port is launched at 0 against the capturing clock itself, so setup is the period less the slack and hold
# is the slack negated. Paths that end on another clock are timed when that clock is the one launching. The
# reset pins' path delay bound equals their clock's period, so there the figure is the data delay plus setup.
proc input_figures {port} {
    set figures {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set_input_delay 0 -clock $clock $port
        foreach {check delay} {setup max hold min} {
            foreach edge {rise fall} {
                set worst ""
                foreach path [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 100 \
                        -endpoint_path_count 1] {
                    if {[get_name [get_property $path endpoint_clock]] ne $name} {
                        continue
                    }
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                        set endpoint [get_full_name [get_property $path endpoint]]
                    }
                }
                if {$worst eq ""} {
                    continue
                }
                set margin [expr {$check eq "setup" ? [get_property $clock period] - $worst : -$worst}]
                lappend figures [list $name "$check $edge" $margin $endpoint]
            }
        }
        unset_input_delay -clock $clock $port
    }
    return $figures
}

# Find clock to output, late and early, from the edge at the clock port
proc output_figures {port} {
    set figures {}
    foreach clock [all_clocks] {
        foreach {side delay} {late max early min} {
            foreach edge {rise fall} {
                set path [lindex [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay \
                    -group_path_count 1 -endpoint_path_count 1] 0]
                if {$path eq ""} {
                    continue
                }
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                lappend figures [list [get_name $clock] "$side $edge" $arrival \
                    [get_full_name [get_property $path startpoint]]]
            }
        }
    }
    return $figures
}

# Find the latest and earliest clock arrival over the registers of a clock port
proc tree_figures {port} {
    set figures {}
    foreach clock [all_clocks] {
        if {[get_full_name $port] ni [lmap source [get_property $clock sources] {get_full_name $source}]} {
            continue
        }
        set pins [all_registers -clock $clock -clock_pins]
        foreach edge {rise fall} {
            set edge_time [sta::time_sta_ui [$clock time $edge]]
            set late ""
            set early ""
            foreach pin $pins {
                set arrival [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
                if {$late eq "" || $arrival > $late} {
                    set late $arrival
                    set late_pin [get_full_name $pin]
                }
                set arrival [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
                if {$early eq "" || $arrival < $early} {
                    set early $arrival
                    set early_pin [get_full_name $pin]
                }
            }
            if {$late ne ""} {
                lappend figures [list [get_name $clock] "tree late $edge" $late $late_pin]
                lappend figures [list [get_name $clock] "tree early $edge" $early $early_pin]
            }
        }
    }
    return $figures
}

# Time every pin with the SDC's derates, then without them
set pins $::env(COMPARE_PINS)
set figures {}
foreach derating {derated underated} {
    if {$derating eq "underated"} {
        unset_timing_derate
    }
    foreach name $pins {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} {
            puts "compare_views: $corner has no port $name"
            continue
        }
        if {$name in $clock_ports} {
            set found [tree_figures $port]
        } elseif {[get_property $port direction] eq "input"} {
            set found [input_figures $port]
        } else {
            set found [output_figures $port]
        }
        foreach figure $found {
            lassign $figure clock arc value endpoint
            dict set figures [list $name $clock $arc] $derating $value
            if {$derating eq "derated"} {
                dict set figures [list $name $clock $arc] endpoint $endpoint
            }
        }
        puts [format "compare_views: %s %s %s has %d figures" $corner $derating $name [llength $found]]
    }
}

# Write the figures
set handle [open $::env(COMPARE_OUT) w]
puts $handle [join {pin clock arc derated_ps underated_ps endpoint} "\t"]
dict for {key values} $figures {
    lassign $key name clock arc
    set row [list $name $clock $arc]
    foreach derating {derated underated} {
        lappend row [expr {[dict exists $values $derating] ? [format %.2f [dict get $values $derating]] : "none"}]
    }
    lappend row [expr {[dict exists $values endpoint] ? [dict get $values endpoint] : "none"}]
    puts $handle [join $row "\t"]
}
close $handle
puts "compare_views: [dict size $figures] figures of $corner written to $::env(COMPARE_OUT)"
