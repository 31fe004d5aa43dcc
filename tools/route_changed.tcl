# Route the changed nets of a metal-only ECO

# Read the scratch layout
# Every unchanged net is a special net there, so the routers keep its wires as they are and route the rest.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(ROUTE_DEF)

# Route on M2 to M5
# Antennas are cured with metal bridges alone, so that no cell is added to a metal-only change.
set drc_report [file rootname $::env(ROUTE_OUT)]_drc.rpt
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
    -via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4 \
    -output_drc $drc_report -no_timing -bridge_antennas -verbose 1

# Check rules and connections
set violations [detailed_route_num_drvs]
puts "route_changed: $violations violations after detailed route"
if {$violations != 0} {
    puts "route_changed: FAIL, see $drc_report"
    exit 1
}
set faults [check_wiring -verbose]
puts "route_changed: $faults wiring faults"
if {$faults != 0} {
    puts "route_changed: FAIL, the wiring has opens or dead ends"
    exit 1
}

write_def $::env(ROUTE_OUT)
