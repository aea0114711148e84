source [file dirname [info script]]/setup.tcl

set corner_libs(slow) [list $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib $lib_dir/${sram_master}_slow_1p08V_125C.lib]
set corner_libs(fast) [list $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $lib_dir/${sram_master}_fast_1p32V_m55C.lib]

# slow and fast corners, each with the SRAM's own view
proc read_corner_libraries {corners} {
  set ::corners $corners
  define_corners {*}$corners
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/sg13g2_tech.lef
  read_lef $lef_dir/sg13g2_stdcell.lef
  read_lef $lef_dir/$::sram_master.lef
  foreach corner $corners {
    foreach lib $::corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
  # cells the repairs may not use
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_fill_*}
}

proc read_backend_stage {name {corners {slow fast}}} {
  read_corner_libraries $corners
  read_db $::results/$name.odb
}

proc clock_timing {} {
  set ::clock_tree_built 1
  read_timing
  set_propagated_clock [all_clocks]
}


proc timing_summary {stage} {
  set file [open $::reports/${stage}_summary.txt w]
  foreach corner $::corners {
    puts $file [format "%s_setup_wns_ns %.3f" $corner [worst_slack -max -corner $corner]]
    puts $file [format "%s_setup_tns_ns %.3f" $corner [total_negative_slack -max -corner $corner]]
    puts $file [format "%s_hold_wns_ns %.3f" $corner [worst_slack -min -corner $corner]]
    puts $file [format "%s_hold_tns_ns %.3f" $corner [total_negative_slack -min -corner $corner]]
  }
  close $file
  puts [read [open $::reports/${stage}_summary.txt]]
}

proc timing_paths {stage} {
  set file $::reports/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $file
  report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# clock network of a port
# Buffers, inverters and clock gates are followed to their outputs, and every other input
# on the way is a sink. The nets come with their load counts, the buffers with their cells.
proc clock_network {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  return [clock_network_from [list [$bterm getNet]]]
}

proc clock_network_from {nets} {
  set seen {}
  set net_loads {}
  set cells {}
  set gates {}
  set sinks {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|s?lgcp)_} $master -> kind]} {
          if {$kind in {buf inv}} {
            lappend cells [$inst getName] $master
          } else {
            lappend gates [$inst getName]
          }
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
      foreach port_term [$net getBTerms] {
        if {[$port_term getIoType] eq "OUTPUT"} {
          incr loads
        }
      }
      lappend net_loads [$net getName] $loads
    }
    set nets $next
  }
  return [dict create nets $net_loads cells $cells gates $gates sinks $sinks]
}

# clock nets over the fanout limit, from clock_network's list
proc fanout_misses {network limit} {
  set misses {}
  foreach {net loads} [dict get $network nets] {
    if {$loads > $limit} {
      lappend misses $net $loads
    }
  }
  return $misses
}

# buffers of a clock network by cell, as "cell count" pairs
proc tree_cells {network} {
  set counts {}
  foreach {name master} [dict get $network cells] {
    dict incr counts $master
  }
  return [lsort -stride 2 -index 0 $counts]
}

# Every net of clk and pclk, trunk, tree and gated nets, is held to the Liberty's fanout
# limit of eight. Each net over it gets a FAIL line, and the count of them is returned.
set clock_fanout_limit 8
proc clock_fanout_check {} {
  set failed 0
  foreach port {clk pclk} {
    set network [clock_network $port]
    set cells [tree_cells $network]
    puts [format "%s: %d nets, %d buffers (%s), %d clock gates, %d sinks" $port \
      [expr {[llength [dict get $network nets]] / 2}] [expr {[llength [dict get $network cells]] / 2}] \
      [join $cells { }] [llength [dict get $network gates]] [llength [dict get $network sinks]]]
    foreach {net loads} [fanout_misses $network $::clock_fanout_limit] {
      puts "FAIL $port net $net has $loads loads, over the limit of $::clock_fanout_limit"
      incr failed
    }
  }
  return $failed
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}
