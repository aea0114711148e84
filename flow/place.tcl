source [file dirname [info script]]/setup.tcl

read_stage 8_scan_stitch
read_timing
check_constrained
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

global_placement -timing_driven -density 0.62
set block [ord::get_db_block]

proc centre_um {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# leaf clock gates
# A clk gate of eight registers or fewer drives them as a leaf of the tree, so it is put at
# their centre here and legalized with the rest. The registers may be fixed slices.
set leaf_gates 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] findMTerm GCLK] eq "NULL"} {
    continue
  }
  set clock [[$gate findITerm CLK] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  if {$clock eq "NULL" || [$clock getName] ne "clk" || $gated eq "NULL"} {
    continue
  }
  set registers {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend registers [$iterm getInst]
    }
  }
  if {[llength $registers] == 0 || [llength $registers] > 8} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    lassign [centre_um $register] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set master [$gate getMaster]
  $gate setLocation [expr {[dbu [expr {$sum_x / [llength $registers]}]] - [$master getWidth] / 2}] \
    [expr {[dbu [expr {$sum_y / [llength $registers]}]] - [$master getHeight] / 2}]
  incr leaf_gates
}
puts "$leaf_gates clk leaf gates put at the centre of their registers"

# clock gate enables
# Each gate is fed ahead of its registers by the clock tree stage, so its enable has less
# of the cycle than a register path. A register that reaches a gate's enable through two
# gates or fewer is moved beside the gates it enables, where placement left it farther.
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

set enable_reach 25.0
set enabled [dict create]
foreach gate [$block getInsts] {
  if {[[$gate getMaster] findMTerm GCLK] eq "NULL"} {
    continue
  }
  set front [list [$gate findITerm GATE]]
  for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
    set next {}
    foreach iterm $front {
      set driver [driver_inst $iterm]
      if {$driver eq {} || [[$driver getMaster] isBlock]} {
        continue
      }
      if {[[$driver getMaster] isSequential]} {
        dict lappend enabled $driver $gate
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set front $next
  }
}
set moved 0
dict for {register gates} $enabled {
  set gates [lsort -unique $gates]
  set sum_x 0.0
  set sum_y 0.0
  foreach gate $gates {
    lassign [centre_um $gate] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set target_x [expr {$sum_x / [llength $gates]}]
  set target_y [expr {$sum_y / [llength $gates]}]
  lassign [centre_um $register] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  set status [$register getPlacementStatus]
  if {$distance > $enable_reach && $status eq "PLACED"} {
    set width [[$register getMaster] getWidth]
    $register setLocation [expr {[dbu $target_x] - $width / 2}] [dbu $target_y]
    incr moved
  }
  puts [format "enable register %s: %d gates, %.1f um from them%s" [$register getName] [llength $gates] \
    $distance [expr {$distance > $enable_reach && $status eq "PLACED" ? ", moved" : ""}]]
}
puts "[dict size $enabled] enable registers, $moved moved beside their gates"

source [file dirname [info script]]/spares.tcl

detailed_placement
check_placement -verbose
check_supplies
write_spares $reports/spares.tsv

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/place_timing.rpt
report_checks -path_delay max -format end -group_path_count 40 >> $reports/place_timing.rpt

# data inputs and ports alone, without the scan inputs of the flops
set functional [concat [get_pins -hierarchical */D] [all_outputs]]
report_checks -path_delay max -to $functional -format summary -group_path_count 1 >> $reports/place_timing.rpt
set report [open $reports/place_summary.txt w]
puts $report [format "wns_ns %.3f" [sta::worst_slack -max]]
puts $report [format "tns_ns %.3f" [sta::total_negative_slack -max]]
close $report
puts [read [open $reports/place_summary.txt]]
report_design_area

write_stage 9_place
write_verilog $results/9_place.v
