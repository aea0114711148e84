source [file dirname [info script]]/setup.tcl

read_trial_libraries
read_db $::env(TRIAL_GRID_DB)
set block [ord::get_db_block]
set inst [block_instance]

# every block strap must be overlapped at both ends by chip TopMetal2 of its own net
# The straps of a pin are joined inside the block, so one joined strap would carry the net.
# Both ends of every strap are asked for, because the block's drop was computed with its
# pins as ideal supplies.
set failed {}
set file [open $reports/grid.txt w]
foreach net {VDD VSS} {
  set iterm [$inst findITerm $net]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
    lappend failed "block pin $net is not on net $net"
    continue
  }
  set wires [net_wire_boxes $net TopMetal2]
  set straps [block_supply_boxes $net]
  set joined 0
  set ends 0
  foreach strap $straps {
    lassign $strap layer x0 y0 x1 y1
    set middle [expr {($x0 + $x1) / 2}]
    set west 0
    set east 0
    foreach wire $wires {
      lassign $wire wx0 wy0 wx1 wy1
      if {$wx0 < $x1 && $wx1 > $x0 && $wy0 <= $y0 && $wy1 >= $y1} {
        if {$wx0 < $middle} {set west 1}
        if {$wx1 > $middle} {set east 1}
      }
    }
    incr ends [expr {$west + $east}]
    if {$west && $east} {
      incr joined
    } else {
      lappend failed [format "%s strap at y %.2f: west end %s, east end %s" $net [microns $y0] \
        [expr {$west ? "joined" : "open"}] [expr {$east ? "joined" : "open"}]]
    }
  }
  puts $file [format "%s_straps %d" $net [llength $straps]]
  puts $file [format "%s_strap_ends_joined %d" $net $ends]
  puts $file [format "%s_straps_joined_both_ends %d" $net $joined]
  if {[llength $straps] == 0} {
    lappend failed "block pin $net has no strap"
  }
}

# connectivity of every shape and terminal of both nets
foreach net {VDD VSS} {
  set error_file $reports/power_grid_$net.rpt
  file delete $error_file
  if {[catch {check_power_grid -net $net -error_file $error_file} message]} {
    lappend failed "check_power_grid $net: $message"
    puts $file "${net}_power_grid FAIL"
  } elseif {[file exists $error_file] && [file size $error_file] > 0} {
    lappend failed "check_power_grid $net: faults in $error_file"
    puts $file "${net}_power_grid FAIL"
  } else {
    puts $file "${net}_power_grid PASS"
  }
}
close $file
puts [read [open $reports/grid.txt]]

if {[llength $failed]} {
  foreach line $failed {
    puts "FAIL grid: $line"
  }
  exit 1
}
puts "PASS grid"
