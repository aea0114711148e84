source [file dirname [info script]]/setup.tcl

read_trial_libraries
read_db $trial/1_floorplan.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5

# global route
global_route -congestion_report_file $reports/congestion.rpt -verbose
set overflow [expr {[file exists $reports/congestion.rpt] ? [llength [split [string trim [read [open $reports/congestion.rpt]]] \n]] : 0}]

# detailed route
set drc_report $reports/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
set wiring_faults [check_wiring]
set drc_check $reports/drc_check.rpt
drt::check_drc -output_file $drc_check
set check_markers [regexp -all -line {^\s*violation type:} [read [open $drc_check]]]

# every block pin reached by a wire of its net
set inst [block_instance]
set unrouted {}
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend unrouted [[$iterm getMTerm] getName]
  }
}

set file [open $reports/route.txt w]
puts $file "global_route_overflow_lines $overflow"
puts $file "router_markers $markers"
puts $file "drc_check_markers $check_markers"
puts $file "antenna_violations $antennas"
puts $file "wiring_faults $wiring_faults"
puts $file "unrouted_block_pins [llength $unrouted]"
close $file
puts [read [open $reports/route.txt]]

write_db $trial/2_route.odb
write_def $trial/2_route.def

# parasitics of the chip's wires; the platform's rules hold one model
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $trial/2_route.spef

set failed {}
foreach {label count} [list "router markers" $markers "check_drc markers" $check_markers \
  "antenna violations" $antennas "wiring faults" $wiring_faults "unrouted block pins" [llength $unrouted]] {
  if {$count > 0} {
    lappend failed "$count $label"
  }
}
if {[llength $failed]} {
  puts "FAIL route: [join $failed {, }]"
  exit 1
}
puts "PASS route"
