# Hand-off views of ldpc_decoder

# Load one corner and the database
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
# The kit has a second, later SIMPLE library at FF. Read only the earliest of each group, which the flow and
# sign-off read, since a second library of the same cells would give its delays to the view.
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

# Read the corner's parasitics
# The view is timed on the file that sign-off extracted and that goes out with it.
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# Write the timing view of the corner
write_timing_model -library_name ldpc_decoder_$corner $views/ldpc_decoder_$corner.lib

# Write the views that do not depend on the corner, once
if {$corner eq "SS"} {
    # Leave taps, fillers and decaps out of the plain netlist, which serves timing and simulation. The netlist
    # for LVS keeps every cell of the layout.
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type eq "CORE_WELLTAP" || [string match "*SPACER*" $type] || [string match "ENDCAP*" $type]
                || [string match "DECAP*" [$master getName]]} {
            dict set physical [$master getName] 1
        }
    }
    write_verilog -remove_cells [dict keys $physical] $views/ldpc_decoder.v
    write_verilog -include_pwr_gnd $views/ldpc_decoder_pg.v
    write_abstract_lef $::env(VIEW_RAW_LEF)
}
