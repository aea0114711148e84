source [file dirname [info script]]/eco2_setup.tcl

read_eco_stage 1_connect slow
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# incremental global route of the nets that the change touched
# Each such net loses its wires, and taking one pin off it and back marks it for the
# incremental router, so only these nets get new guides.
global_route -start_incremental
foreach name [touched_nets 1_connect] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [lindex $held 0]
  $net setDoNotTouch [lindex $held 1]
}
global_route -end_incremental -congestion_report_file $reports/2_congestion.rpt

detailed_route -output_drc $reports/2_route_drc.rpt -droute_end_iter 64 -verbose 1
if {[file exists $reports/2_route_drc.rpt] && [file size $reports/2_route_drc.rpt] > 0} {
  error "the router left violations, see $reports/2_route_drc.rpt"
}
set antennas [check_antennas -report_file $reports/2_antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  error "antenna violations after the ECO route, see $reports/2_antenna.rpt"
}
check_placement -verbose

file copy -force $results/1_connect_touched.txt $results/2_route_touched.txt
write_eco_stage 2_route
