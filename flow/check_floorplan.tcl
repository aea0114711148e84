source [file dirname [info script]]/setup.tcl

read_libraries
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# outline and utilization
# The outline is sized on the netlist's cells, flops counted as scan flops, as the
# floorplan stage recorded them. The record must belong to this outline, and placement
# buffers and spares may add a few points to the placed figure.
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.6) > 0.03} {
  fail [format "core aspect %.3f, not 1.6 east-west" $aspect]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $cell_area / ($core_width * $core_height)}]
if {$utilization < 50 || $utilization > 58} {
  fail [format "placed utilization %.1f%%, outside 50 to 58%%" $utilization]
}
set record [open $reports/floorplan.txt]
set sized [dict create]
foreach line [split [string trim [read $record]] \n] {
  dict set sized [lindex $line 0] [lrange $line 1 end]
}
close $record
foreach {key missing} {cell_area_um2 0 macro_area_um2 0 core_um {0 0}} {
  if {![dict exists $sized $key]} {
    fail "floorplan.txt has no $key"
    dict set sized $key $missing
  }
}
lassign [dict get $sized core_um] sized_width sized_height
if {abs($sized_width - $core_width) > 0.01 || abs($sized_height - $core_height) > 0.01} {
  fail [format "core %.2f x %.2f um, but the floorplan sized %.2f x %.2f um" $core_width $core_height $sized_width $sized_height]
}
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {abs($sram_area - [dict get $sized macro_area_um2]) > 1.0} {
  fail [format "SRAMs of %.0f um2, but the floorplan counted %.0f um2" $sram_area [dict get $sized macro_area_um2]]
}
set outline_utilization [expr {100 * ([dict get $sized cell_area_um2] + [dict get $sized macro_area_um2]) / ($core_width * $core_height)}]
if {abs($outline_utilization - 52.0) > 0.5} {
  fail [format "utilization of the outline %.2f%%, not 52 +/- 0.5%%" $outline_utilization]
}
set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
puts [format "die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um, utilization %.2f%% sized, %.1f%% placed" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_area $core_width $core_height $outline_utilization $utilization]

# SRAMs: column, strip and orientation of the plan, strips facing each other at the west end
set srams [sram_instances]
set count [llength $srams]
if {$count < 2 || $count % 2} {
  fail "$count SRAMs, not pairs for two strips"
}
set column_x [dict create]
set strip_y [dict create]
set columns [dict create]
foreach inst $srams {
  set k [sram_index $inst]
  lassign [sram_place $k $count] column strip orient
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] ne $orient} {
    fail "SRAM $k is [$inst getOrient], not $orient"
  }
  if {[dict exists $column_x $column] && [dict get $column_x $column] != $x0} {
    fail "SRAM $k is not in column $column"
  }
  dict set column_x $column $x0
  dict lappend columns $column [list $y0 $y1 [$inst getOrient] $k]
  if {[dict exists $strip_y $strip] && [dict get $strip_y $strip] != $y0} {
    fail "SRAM $k is not in the $strip strip"
  }
  dict set strip_y $strip $y0
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail "SRAM $k lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "SRAM $k is not fixed"
  }
}
if {[dict exists $strip_y north] && [dict exists $strip_y south] &&
    [dict get $strip_y north] <= [dict get $strip_y south]} {
  fail "the north strip lies below the south strip"
}
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set previous {}
foreach column [lsort -integer [dict keys $column_x]] {
  set x [dict get $column_x $column]
  if {$previous eq {} ? $x - $core_x0 > 100 : $x - $previous < $sram_width} {
    fail "SRAM column $column is not in line at the west end"
  }
  set previous $x
}

