source [file dirname [info script]]/backend_setup.tcl

read_backend_stage 13_route
set_routing_layers -signal Metal2-Metal5 -clock $::env(ROUTE_CLOCK_BOTTOM)-Metal5
source [file dirname [info script]]/eco_round.tcl

# power recovery on the extracted wires, to the level's setup margin
# Without recovery the round repairs only what the routed timing misses.
eco_round 13_route 14_eco [expr {$::env(POWER_RECOVERY) ? 100 : 0}] $::env(ECO_RECOVERY_MARGIN)
write_stage 14_eco
