source [file dirname [info script]]/setup.tcl

set corner_libs(slow) [list $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib $lib_dir/${sram_master}_slow_1p08V_125C.lib]
set corner_libs(fast) [list $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $lib_dir/${sram_master}_fast_1p32V_m55C.lib]

# slow and fast corners, each with the SRAM's own view
proc read_corner_libraries {corners} {
  set ::corners $corners
  define_corners {*}$corners
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/sg13g2_tech.lef
  read_lef $lef_dir/sg13g2_stdcell.lef
  read_lef $lef_dir/$::sram_master.lef
  foreach corner $corners {
    foreach lib $::corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
  # cells the repairs may not use
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_fill_*}
}

proc read_backend_stage {name {corners {slow fast}}} {
  read_corner_libraries $corners
  read_db $::results/$name.odb
}

proc clock_timing {} {
  set ::clock_tree_built 1
  read_timing
  set_propagated_clock [all_clocks]
}


proc timing_summary {stage} {
  set file [open $::reports/${stage}_summary.txt w]
  foreach corner $::corners {
    puts $file [format "%s_setup_wns_ns %.3f" $corner [worst_slack -max -corner $corner]]
    puts $file [format "%s_setup_tns_ns %.3f" $corner [total_negative_slack -max -corner $corner]]
    puts $file [format "%s_hold_wns_ns %.3f" $corner [worst_slack -min -corner $corner]]
    puts $file [format "%s_hold_tns_ns %.3f" $corner [total_negative_slack -min -corner $corner]]
  }
  close $file
  puts [read [open $::reports/${stage}_summary.txt]]
}

proc timing_paths {stage} {
  set file $::reports/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $file
  report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
