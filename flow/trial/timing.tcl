source [file dirname [info script]]/setup.tcl

# one mode at one corner, with the block's model of that mode and corner, and in the
# functional mode at one grade
set mode $::env(TRIAL_MODE)
set corner $::env(TRIAL_CORNER)
set model $::env(TRIAL_MODEL)
set grade [expr {$mode eq "func" ? $::env(TRIAL_GRADE) : ""}]
set name [join [concat $mode $grade $corner] _]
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

# The chip runs clk at the grade's period. The block's SDC of that grade must have the same
# period, or its model and budgets were closed for another grade.
if {$mode eq "func"} {
  set clk_period $::env(TRIAL_PERIOD)
  set block_sdc $views/${design}_func_${grade}_$corner.sdc
  if {![file exists $block_sdc]} {
    puts "FAIL timing $name: no hand-off SDC $block_sdc"
    exit 1
  }
  set source [open $block_sdc]
  set block_period ""
  regexp -line {^create_clock -name clk -period ([0-9.]+) } [read $source] -> block_period
  close $source
  if {$block_period eq "" || abs($block_period - $clk_period) > 1e-6} {
    puts "FAIL timing $name: clk period $clk_period ns, the block's SDC has '$block_period'"
    exit 1
  }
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
puts $file [format "clk_period_ns %.3f" [get_property [get_clocks clk] period]]
puts $file [format "clk_chip_latency_ns %.3f" $chip_latency(clk)]
puts $file [format "pclk_chip_latency_ns %.3f" $chip_latency(pclk)]
puts $file "unconstrained_endpoints $open_ends"
close $file
puts [read [open $summary]]

# worst slack of the chip's paths through each group of block pins
set pin_groups {
  video_in {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}
  s_axis_tready {s_axis_tready}
  video_out {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}
  m_axis_tready {m_axis_tready}
  apb_in {paddr* psel penable pwrite pwdata*}
  apb_out {prdata* pready pslverr}
  resets {rst_n presetn}
  scan_in {scan_in*}
  scan_out {scan_out*}
}
set file [open $reports/ports_$name.tsv w]
puts $file [join {group setup_ns setup_pin hold_ns hold_pin} \t]
foreach {group patterns} $pin_groups {
  set worst(max) {}
  set worst(min) {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet u_shp/$pattern] {
      foreach side {max min} {
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && abs($slack) < 1e6 && ($worst($side) eq "" || $slack < [lindex $worst($side) 0])} {
          set worst($side) [list $slack [get_name $pin]]
        }
      }
    }
  }
  if {$worst(max) eq "" && $worst(min) eq ""} {
    continue
  }
  set row $group
  foreach side {max min} {
    if {$worst($side) eq ""} {
      lappend row untimed -
    } else {
      lappend row [format %.3f [lindex $worst($side) 0]] [lindex $worst($side) 1]
    }
  }
  puts $file [join $row \t]
}
close $file

set paths $reports/timing_$name.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance} -digits 3 > $paths
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance} -digits 3 >> $paths
puts $unconstrained

if {[llength $failed]} {
  puts "FAIL timing $name: [join $failed {, }]"
  exit 1
}
puts "PASS timing $name"
