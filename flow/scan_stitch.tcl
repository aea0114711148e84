source [file dirname [info script]]/setup.tcl

read_stage 7_place_first
set block [ord::get_db_block]

proc scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set iterm {}
    foreach pin {CLK A} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL"} {
        set iterm $found
        break
      }
    }
    if {$iterm eq {}} {
      return {}
    }
  }
  return {}
}

proc driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return {}
}

# flops by domain; first synchronizer stages take data from the other domain or a tie cell
set domains [dict create clk {} pclk {}]
set first_stage [dict create]
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "[$inst getName] is clocked from '$root', not clk or pclk"
  }
  dict lappend domains $root $inst
  dict set clock_of $inst $root
}
foreach inst [concat [dict get $domains clk] [dict get $domains pclk]] {
  set source [driver_inst [$inst findITerm D]]
  if {$source eq {} || [string match sg13g2_tie* [[$source getMaster] getName]] ||
      ([scan_flop $source] && [dict get $clock_of $source] ne [dict get $clock_of $inst])} {
    dict set first_stage $inst 1
  }
}

proc pin_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nearest neighbour from the scan input
proc order_chain {flops start} {
  set order {}
  lassign $start x y
  set left [dict create]
  foreach inst $flops {
    dict set left $inst [centre $inst]
  }
  while {[dict size $left]} {
    set best {}
    set best_distance 1e18
    dict for {inst point} $left {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend order $best
    lassign [dict get $left $best] x y
    dict unset left $best
  }
  return $order
}

# chains 0 to 6 take the pixel domain in strips from west to east, chain 7 the APB domain
set pixel [lsort -command {apply {{a b} {
  expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
}}} [dict get $domains clk]]
set per_chain [expr {int(ceil([llength $pixel] / 7.0))}]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [lrange $pixel [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
lappend chains [dict get $domains pclk]

set scan_enable [[$block findBTerm scan_en] getNet]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set record [open $results/scan_chains.tsv w]
puts $record "chain\tposition\tinstance\tclock"
set chain 0
foreach flops $chains {
  set order [order_chain $flops [pin_centre "scan_in\[$chain\]"]]

  # no chain ends on a first synchronizer stage
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [dict exists $first_stage [lindex $order $last]]} {
    incr last -1
  }
  if {[dict exists $first_stage [lindex $order $last]]} {
    error "chain $chain holds only first synchronizer stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # scan_in, flop to flop, AND with scan_en, scan_out
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
    puts $record "$chain\t$position\t[$inst getName]\t[dict get $clock_of $inst]"
    incr position
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect

  # the constant that held the port may carry the port's name, and other loads after buffer removal
  if {$tied ne "NULL" && [$tied getName] eq [$output getName]} {
    $tied rename [$block makeNewNetName]
  }
  set output_net [odb::dbNet_create $block [$output getName]]
  $output connect $output_net
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $output_net
  puts [format "scan chain %d: %d flops, %s" $chain [llength $order] [dict get $clock_of [lindex $order 0]]]

  # drop the tie that held the output low once nothing else uses it
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  incr chain
}
close $record

global_connect
write_db $results/8_scan_stitch.odb
