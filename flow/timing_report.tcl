source [file dirname [info script]]/backend_setup.tcl
source [file dirname [info script]]/eco_round.tcl

# final timing of one mode on the parasitics that sign-off extracts
set mode $::env(TIMING_MODE)
read_backend_stage final
set layout_sdc [file tail $::env(SDC)]
set ::env(SDC) [file join [file dirname $::env(SDC)] [dict get [list func $layout_sdc shift shift.sdc] $mode]]
clock_timing
read_corner_spefs final

proc report_mode {file name} {
  set period [get_property [get_clocks clk] period]
  foreach corner $::corners {
    puts $file [format "%-6s %7.3f  %-5s %8.3f %9.3f %8.3f %9.3f" $name $period $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

set file [open $reports/final_timing_$mode.txt w]
report_mode $file $mode
timing_paths final_$mode

# the 118 MHz grade from a second read of its own SDC, where one layout serves both grades
if {$mode eq "func" && $layout_sdc eq "func_1080p120.sdc"} {
  read_constraints [file join [file dirname $::env(SDC)] func.sdc]
  set_propagated_clock [all_clocks]
  read_corner_spefs final
  report_mode $file $mode
  timing_paths final_func_118
}
close $file
puts [read [open $reports/final_timing_$mode.txt]]
