source [file dirname [info script]]/backend_setup.tcl

# the shift mode's hold on the routed wires, which the functional SDC leaves out
read_backend_stage 14_eco
set_routing_layers -signal Metal2-Metal5 -clock $::env(ROUTE_CLOCK_BOTTOM)-Metal5
set ::env(SDC) [file join [file dirname $::env(SDC)] shift.sdc]
source [file dirname [info script]]/eco_round.tcl

eco_round 14_eco 15_eco_shift
write_stage 15_eco_shift
