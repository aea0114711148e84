source [file dirname [info script]]/eco1_setup.tcl

read_eco_stage 1_insert
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# incremental global route of the nets that the change touched
# Taking one pin off each such net and back marks it for the incremental router, so only
# these nets get new guides, and the detailed router goes on from their remaining wires.
global_route -start_incremental
foreach name [touched_nets 1_insert] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the database"
  }
  set iterm {}
  foreach candidate [$net getITerms] {
    if {![[$candidate getInst] isDoNotTouch]} {
      set iterm $candidate
      break
    }
  }
  if {$iterm eq {}} {
    error "touched net $name has no pin that may be reconnected"
  }
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file $reports/2_congestion.rpt

detailed_route -output_drc $reports/2_route_drc.rpt -droute_end_iter 64 -verbose 1
if {[file exists $reports/2_route_drc.rpt] && [file size $reports/2_route_drc.rpt] > 0} {
  error "the router left violations, see $reports/2_route_drc.rpt"
}
if {[check_antennas -report_file $reports/2_antenna.rpt] > 0} {
  error "antenna violations after the ECO route"
}

# refill the sites that the new cells left free
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

file copy -force $results/1_insert_touched.txt $results/2_route_touched.txt
write_eco_stage 2_route
