source [file dirname [info script]]/handoff_setup.tcl

set view $::env(VIEW_NAME)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# a fresh session from the hand-off files alone
read_platform_lefs
read_corner $corner
read_verilog $results/final.v
link_design $design
read_sdc [handoff_sdc $view $corner]
read_spef [corner_spef $corner]

set period [get_property [get_clocks clk] period]
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4

set out [open $views/sdc_check_${view}_$corner.tsv w]
puts $out [join [list $mode $corner $period [format %.6f $setup] [format %.6f $hold]] \t]
close $out
