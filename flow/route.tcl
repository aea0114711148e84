source [file dirname [info script]]/backend_setup.tcl

read_backend_stage 12_scan_hold
clock_timing
set_routing_layers -signal Metal2-Metal5 -clock $::env(ROUTE_CLOCK_BOTTOM)-Metal5

# global route
# Metal2 and Metal3 carry most pin access, so their capacity is cut hardest to keep the
# detailed router out of crowded gcells. The level sets the Metal2 cut (doc/physical.rst).
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# Detailed routing starts only without overflow, unless the level leaves overflow to the
# detailed router (ROUTE_OVERFLOW_ALLOWED=1). The router goes on where the overflow fits
# the free tracks and writes its report only where there is some, so the overflow is read
# from the report, the final table of a full route and the note of an incremental one.
set overflow_allowed [expr {[info exists ::env(ROUTE_OVERFLOW_ALLOWED)] && $::env(ROUTE_OVERFLOW_ALLOWED)}]
set congestion_option [expr {$overflow_allowed ? "-allow_congestion" : ""}]
proc routed_globally {step args} {
  set report $::reports/13_congestion_$step.rpt
  file delete $report
  utl::redirectStringBegin
  global_route -congestion_report_file $report {*}$args
  set text [utl::redirectStringEnd]
  puts $text
  set overflow 0
  if {[regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ / +\d+ / +(\d+)} $text -> table_overflow]} {
    set overflow $table_overflow
  } elseif {"-end_incremental" ni $args} {
    error "global route, $step: no final congestion table"
  }
  if {[regexp {(\d+) gcell edges exceed the adjusted capacity} $text -> edges]} {
    set overflow [expr {max($overflow, $edges)}]
  }
  if {[file exists $report]} {
    set record [open $report]
    set overflow [expr {max($overflow, [regexp -all -line {^violation type:} [read $record]])}]
    close $record
  }
  puts "global route, $step: overflow $overflow"
  return $overflow
}
proc check_overflow {step overflow} {
  if {$overflow > 0 && !$::overflow_allowed} {
    error "global route, $step, leaves overflow (reports/13_congestion_$step.rpt): not routed in detail"
  }
}
check_overflow first [routed_globally first -verbose {*}$congestion_option]

estimate_parasitics -global_routing
timing_summary 13_global_route_before_repair

# hold on routed wires
# Extraction after detailed routing takes a few tens of picoseconds of hold from the fast
# corner, most of all at the SRAM address pins, so hold is aimed past zero here.
global_route -start_incremental
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.05
detailed_placement
check_overflow repaired [routed_globally repaired -end_incremental]

estimate_parasitics -global_routing
timing_paths 13_global_route
timing_summary 13_global_route

# detailed routing only on a design that is close to timing
set setup_floor -0.1
set hold_floor -0.05
if {[worst_slack -max] < $setup_floor || [worst_slack -min] < $hold_floor} {
  error [format "global route misses timing (setup %.3f ns, hold %.3f ns): not routed in detail" \
    [worst_slack -max] [worst_slack -min]]
}

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $reports/13_antenna_global.rpt

# decap
# Decap cells go in before detailed routing, because their Metal1 beside routed pins breaks
# rule M1.b when they are put in as fill afterwards.
# The target is the grid stage's, four times the capacitance switched a cycle. At
# release 2.2's 1.5 nF it takes half of the free sites and leaves the rest for the ECO
# stage's buffers and for fill.
# cell capacitances in pF at 1.2 V, typical, from flow/decap_capacitance.sp
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set record [open $reports/decap_target.txt]
if {![regexp -line {^decap_target_pf ([\d.]+)$} [read $record] -> decap_target_pf]} {
  error "no decap target in $reports/decap_target.txt"
}
close $record

# the drops only steer where the cells go; the block's supply pins cover its TopMetal2
# straps, so every strap is taken as a source
set_pdnsim_net_voltage -net VDD -voltage 1.08 -corner slow
analyze_power_grid -net VDD -corner slow -source_type FULL
insert_decap -target_cap $decap_target_pf -cells $decap_cells -net VDD
check_placement -verbose

set decap_count {sg13g2_decap_8 0 sg13g2_decap_4 0}
set decap_area 0.0
set decap_pf 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $decap_cells $name]} {
    dict incr decap_count $name
    set decap_area [expr {$decap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set decap_pf [expr {$decap_pf + [dict get $decap_cells $name]}]
  }
}
set file [open $reports/13_decap.txt w]
dict for {name count} $decap_count {
  puts $file "$name $count"
}
puts $file [format "decap_area_um2 %.0f" $decap_area]
puts $file [format "decap_pf %.1f" $decap_pf]
close $file
puts [read [open $reports/13_decap.txt]]
if {$decap_pf < 0.95 * $decap_target_pf} {
  error [format "%.0f pF of decap placed, short of the %.0f pF target" $decap_pf $decap_target_pf]
}

# detailed route
detailed_route -output_drc $reports/13_route_drc.rpt -droute_end_iter 64 -verbose 1
if {[file exists $reports/13_route_drc.rpt] && [file size $reports/13_route_drc.rpt] > 0} {
  error "the router left violations, see $reports/13_route_drc.rpt"
}
if {[check_antennas -report_file $reports/13_antenna.rpt] > 0} {
  error "antenna violations remain after routing"
}

# fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_design_area

write_stage 13_route
