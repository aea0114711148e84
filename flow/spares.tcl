set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# a tie cell holds at most eight inputs, the library's fanout limit
set tie_loads 8

# grid pitch, and how many logic cells a grid point needs within reach
set spare_pitch 250.0
set spare_reach 25.0
set spare_neighbours 40

# logic cells near each point of the grid
set logic_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic_points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc near_logic {x y} {
  set count 0
  foreach point $::logic_points {
    lassign $point px py
    if {abs($px - $x) < $::spare_reach && abs($py - $y) < $::spare_reach} {
      incr count
    }
  }
  return $count
}

proc in_blockage {x y} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {$x >= [microns [$box xMin]] && $x <= [microns [$box xMax]] &&
        $y >= [microns [$box yMin]] && $y <= [microns [$box yMax]]} {
      return 1
    }
  }
  return 0
}

# grid over the core, kept where logic is placed and no SRAM keep-out lies
set columns [expr {int(floor(($core_x1 - $core_x0) / $spare_pitch))}]
set rows [expr {int(floor(($core_y1 - $core_y0) / $spare_pitch))}]
set offset_x [expr {($core_x1 - $core_x0 - ($columns - 1) * $spare_pitch) / 2}]
set offset_y [expr {($core_y1 - $core_y0 - ($rows - 1) * $spare_pitch) / 2}]
set sites {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + $offset_x + $column * $spare_pitch}]
    set y [expr {$core_y0 + $offset_y + $row * $spare_pitch}]
    if {[in_blockage $x $y] || [near_logic $x $y] < $spare_neighbours} {
      continue
    }
    lappend sites [list $x $y]
  }
}
if {[llength $sites] == 0} {
  error "no point of the spare grid lies in the logic"
}

# The flops hang on clk, whose tree covers the core. A flop with its clock pin tied would
# be an unclocked register to the timer's setup check, and a used spare keeps its clock.
set clock_net [[$block findBTerm clk] getNet]
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set group 0
foreach site $sites {
  lassign $site x y
  set prefix spare_$group
  set ties {}
  set tie_net {}
  set loads $tie_loads
  foreach {name cell pins} $spare_cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_$name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    if {[$inst findITerm CLK] ne "NULL"} {
      [$inst findITerm CLK] connect $clock_net
    }
    foreach pin $pins {
      if {$loads == $tie_loads} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_[llength $ties]]
        $tie setLocation [dbu $x] [dbu $y]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block ${prefix}_low_[llength $ties]]
        [$tie findITerm L_LO] connect $tie_net
        lappend ties $tie
        set loads 0
      }
      [$inst findITerm $pin] connect $tie_net
      incr loads
    }
  }
  incr group
}
global_connect

# dont_touch keeps the gates and ties from repair and buffer removal. The flops stay free,
# because the tree builder stops on a register under dont_touch (ODB-0370).
set spare_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![[$inst getMaster] isSequential]} {
    lappend spare_gates $name
  }
}
set_dont_touch [get_cells $spare_gates]
puts "spares: $group groups on a $spare_pitch um grid, [llength $spare_gates] gates and ties"