# columns and channels, orientation by the pin edge
# Going north through a column, the lowest SRAM has its pins north (MX) and the highest
# south (R0). Between them each channel is faced by two pin edges, MX below and R0 above,
# and SRAMs that turn their backs to each other stand back to back with no row between.
set channel_least 300.0
set back_to_back [expr {2 * 5.04 + 3.78}]
set channels [dict create]
dict for {column stack} $columns {
  set stack [lsort -real -index 0 $stack]
  if {[lindex $stack 0 2] ne "MX" || [lindex $stack end 2] ne "R0"} {
    fail "SRAM column $column does not turn its pins inward from the core edges"
  }
  for {set n 1} {$n < [llength $stack]} {incr n} {
    lassign [lindex $stack [expr {$n - 1}]] - below_top below_orient below
    lassign [lindex $stack $n] above_bottom - above_orient above
    set gap [expr {$above_bottom - $below_top}]
    if {$below_orient eq "MX" && $above_orient eq "R0"} {
      dict lappend channels $column [list $below_top $above_bottom]
      if {$gap - 2 * 5.04 < $channel_least} {
        fail [format "channel of column %d between SRAMs %d and %d is %.1f um, under %.0f um" \
          $column $below $above [expr {$gap - 2 * 5.04}] $channel_least]
      }
    } elseif {$below_orient eq "R0" && $above_orient eq "MX"} {
      if {$gap > $back_to_back} {
        fail [format "SRAMs %d and %d of column %d stand %.2f um apart, not back to back" $below $above $column $gap]
      }
    } else {
      fail "the pins of SRAM [expr {$below_orient eq "MX" ? $below : $above}] face the back of SRAM [expr {$below_orient eq "MX" ? $above : $below}]"
    }
  }
}

# keep-outs: a blockage over each SRAM and no cell within it
set keepout_x 10.0
set keepout_y 5.0
foreach inst $srams {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] b0 c0 b1 c1
    if {$b0 <= $x0 - $keepout_x && $c0 <= $y0 - min($keepout_y, $y0 - $core_y0) &&
        $b1 >= $x1 + min($keepout_x, $core_x1 - $x1) && $c1 >= $y1 + min($keepout_y, $core_y1 - $y1)} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no keep-out blockage around [$inst getName]"
  }
  set keepout($inst) [list [expr {$x0 - $keepout_x}] [expr {$y0 - $keepout_y}] [expr {$x1 + $keepout_x}] [expr {$y1 + $keepout_y}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach sram $srams {
    lassign $keepout($sram) k0 l0 k1 l1
    if {$x0 < $k1 && $x1 > $k0 && $y0 < $l1 && $y1 > $l0} {
      fail "[$inst getName] lies in the keep-out of [$sram getName]"
    }
  }
}

# pin sides and bit order
proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [$bterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc side {point} {
  lassign $point x y
  set edges [list west [expr {$x - $::die_x0}] east [expr {$::die_x1 - $x}] south [expr {$y - $::die_y0}] north [expr {$::die_y1 - $y}]]
  set nearest {}
  set distance 1e9
  foreach {edge gap} $edges {
    if {$gap < $distance} {
      set nearest $edge
      set distance $gap
    }
  }
  return $nearest
}

set sram_east 0
foreach inst $srams {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set sram_east [expr {max($sram_east, $x1)}]
}

# s_axis_* within the channel of the west column that the pins face, taken at their mean
set video_y {}
foreach bterm [$block getBTerms] {
  if {[string match {s_axis_*} [$bterm getName]]} {
    lappend video_y [lindex [pin_centre [$bterm getName]] 1]
  }
}
set video_mean [expr {[llength $video_y] ? [tcl::mathop::+ {*}$video_y] / [llength $video_y] : 0}]
set video_from $die_y1
set video_to $die_y0
foreach channel [expr {[dict exists $channels 0] ? [dict get $channels 0] : {}}] {
  lassign $channel from to
  if {$video_mean >= $from && $video_mean <= $to} {
    lassign $channel video_from video_to
  }
}
if {$video_from > $video_to} {
  fail [format "s_axis_* faces no channel of the west column (mean y %.1f um)" $video_mean]
}
set rules [list \
  {s_axis_*} west $video_from $video_to \
  {m_axis_*} east $core_y0 $core_y1 \
  {p[aerws]*} south $sram_east $die_x1 \
  {scan_*} south $sram_east $die_x1 \
  {test_mode} south $sram_east $die_x1 \
]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set point [pin_centre $name]
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
      fail "pin $name is on $layer"
    }
  }
  foreach {pattern edge from to} $rules {
    if {[string match $pattern $name]} {
      set along [expr {$edge in {west east} ? [lindex $point 1] : [lindex $point 0]}]
      if {[side $point] ne $edge || $along < $from || $along > $to} {
        fail [format "pin %s at (%.1f, %.1f) is not on the %s edge between %.0f and %.0f" $name {*}$point $edge $from $to]
      }
      break
    }
  }
}
lassign [pin_centre clk] clk_x clk_y
if {[side [list $clk_x $clk_y]] ni {south west} || $clk_x - $die_x0 > 50 || $clk_y - $die_y0 > 50} {
  fail "clk is not at the southwest corner"
}
lassign [pin_centre rst_n] reset_x reset_y
if {abs($reset_x - $clk_x) + abs($reset_y - $clk_y) > 20} {
  fail "rst_n is not beside clk"
}
foreach {bus width axis} {s_axis_tdata 20 1 m_axis_tdata 20 1 paddr 12 0 pwdata 32 0 prdata 32 0 scan_in 8 0 scan_out 8 0} {
  for {set bit 1} {$bit < $width} {incr bit} {
    set here [lindex [pin_centre "$bus\[$bit\]"] $axis]
    set before [lindex [pin_centre "$bus\[[expr {$bit - 1}]\]"] $axis]
    if {$here <= $before} {
      fail "$bus is not in bit order at bit $bit"
      break
    }
  }
}

