source [file dirname [info script]]/backend_setup.tcl

read_backend_stage 15_eco_shift slow
check_placement -verbose
check_supplies

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/final.v
write_spares $reports/final_spares.tsv
report_design_area
