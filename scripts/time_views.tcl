# Timing of the final database with a numeric hand-off SDC

# Load one corner, the database and the hand-off parasitics
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
    read_liberty $::env(MACRO_VIEWS)/$macro.lib
}
read_db $::env(FLOW_DB)
read_spef $::env(VIEW_SPEF)

# Read the SDC as a chip team would, without the sign-off command's SDC procedures
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(VIEW_SPEF)

# Report the worst slack and the paths behind it
puts [format "time_views: %s %s setup %.3f ps hold %.3f ps" $corner [file tail $::env(VIEW_SDC)] \
    [worst_slack -max] [worst_slack -min]]
foreach {launch capture} {clk s_axi_aclk s_axi_aclk clk} {
    foreach {delay check} {max setup min hold} {
        set path [lindex [find_timing_paths -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture]] 0]
        puts [format "time_views: %s %s from %s to %s %.3f ps" $corner $check $launch $capture [get_property $path slack]]
    }
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
