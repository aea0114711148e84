source [file dirname [info script]]/backend_setup.tcl

# insertion delay and skew of clk at the slow corner, over every register and SRAM clock pin
set insertion_limit 2.7
set skew_limit 0.6

read_corner_libraries slow
read_db $::env(CLOCK_DB)
clock_timing
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# The limits apply to the tree as built, so the derates for variation are taken off here.
# Timing keeps them.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

utl::redirectStringBegin
report_clock_latency -clock clk -digits 3
puts [utl::redirectStringEnd]

# sinks as timed and as wired
# The registers of clk, gated ones included, and the SRAM clock pins must be exactly the
# sinks found by following the clock network from the port, or a sink is missed.
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
set timed_sinks [lsort -unique [lmap pin [concat [all_registers -clock clk -clock_pins] \
  [get_pins -of_objects $srams -filter "name == A_CLK"]] {get_full_name $pin}]]
set network [clock_network clk]
set sinks [lsort -unique [lmap pin [dict get $network sinks] {string map {\\ {}} $pin}]]
set timed_sinks [lmap pin $timed_sinks {string map {\\ {}} $pin}]
set failed {}
set missing 0
foreach pin $timed_sinks {
  if {[lsearch -sorted -exact $sinks $pin] < 0} {
    incr missing
  }
}
if {$missing || [llength $sinks] != [llength $timed_sinks]} {
  lappend failed "[llength $timed_sinks] clk sinks timed, [llength $sinks] wired, $missing timed sinks not on the network"
}

proc arrival {pin} {
  set value [get_property [get_pins [string map [list \[ {\[} \] {\]}] $pin]] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clk arrival at $pin"
  }
  return $value
}

proc spread {pins} {
  set low {}
  set high {}
  set sum 0.0
  foreach pin $pins {
    set value [arrival $pin]
    set sum [expr {$sum + $value}]
    if {$low eq {} || $value < [lindex $low 0]} {
      set low [list $value $pin]
    }
    if {$high eq {} || $value > [lindex $high 0]} {
      set high [list $value $pin]
    }
  }
  return [list {*}$low {*}$high [expr {$sum / [llength $pins]}]]
}

# registers behind the clock gates, and the gates' own clock pins
set gated_pins {}
set gate_pins {}
foreach gate [dict get $network gates] {
  set name [string map {\\ {}} $gate]
  lappend gate_pins $name/CLK
  set gated [clock_network_from [list [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]]]
  lappend gated_pins {*}[lmap pin [dict get $gated sinks] {string map {\\ {}} $pin}]
}

lassign [spread $sinks] low first high last mean
set insertion $high
set skew [expr {$high - $low}]
set stage [file rootname [file tail $::env(CLOCK_DB)]]
set file [open $reports/${stage}_clock.txt w]
puts $file [format "clk_sinks %d" [llength $sinks]]
puts $file [format "clk_insertion_ns %.3f" $insertion]
puts $file [format "clk_skew_ns %.3f" $skew]
puts $file [format "clk_earliest %.3f %s" $low $first]
puts $file [format "clk_latest %.3f %s" $high $last]
puts $file [format "clk_mean %.3f" $mean]
if {[llength $gated_pins]} {
  lassign [spread $gated_pins] gated_low - gated_high - gated_mean
  puts $file [format "gated_sinks %d, %.3f to %.3f ns, mean %.3f" [llength $gated_pins] $gated_low $gated_high $gated_mean]
} else {
  puts $file "gated_sinks 0"
}
if {[llength $gate_pins]} {
  lassign [spread $gate_pins] gate_low - gate_high - -
  puts $file [format "clock_gates %d, CLK %.3f to %.3f ns, not counted as sinks" [llength $gate_pins] $gate_low $gate_high]
} else {
  puts $file "clock_gates 0"
}
foreach port {clk pclk} {
  set port_network [expr {$port eq "clk" ? $network : [clock_network $port]}]
  puts $file [format "%s_tree_buffers %d (%s)" $port [expr {[llength [dict get $port_network cells]] / 2}] \
    [join [tree_cells $port_network] { }]]
}
close $file

# output registers against the mean arrival, from which the port budgets count
set output_limit 0.3
set outputs [get_ports -filter "direction == output" m_axis_*]
set output_clocks [get_pins -quiet -of_objects [get_fanin -to $outputs -flat -startpoints_only -only_cells] -filter "name == CLK"]
set output_gap 0.0
foreach pin $output_clocks {
  set output_gap [expr {max($output_gap, abs([get_property $pin arrival_max_rise] - $mean))}]
}
set file [open $reports/${stage}_clock.txt a]
puts $file [format "output_registers %d, farthest %.3f ns from the mean" [llength $output_clocks] $output_gap]
close $file

# clock power at the slow corner, default activity on the data inputs
utl::redirectStringBegin
report_power -corner slow
set power [utl::redirectStringEnd]
if {![regexp -line {^\s*Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total] ||
    ![regexp -line {^\s*Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> design_total]} {
  puts $power
  error "no clock group in the power report"
}
set file [open $reports/${stage}_clock.txt a]
puts $file [format "clock_network_power_mw %.2f of %.2f (slow corner estimate)" [expr {$total * 1e3}] [expr {$design_total * 1e3}]]
close $file
puts [read [open $reports/${stage}_clock.txt]]

if {[llength $output_clocks] == 0} {
  lappend failed "no register behind the m_axis outputs"
} elseif {$output_gap > $output_limit} {
  lappend failed [format "an output register %.3f ns from the mean" $output_gap]
}
if {$insertion > $insertion_limit} {
  lappend failed [format "insertion delay %.3f ns over %.1f ns" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failed [format "skew %.3f ns over %.1f ns" $skew $skew_limit]
}
set fanout_misses [clock_fanout_check]
if {$fanout_misses} {
  lappend failed "$fanout_misses clock nets over $clock_fanout_limit loads"
}
if {[llength $failed]} {
  puts "FAIL clk: [join $failed {, }], over [llength $sinks] sinks"
  exit 1
}
puts [format "PASS clk: insertion %.3f ns, skew %.3f ns over %d sinks, %d of them behind %d clock gates" \
  $insertion $skew [llength $sinks] [llength $gated_pins] [llength $gate_pins]]
