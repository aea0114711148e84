source [file dirname [info script]]/setup.tcl

set_thread_count 4
set platform_dir $::env(PLATFORM_DIR)
set start_db $::env(ECO_START_DB)
set results $::env(ECO_LAYOUT_DIR)
set reports $results/reports
file mkdir $reports

# Sign-off times with the platform's Liberty, which differs from the kit's copy that the
# release 1.0 flow used by about 0.25 ns of setup and 15 ps of fast hold, so the ECO
# stages time and repair with the platform's files.
set corner_libs(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set corner_libs(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib]

proc read_eco_libraries {corners} {
  set ::corners $corners
  define_corners {*}$corners
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  read_lef $::platform_dir/lef/$::sram_master.lef
  foreach corner $corners {
    foreach lib $::corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_fill_*}
}

proc read_eco_stage {name {corners {slow fast}}} {
  read_eco_libraries $corners
  if {$name eq "start"} {
    read_db $::start_db
  } else {
    read_db $::results/$name.odb
  }
}

proc write_eco_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

proc fill_cell {inst} {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

# nets that the ECO created or whose pins it changed, kept from stage to stage
proc touched_nets {stage} {
  set file [open $::results/${stage}_touched.txt]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

# Parasitics as sign-off extracts them: the platform's rules, the via resistances of the
# kit's technology LEF, and capacitance 12% above nominal at the slow corner and 12% below
# at the fast one.
proc extract_corner_spefs {stage} {
  set lef [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
  set layer ""
  set cuts {}
  foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s+TYPE\s+CUT} $line]} {
      dict set cuts $layer ""
    } elseif {[dict exists $cuts $layer] && [regexp {^\s+RESISTANCE ([0-9.]+)} $line -> ohms]} {
      dict set cuts $layer $ohms
    }
  }
  close $lef
  dict for {name ohms} $cuts {
    if {$ohms eq ""} {
      error "no resistance for cut layer $name in the kit's technology LEF"
    }
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  foreach corner {slow fast} scale {1.12 0.88} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    adjust_rc -gndc_factor $scale -cc_factor $scale
    write_spef $::results/${stage}_$corner.spef
  }
}

proc read_corner_spefs {stage} {
  foreach corner $::corners {
    read_spef -corner $corner $::results/${stage}_$corner.spef
  }
}

proc mode_timing {mode} {
  set ::clock_tree_built 1
  read_constraints [file join [file dirname $::env(SDC)] $mode.sdc]
  source $::platform_dir/setRC.tcl
  set_propagated_clock [all_clocks]
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
    [sta::max_fanout_violation_count]}]
}

proc eco_timing_report {stage mode} {
  set file [open $::reports/${stage}_${mode}_summary.txt w]
  foreach corner $::corners {
    puts $file [format "%s_setup_wns_ns %.3f" $corner [worst_slack -max -corner $corner]]
    puts $file [format "%s_setup_tns_ns %.3f" $corner [total_negative_slack -max -corner $corner]]
    puts $file [format "%s_hold_wns_ns %.3f" $corner [worst_slack -min -corner $corner]]
    puts $file [format "%s_hold_tns_ns %.3f" $corner [total_negative_slack -min -corner $corner]]
  }
  puts $file "limit_violations [limit_violations]"
  close $file
  puts [read [open $::reports/${stage}_${mode}_summary.txt]]

  # the worst paths of the design, and those through the cells that the change added
  set file $::reports/${stage}_${mode}_timing.rpt
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $file
  report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $file
  set new_pins [get_pins -quiet {eco1_*/* *bypass*/*}]
  report_checks -path_delay max -through $new_pins -group_path_count 5 -digits 3 >> $file
  report_checks -path_delay min -through $new_pins -group_path_count 5 -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# free runs of each row: spans of fill cells that touch each other
proc free_runs {} {
  global runs row_orient site_width half_row
  set block [ord::get_db_block]
  set row_orient [dict create]
  foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set half_row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
  set fills [dict create]
  foreach inst [$block getInsts] {
    if {[fill_cell $inst]} {
      set box [$inst getBBox]
      dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set runs {}
  dict for {y spans} $fills {
    set spans [lsort -integer -index 0 $spans]
    set run {}
    foreach span $spans {
      lassign $span x0 x1 inst
      if {$run ne {} && [lindex $run 1] == $x0} {
        lset run 1 $x1
        lset run 3 [concat [lindex $run 3] [list $inst]]
      } else {
        if {$run ne {}} {
          lappend runs $run
        }
        set run [list $x0 $x1 $y [list $inst]]
      }
    }
    lappend runs $run
  }
}

# placement of one new cell in the nearest sites that only fill cells take
set removed_fill {}
set placed {}
proc place_cell {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  set want_x [expr {$target_x - $width / 2.0}]
  set best {}
  set best_cost 1e18
  set index 0
  foreach run $::runs {
    lassign $run x0 x1 y
    if {$x1 - $x0 >= $width} {
      set x [expr {max($x0, min($x1 - $width, $want_x))}]
      set x [expr {$x0 + round(double($x - $x0) / $::site_width) * $::site_width}]
      if {$x + $width > $x1} {
        incr x -$::site_width
      }
      set cost [expr {abs($x - $want_x) + abs($y + $::half_row - $target_y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $index $x]
      }
    }
    incr index
  }
  if {$best eq {}} {
    error "no free sites for [$inst getName]"
  }
  lassign $best index x
  lassign [lindex $::runs $index] x0 x1 y fill_list
  $inst setOrient [dict get $::row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # the fill under the cell goes; the rest of the run stays free
  set kept {}
  foreach fill $fill_list {
    set box [$fill getBBox]
    if {[$box xMin] < $x + $width && [$box xMax] > $x} {
      lappend ::removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    } else {
      lappend kept $fill
    }
  }
  set left [lmap fill $kept {expr {[[$fill getBBox] xMax] <= $x ? $fill : [continue]}}]
  set right [lmap fill $kept {expr {[[$fill getBBox] xMin] >= $x + $width ? $fill : [continue]}}]
  set ::runs [lreplace $::runs $index $index [list $x0 $x $y $left] [list [expr {$x + $width}] $x1 $y $right]]
  lappend ::placed [format "%s %s %.2f %.2f %.1f" [$inst getName] [[$inst getMaster] getName] \
    [microns $x] [microns $y] [microns [expr {round($best_cost)}]]]
}

