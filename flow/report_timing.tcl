# Slow-corner timing of a saved stage

# Load the slow corner and the database
set platform $::env(PLATFORM_DIR)
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(FLOW_DB)

# Read the constraints
# Before the tree the flow's own SDC serves. Behind it the functional mode is timed as sign-off times it, with
# the port budgets counted from the tree's mean arrival.
if {[info exists ::env(FLOW_SDC)]} {
    read_sdc $::env(FLOW_SDC)
} else {
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
}

# Estimate or read the parasitics
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $platform/setRC.tcl
}
set parasitics [expr {[info exists ::env(FLOW_PARASITICS)] ? $::env(FLOW_PARASITICS) : "placement"}]
if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
} else {
    read_spef $parasitics
}

# Report the size
report_design_area
puts "instances [llength [get_cells *]]"

# Report the worst paths
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
