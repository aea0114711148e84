source [file dirname [info script]]/setup.tcl

# one mode at one corner, with the block's model of that mode and corner
set mode $::env(TRIAL_MODE)
set corner $::env(TRIAL_CORNER)
set model $::env(TRIAL_MODEL)
set name ${mode}_$corner
set summary $reports/timing_$name.txt
file delete $summary
if {![file exists $model]} {
  puts "FAIL timing $name: no model of the block for $mode at $corner ($model)"
  exit 1
}

read_trial_libraries
read_liberty $cell_libs($corner)
read_liberty $model
read_db $trial/2_route.odb
read_spef $trial/2_route.spef

# the block's mean register insertion at this corner
set clock_file $reports/clock_$corner.txt
foreach line [split [read [open $clock_file]] \n] {
  if {[regexp {^(p?clk)_registers_mean_ns (\S+)$} $line -> clock value]} {
    set block_mean($clock) $value
  }
}
foreach clock {clk pclk} {
  if {![info exists block_mean($clock)]} {
    error "no $clock mean insertion in $clock_file"
  }
  set chip_latency($clock) $block_mean($clock)
}
read_sdc [file dirname [info script]]/$mode.sdc

# add the chip's own wire to the block's clock pins
foreach clock {clk pclk} {
  set wire [get_property [get_pins u_shp/$clock] arrival_max_rise]
  if {$wire eq ""} {
    error "no $clock arrival at u_shp/$clock"
  }
  set chip_latency($clock) [expr {$block_mean($clock) + $wire}]
  set_clock_latency $chip_latency($clock) [get_clocks ${clock}_chip]
  puts [format "%s: block register mean %.3f ns, chip wire %.3f ns" $clock $block_mean($clock) $wire]
}

# every block pin that carries a timing arc in this mode must be on a timed path
utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set unconstrained [utl::redirectStringEnd]
set open_ends 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained -> open_ends

set setup [worst_slack -max]
set hold [worst_slack -min]
set failed {}
foreach {side value} [list setup $setup hold $hold] {
  if {$value eq "" || abs($value) > 1e6} {
    lappend failed "no timed $side path"
  } elseif {$value < 0} {
    lappend failed [format "%s slack %.3f ns" $side $value]
  }
}
if {$open_ends > 0} {
  lappend failed "$open_ends unconstrained endpoints"
}

set file [open $summary w]
puts $file [format "setup_wns_ns %.3f" $setup]
puts $file [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $file [format "hold_wns_ns %.3f" $hold]
puts $file [format "hold_tns_ns %.3f" [total_negative_slack -min]]
puts $file [format "clk_chip_latency_ns %.3f" $chip_latency(clk)]
puts $file [format "pclk_chip_latency_ns %.3f" $chip_latency(pclk)]
puts $file "unconstrained_endpoints $open_ends"
close $file
puts [read [open $summary]]

set paths $reports/timing_$name.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance} -digits 3 > $paths
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance} -digits 3 >> $paths
puts $unconstrained

if {[llength $failed]} {
  puts "FAIL timing $name: [join $failed {, }]"
  exit 1
}
puts "PASS timing $name"
