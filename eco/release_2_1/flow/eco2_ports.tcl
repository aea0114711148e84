source [file dirname [info script]]/backend_setup.tcl

# slack of the output flags and of m_axis_tvalid at each grade, slow corner, on the
# parasitics that sign-off extracts
read_backend_stage final slow
set file [open $::env(PORT_REPORT) w]
puts $file "grade     port           setup_slack_ns  hold_slack_ns"
foreach grade {148p5mhz 118mhz} sdc {func_1080p120.sdc func.sdc} {
  set ::clock_tree_built 1
  read_constraints [file join [file dirname $::env(SDC)] $sdc]
  set_propagated_clock [all_clocks]
  read_spef -corner slow $results/final_slow.spef
  foreach port {m_axis_tuser m_axis_tlast m_axis_tvalid} {
    set setup [get_property [get_ports $port] slack_max]
    set hold [get_property [get_ports $port] slack_min]
    puts $file [format "%-9s %-14s %14.3f %14.3f" $grade $port $setup $hold]
  }
  report_checks -path_delay max -to [get_ports {m_axis_tuser m_axis_tlast m_axis_tvalid}] \
    -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > [file rootname $::env(PORT_REPORT)]_$grade.rpt
}
close $file
puts [read [open $::env(PORT_REPORT)]]