# scan chains
proc scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "Q_N"} {
      return [$iterm getNet]
    }
  }
  return {}
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        foreach pin {CLK A} {
          if {[$inst findITerm $pin] ne "NULL"} {
            set next [$inst findITerm $pin]
            break
          }
        }
      }
    }
    if {$next eq {}} {
      return {}
    }
    set iterm $next
  }
  return {}
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# port behind an input pin, through buffers and an even number of inverters
proc from_port {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? {} : [$bterm getName]}]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {} || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
      return {}
    }
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set iterm [$driver findITerm A]
  }
  return {}
}

# ports behind an output net, through the port buffer that repair adds
proc to_ports {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {[llength $ports]} {
      return $ports
    }
    set next "NULL"
    foreach iterm [loads $net] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set next [[$iterm getInst] findITerm X]
        set next [$next getNet]
      }
    }
    set net $next
  }
  return {}
}

# the next SCD pin or the output gate, through the buffers and inverters that placement added
# and the delay cells that hold repair puts on the shift paths
proc next_on_chain {net chain} {
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[scan_flop $inst] && $pin eq "SCD"} {
          return [list flop $inst]
        }
        if {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $master]} {
          lappend further [output_net $inst]
        }
        if {[string match sg13g2_and2_* $master]} {
          set other [expr {$pin eq "A" ? "B" : "A"}]
          set output [[$inst findITerm X] getNet]
          if {[from_port [$inst findITerm $other]] eq "scan_en" && $output ne "NULL" &&
              "scan_out\[$chain\]" in [to_ports $output]} {
            return [list end $inst]
          }
        }
      }
    }
    set nets $further
  }
  return {}
}

set on_chain [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set domain [expr {$chain == 7 ? "pclk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last {}
  set ended 0
  while {$length < 100000} {
    lassign [next_on_chain $net $chain] kind inst
    if {$kind ne "flop"} {
      set ended [expr {$kind eq "end"}]
      break
    }
    if {[dict exists $on_chain $inst]} {
      fail "[$inst getName] is on two chains or a loop"
      break
    }
    dict set on_chain $inst $chain
    set root [clock_root [$inst findITerm CLK]]
    if {$root ne $domain} {
      fail "chain $chain holds [$inst getName] of domain $root"
    }
    set last $inst
    incr length
    set net [output_net $inst]
  }
  if {!$ended} {
    fail "scan_in\[$chain\] does not reach scan_out\[$chain\] through an AND with scan_en"
  } elseif {$last ne {}} {
    set source [driver_of [$last findITerm D]]
    if {$source eq {} || [string match sg13g2_tie* [[$source getMaster] getName]] ||
        ([scan_flop $source] && [clock_root [$source findITerm CLK]] ne $domain)} {
      fail "chain $chain ends on a first synchronizer stage, [$last getName]"
    }
  }
  puts "chain $chain: $length flops"
}

proc centre {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# registers behind a clock gate, through the buffers of a tree under it
proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend found $inst
        } elseif {[set output [output_net $inst]] ne {}} {
          lappend further $output
        }
      }
    }
    set nets $further
  }
  return $found
}

