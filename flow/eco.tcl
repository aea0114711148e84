source [file dirname [info script]]/backend_setup.tcl

read_backend_stage 13_route
clock_timing
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# routed timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/13_route.spef
read_spef $results/13_route.spef
timing_paths 14_eco_before
timing_summary 14_eco_before

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
    [sta::max_fanout_violation_count]}]
}

set misses [list [worst_slack -max] [worst_slack -min] [limit_violations]]
puts [format "routed: setup %.3f ns, hold %.3f ns, %d limit violations" {*}$misses]

# sign-off extracts again with its own rules, so a hold slack under 10 ps is repaired too
if {[lindex $misses 0] < 0 || [lindex $misses 1] < 0.01 || [lindex $misses 2] > 0} {
  # repair in place; cells that keep their size are locked around legalization, so only
  # new and resized cells move
  # take out the fill only, since the decap cells of the route stage cannot go back in
  # after routing
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set standing {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend standing [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 0.02
  repair_timing -hold -hold_margin 0.05
  set locked {}
  foreach {name master} $standing {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/14_eco_drc.rpt -droute_end_iter 64 -verbose 1
  if {[file exists $reports/14_eco_drc.rpt] && [file size $reports/14_eco_drc.rpt] > 0} {
    error "the router left violations, see $reports/14_eco_drc.rpt"
  }
  check_antennas -report_file $reports/14_eco_antenna.rpt
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/14_eco.spef
  read_spef $results/14_eco.spef
}

timing_paths 14_eco
timing_summary 14_eco
puts [format "limit violations %d" [limit_violations]]
write_stage 14_eco
