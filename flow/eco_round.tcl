proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
    [sta::max_fanout_violation_count]}]
}

proc read_corner_spefs {stage} {
  foreach corner $::corners {
    read_spef -corner $corner $::results/${stage}_$corner.spef
  }
}

# One round of repair on the routed database in the mode of the SDC that is read, on the
# parasitics of the stage before it as sign-off extracts them (flow/extract.tcl). The
# round's own changes are timed only by the next extraction, so hold under 0.03 ns is
# repaired to 0.05 ns.
# A round given a share of paths for power recovery sizes down cells on paths with setup
# slack first, to the recovery margin, and always routes again.
proc eco_round {start stage {recover 0} {recover_margin 0.2}} {
  global results reports
  clock_timing
  read_corner_spefs $start
  timing_paths ${stage}_before
  timing_summary ${stage}_before

  set misses [list [worst_slack -max] [worst_slack -min] [limit_violations]]
  puts [format "routed: setup %.3f ns, hold %.3f ns, %d limit violations" {*}$misses]
  if {$recover == 0 && [lindex $misses 0] >= 0 && [lindex $misses 1] >= 0.03 && [lindex $misses 2] == 0} {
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
  if {$recover > 0} {
    repair_timing -recover_power $recover -setup_margin $recover_margin
    timing_summary ${stage}_recovered
  }
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 0.02
  # A round that starts with hold at 0.03 ns or more keeps it there and pads no further.
  # Padding every round to 0.05 ns took 53 hold buffers in the functional round of one
  # layout of the gated line buffer, against 21.
  repair_timing -hold -hold_margin [expr {[lindex $misses 1] < 0.03 ? 0.05 : 0.03}]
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
}