# flops and clock gates
# A clock gate is sequential but no flop and on no chain. A clk gate with at most eight
# registers drives them as a leaf of the tree, so it must stand at their centre.
set gate_reach 25.0
set flops 0
set gates 0
set leaf_gates 0
set gate_distances {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    incr gates
    if {[dict exists $on_chain $inst]} {
      fail "clock gate [$inst getName] is on chain [dict get $on_chain $inst]"
    }
    set registers [gated_registers $inst]
    if {[llength $registers] == 0 || [llength $registers] > 8 || [clock_root [$inst findITerm CLK]] ne "clk"} {
      continue
    }
    incr leaf_gates
    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
      lassign [centre $register] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $sum_x / [llength $registers]) + abs($y - $sum_y / [llength $registers])}]
    lappend gate_distances $distance
    if {$distance > $gate_reach} {
      fail [format "clock gate %s stands %.1f um from the centre of its %d registers" [$inst getName] $distance [llength $registers]]
    }
    continue
  }
  incr flops
  if {![dict exists $on_chain $inst]} {
    fail "[$inst getName] is on no chain"
  }
}
puts "$flops flops, [dict size $on_chain] on chains"
set gate_distances [lsort -real $gate_distances]
if {[llength $gate_distances]} {
  puts [format "%d clock gates, %d of them clk leaf gates, from their registers' centre %.1f um median and %.1f um at most" \
    $gates $leaf_gates [lindex $gate_distances [expr {[llength $gate_distances] / 2}]] [lindex $gate_distances end]]
} else {
  puts "$gates clock gates, none of them a clk leaf gate"
}

# spare cells that an ECO connected, from its report (SPARE_REPORT)
set spare_uses {m_axis_tuser m_axis_tlast revision}
set used_pins [dict create]
set used_for [dict create]
set used_rows 0
if {[info exists ::env(SPARE_REPORT)]} {
  set record [open $::env(SPARE_REPORT)]
  set lines [split [string trimright [read $record] \n] \n]
  close $record
  if {[lindex $lines 0] ne "group\tinstance\tmaster\tpin\tnet\tuse"} {
    fail "spare report $::env(SPARE_REPORT) does not begin with its header line"
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    lassign $fields group name cell pin net use
    if {[llength $fields] != 6 || $use ni $spare_uses} {
      fail "spare report line not read: $line"
      continue
    }
    incr used_rows
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_(\d+)_(.+)$} $name -> number member] || $number ne $group ||
        [string match tie_* $member]} {
      fail "spare report names $name of group $group, which is no spare gate of that group"
      continue
    }
    if {[[$inst getMaster] getName] ne $cell} {
      fail "spare report names $name as $cell, but it is [[$inst getMaster] getName]"
    }
    if {[dict exists $used_pins $inst $pin]} {
      fail "spare report lists $name/$pin twice"
    }
    if {[dict exists $used_for $inst] && [dict get $used_for $inst] ne $use} {
      fail "spare report gives $name to both [dict get $used_for $inst] and $use"
    }
    dict set used_pins $inst $pin $net
    dict set used_for $inst $use
  }
  dict for {inst pins} $used_pins {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && ![dict exists $pins [[$iterm getMTerm] getName]]} {
        fail "spare report lists no output of [$inst getName]"
      }
    }
  }
}

# output registers at the east edge
# The walk back from each pin passes logic, such as the AND that gates a flag with
# valid_q, and only the spare gates that the ECO report names for that pin. Every
# register that it ends on must lie near the edge, and an input port or a tie ends it.
set output_reach 60.0
set output_registers 0
foreach bterm [$block getBTerms] {
  if {![string match m_axis_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set port [$bterm getName]
  set registers {}
  set passed {}
  set driven 1
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {$net eq "NULL"} {
        set driven 0
        continue
      }
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne {} && [[$driver getMaster] isSequential]} {
        lappend registers $driver
      } elseif {$driver ne {} && [info exists ::env(SPARE_REPORT)] && [string match spare_* [$driver getName]]} {
        if {![dict exists $used_for $driver] || [dict get $used_for $driver] ne $port} {
          fail "output $port passes spare [$driver getName], which the spare report does not name for it"
          set driven 0
          continue
        }
        lappend passed $driver
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [dict exists $used_pins $driver [[$iterm getMTerm] getName]]} {
            lappend further [$iterm getNet]
          }
        }
      } elseif {$driver ne {} && ![[$driver getMaster] isBlock] && ![string match sg13g2_tie* [[$driver getMaster] getName]] &&
                "INPUT" ni [lmap term [$net getBTerms] {$term getIoType}]} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            lappend further [$iterm getNet]
          }
        }
      } else {
        set driven 0
      }
    }
    set nets $further
  }
  if {[llength $nets] || [llength $registers] == 0} {
    set driven 0
  }
  dict for {inst use} $used_for {
    if {$use eq $port && $inst ni $passed} {
      fail "spare report names [$inst getName] for $port, but the walk from the pin does not pass it"
    }
  }
  if {!$driven} {
    fail "output $port is not driven by a register"
    continue
  }
  set farthest 0.0
  foreach register [lsort -unique $registers] {
    lassign [box_um [$register getBBox]] x0 y0 x1 y1
    set farthest [expr {max($farthest, $core_x1 - $x1)}]
    if {$core_x1 - $x1 > $output_reach} {
      fail [format "output register %s of %s is %.1f um from the east edge" [$register getName] $port [expr {$core_x1 - $x1}]]
    }
  }
  if {[llength $passed]} {
    puts [format "%s through %s from %s, at most %.1f um from the east edge" $port \
      [join [lmap inst $passed {$inst getName}] {, }] [join [lmap inst [lsort -unique $registers] {$inst getName}] {, }] $farthest]
  }
  incr output_registers
}

