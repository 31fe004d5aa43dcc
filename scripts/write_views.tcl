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

# Extract the routed wires
# The first session writes the parasitics, with their couplings, and every session times on that file.
source $platform/setRC.tcl
if {$corner eq "SS"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/ldpc_decoder.spef
}
read_spef $views/ldpc_decoder.spef

# Write the timing view of the corner
write_timing_model -library_name ldpc_decoder_$corner $views/ldpc_decoder_$corner.lib

# Write the views that do not depend on the corner, once
if {$corner eq "SS"} {
    write_verilog $views/ldpc_decoder.v
    write_abstract_lef $views/ldpc_decoder.lef
}
