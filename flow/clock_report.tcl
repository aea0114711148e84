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

set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
set sinks [concat [all_registers -clock clk -clock_pins] [get_pins -of_objects $srams -filter "name == A_CLK"]]

utl::redirectStringBegin
report_clock_latency -clock clk -digits 3
set text [utl::redirectStringEnd]
puts $text

# rising edge: earliest and latest sink, then the two latencies
set rise [lindex [regexp -inline {rise -> rise(.*?)skew} $text] 1]
if {![regexp {([-\d.]+)\s+network latency (\S+)\s+([-\d.]+) network latency (\S+)} $rise -> earliest first latest last] ||
    ![regexp {\n\s*([-\d.]+)\s+([-\d.]+) latency} $rise -> low high]} {
  error "no clk latency in the report"
}
set insertion $high
set skew [expr {$high - $low}]

set stage [file rootname [file tail $::env(CLOCK_DB)]]
set file [open $reports/${stage}_clock.txt w]
puts $file [format "clk_sinks %d" [llength $sinks]]
puts $file [format "clk_insertion_ns %.3f" $insertion]
puts $file [format "clk_skew_ns %.3f" $skew]
puts $file [format "clk_earliest %.3f %s" $earliest $first]
puts $file [format "clk_latest %.3f %s" $latest $last]
close $file
puts [read [open $reports/${stage}_clock.txt]]

# output registers against the mean arrival, from which the port budgets count
set output_limit 0.3
set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set outputs [get_ports -filter "direction == output" m_axis_*]
set output_clocks [get_pins -quiet -of_objects [get_fanin -to $outputs -flat -startpoints_only -only_cells] -filter "name == CLK"]
set output_gap 0.0
foreach pin $output_clocks {
  set output_gap [expr {max($output_gap, abs([get_property $pin arrival_max_rise] - $mean))}]
}
set file [open $reports/${stage}_clock.txt a]
puts $file [format "clk_mean %.3f" $mean]
puts $file [format "output_registers %d, farthest %.3f ns from the mean" [llength $output_clocks] $output_gap]
close $file
puts [format "clk mean %.3f ns, %d output registers within %.3f ns of it" $mean [llength $output_clocks] $output_gap]

set failed {}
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
if {[llength $failed]} {
  puts "FAIL clk: [join $failed {, }], over [llength $sinks] sinks"
  exit 1
}
puts [format "PASS clk: insertion %.3f ns, skew %.3f ns over %d sinks" $insertion $skew [llength $sinks]]
