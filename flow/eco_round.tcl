proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
    [sta::max_fanout_violation_count]}]
}

# One round of repair on the routed database in the mode of the SDC that is read, on its
# extracted wires. Sign-off extracts again with its own rules and times with its own copy
# of the libraries, which left the fast-corner hold up to 15 ps below this view's on the
# closure layout, so hold under 0.07 ns is repaired to 0.08 ns.
proc eco_round {stage} {
  global results reports
  clock_timing
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/${stage}_before.spef
  read_spef $results/${stage}_before.spef
  timing_paths ${stage}_before
  timing_summary ${stage}_before

  set misses [list [worst_slack -max] [worst_slack -min] [limit_violations]]
  puts [format "routed: setup %.3f ns, hold %.3f ns, %d limit violations" {*}$misses]
  if {[lindex $misses 0] >= 0 && [lindex $misses 1] >= 0.07 && [lindex $misses 2] == 0} {
    timing_paths $stage
    timing_summary $stage
    return
  }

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
  repair_timing -hold -hold_margin 0.08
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
  detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
  if {[file exists $reports/${stage}_drc.rpt] && [file size $reports/${stage}_drc.rpt] > 0} {
    error "the router left violations, see $reports/${stage}_drc.rpt"
  }
  if {[check_antennas -report_file $reports/${stage}_antenna.rpt] > 0} {
    error "antenna violations after the ECO"
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/$stage.spef
  read_spef $results/$stage.spef
  timing_paths $stage
  timing_summary $stage
  puts [format "after repair: setup %.3f ns, hold %.3f ns, %d limit violations" \
    [worst_slack -max] [worst_slack -min] [limit_violations]]
}
