source [file dirname [info script]]/eco1_setup.tcl

read_eco_stage 4_repair_shift slow
check_placement -verbose
check_supplies

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
report_design_area
