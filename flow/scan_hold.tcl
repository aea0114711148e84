source [file dirname [info script]]/backend_setup.tcl

# shift mode holds scan_en high, which times the scan paths that the functional SDC leaves out
read_backend_stage 11_cts
set ::env(SDC) [file join [file dirname $::env(SDC)] shift.sdc]
clock_timing
estimate_parasitics -placement
timing_summary 12_scan_hold_before_repair

repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
detailed_placement
check_placement -verbose

estimate_parasitics -placement
timing_paths 12_scan_hold
timing_summary 12_scan_hold
report_design_area

write_stage 12_scan_hold
