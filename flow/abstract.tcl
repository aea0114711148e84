source [file dirname [info script]]/handoff_setup.tcl

read_platform_lefs
read_db $results/final.odb

# every layer that the block uses is closed over the whole die
write_abstract_lef -bloat_occupied_layers $views/espalier_shp.lef
