source [file dirname [info script]]/handoff_setup.tcl

# the abstract alone, on the platform's technology
read_lef $platform_dir/lef/sg13g2_tech.lef
set library [read_lef -library $::env(LEF)]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$::env(LEF) holds no macro $design"
}

# the die of the routed layout, in microns
set def [open $results/final.def]
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
    break
  }
}
close $def
set die_width [expr {double($x1 - $x0) / $units}]
set die_height [expr {double($y1 - $y0) / $units}]

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT $text"
}
proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

set width [um [$master getWidth]]
set height [um [$master getHeight]]
puts [format "size %.2f x %.2f um" $width $height]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  fault [format "size %.2f x %.2f, die %.2f x %.2f" $width $height $die_width $die_height]
}

# the edge and layers that each signal pin must have
proc expected {pin} {
  switch -glob $pin {
    s_axis_* { return {west Metal3} }
    m_axis_* { return {east Metal3} }
    clk { return {south Metal4} }
    rst_n - pclk - presetn - p* - scan_* - test_mode { return {south Metal2} }
  }
  return {}
}

proc edge_of {box} {
  set gaps [list west [um [$box xMin]] east [expr {$::width - [um [$box xMax]]}] \
    south [um [$box yMin]] north [expr {$::height - [um [$box yMax]]}]]
  set nearest [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  return $nearest
}

set counts {}
foreach mterm [$master getMTerms] {
  set pin [$mterm getName]
  set type [$mterm getSigType]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes $box
    }
  }
  if {![llength $shapes]} {
    fault "$pin has no shape"
    continue
  }
  if {$type in {POWER GROUND}} {
    set layers [lsort -unique [lmap box $shapes { [$box getTechLayer] getName }]]
    if {$layers ne "TopMetal2"} {
      fault "supply pin $pin on $layers"
    }
    dict incr counts "$pin TopMetal2 straps" [llength $shapes]
    continue
  }
  lassign [expected $pin] edge layer
  if {$edge eq ""} {
    fault "$pin has no expected edge"
    continue
  }
  foreach box $shapes {
    set found_layer [[$box getTechLayer] getName]
    set found_edge [edge_of $box]
    if {$found_layer ne $layer || $found_edge ne $edge} {
      fault "$pin on $found_layer at the $found_edge edge, expected $layer at the $edge edge"
    }
  }
  dict incr counts "$edge $layer"
}

# clk at the southwest corner, west of every other south pin
set clk_x [um [[lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0] xMin]]
foreach mterm [$master getMTerms] {
  if {[$mterm getName] eq "clk" || [$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[edge_of $box] eq "south" && [um [$box xMin]] < $clk_x} {
        fault "[$mterm getName] lies west of clk"
      }
    }
  }
}
if {$clk_x > 0.05 * $width} {
  fault [format "clk at x = %.2f um, not at the southwest corner" $clk_x]
}

# obstructions over the whole die on every layer that the block uses
set covered {}
foreach box [$master getObstructions] {
  if {[um [$box xMin]] <= 0 && [um [$box yMin]] <= 0 && [um [$box xMax]] >= $width && [um [$box yMax]] >= $height} {
    dict set covered [[$box getTechLayer] getName] 1
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $covered $layer]} {
    fault "no obstruction over the die on $layer"
  }
}
puts "obstructions over the die: [dict keys $covered]"

# TopMetal2 closed everywhere but beside the supply straps, which stay open by the layer's
# spacing so that the chip can overlap them
set tm2_spacing 2.0
set straps {}
set open_area 0.0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}
set tm2_area 0.0
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] ne "TopMetal2"} {
    continue
  }
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set tm2_area [expr {$tm2_area + ($x1 - $x0) * ($y1 - $y0)}]
  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$x0 < $sx1 + $tm2_spacing - 0.001 && $x1 > $sx0 - $tm2_spacing + 0.001
        && $y0 < $sy1 + $tm2_spacing - 0.001 && $y1 > $sy0 - $tm2_spacing + 0.001} {
      fault [format "TopMetal2 obstruction %.2f %.2f %.2f %.2f within %.1f um of a supply strap" \
        $x0 $y0 $x1 $y1 $tm2_spacing]
      break
    }
  }
}
set strap_area 0.0
foreach strap $straps {
  lassign $strap sx0 sy0 sx1 sy1
  set strap_area [expr {$strap_area + ($sx1 - $sx0 + 2 * $tm2_spacing) * ($sy1 - $sy0 + 2 * $tm2_spacing)}]
}
set die_area [expr {$width * $height}]
if {$tm2_area + $strap_area < 0.98 * $die_area} {
  fault [format "TopMetal2 obstruction and straps cover %.1f%% of the die" \
    [expr {100.0 * ($tm2_area + $strap_area) / $die_area}]]
}
puts [format "TopMetal2: %d straps open, obstruction %.0f um2 of %.0f um2" [llength $straps] $tm2_area $die_area]

dict for {group count} $counts {
  puts "$group: $count"
}
if {[llength $faults]} {
  error "[llength $faults] faults in $::env(LEF)"
}
puts "LEF CHECK PASS"
