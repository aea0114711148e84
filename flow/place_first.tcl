source [file dirname [info script]]/setup.tcl

read_stage 6_slices
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# buffers chosen before placement lengthen the wires
remove_buffers

# wire length only, as a start for the scan order
global_placement -density 0.62

write_db $results/7_place_first.odb
