source [file dirname [info script]]/eco2_setup.tcl

read_eco_stage 2_route slow
check_placement -verbose
check_supplies

# every touched net that has a load is routed
set block [ord::get_db_block]
foreach name [touched_nets 2_route] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "net $name is not routed"
  }
}

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/final.v
report_design_area