# spare cells
# Every group holds the cells of the plan, each input on a tie cell or clk and each output
# on nothing, inside the core, and their number is the one that the placement stage recorded.
proc driven_by_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set planned [dict create]
foreach {name cell pins} $spare_cells {
  dict set planned $name [list $cell $pins]
}
set spare_groups [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group member]} {
    continue
  }
  incr spare_count
  set cell [[$inst getMaster] getName]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1 || ![$inst isPlaced]} {
    fail "spare [$inst getName] is not placed inside the core"
  }
  if {[string match tie_* $member]} {
    if {![string match sg13g2_tie* $cell]} {
      fail "spare tie [$inst getName] is $cell"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads [$iterm getNet]]] > 8} {
        fail "spare tie [$inst getName] holds [llength [loads [$iterm getNet]]] inputs, over the fanout limit of 8"
      }
    }
    continue
  }
  dict lappend spare_groups $group $member
  if {![dict exists $planned $member] || [lindex [dict get $planned $member] 0] ne $cell} {
    fail "spare [$inst getName] is $cell, not a cell of the plan"
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $used_pins $inst $pin]} {
      set reported [dict get $used_pins $inst $pin]
      if {$net eq "NULL" || [$net getName] ne $reported} {
        fail "spare pin [$inst getName]/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on $reported as reported"
      } elseif {[$iterm isInputSignal] && [driven_by_tie $net]} {
        fail "spare input [$inst getName]/$pin is reported as used but is on a tie cell"
      }
    } elseif {$pin eq "CLK"} {
      if {[clock_root $iterm] ne "clk"} {
        fail "spare flop [$inst getName] is not clocked from clk"
      }
    } elseif {[$iterm isInputSignal]} {
      if {![driven_by_tie $net]} {
        fail "spare input [$inst getName]/$pin is not on a tie cell"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [loads $net]] || [llength [$net getBTerms]])} {
      fail "spare output [$inst getName]/$pin drives a load"
    }
  }
}
dict for {group members} $spare_groups {
  if {[lsort $members] ne [lsort [dict keys $planned]]} {
    fail "spare group $group holds [lsort $members], not the plan's cells"
  }
}
set record [open $reports/spares.tsv]
set recorded [expr {[llength [split [string trim [read $record]] \n]] - 1}]
close $record
if {[dict size $spare_groups] == 0 || $spare_count != $recorded} {
  fail "$spare_count spare cells in [dict size $spare_groups] groups, $recorded recorded at placement"
}
puts "[dict size $spare_groups] spare groups, $spare_count spare cells"

# routing layers: signal wires and the flow's settings stay on Metal1 to Metal5
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [string match Top* [$layer getName]]} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}
foreach script [glob [file dirname [info script]]/*.tcl] {
  set text [read [open $script]]
  foreach {match high} [regexp -all -inline {set_routing_layers[^\n]*-(?:signal|clock) \S+-(\S+)} $text] {
    if {$high ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
      fail "[file tail $script] routes up to $high"
    }
  }
}

if {[llength $failures]} {
  error "floorplan check: [llength $failures] failures"
}
set summary [format "floorplan check passed: utilization %.2f%% sized, %.1f%% placed, %d SRAMs, %d of %d flops on 8 chains, %d clock gates (%d leaves), %d output registers, %d spare groups" \
  $outline_utilization $utilization [llength $srams] [dict size $on_chain] $flops $gates $leaf_gates $output_registers [dict size $spare_groups]]
if {[info exists ::env(SPARE_REPORT)]} {
  append summary [format ", %d used spare gates with %d pins as reported" [dict size $used_for] $used_rows]
}
puts $summary
