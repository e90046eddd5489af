source flow/setup.tcl
read_db $::env(PLACED)
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25

# A trial route of the placed design, clock nets unbuffered, to show that
# every pin of the ports and macros can be reached. Nothing is kept.
global_route -allow_congestion
detailed_route -output_drc $::env(RESULTS)/violations.rpt
set violations [detailed_route_num_drvs]
puts "route check: $violations violations after detailed routing"
report_wire_length -detailed_route -summary > $::env(RESULTS)/wire_length.txt
if {$violations > 0} {
  error "detailed routing leaves $violations violations"
}
