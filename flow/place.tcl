source [file dirname [info script]]/setup.tcl

read_stage 8_scan_stitch
read_timing
check_constrained
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

global_placement -timing_driven -density 0.62
detailed_placement
check_placement -verbose
check_supplies

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/place_timing.rpt
report_checks -path_delay max -format end -group_path_count 40 >> $reports/place_timing.rpt

# data inputs and ports alone, without the scan inputs of the flops
set functional [concat [get_pins -hierarchical */D] [all_outputs]]
report_checks -path_delay max -to $functional -format summary -group_path_count 1 >> $reports/place_timing.rpt
set report [open $reports/place_summary.txt w]
puts $report [format "wns_ns %.3f" [sta::worst_slack -max]]
puts $report [format "tns_ns %.3f" [sta::total_negative_slack -max]]
close $report
puts [read [open $reports/place_summary.txt]]
report_design_area

write_stage 9_place
write_verilog $results/9_place.v
