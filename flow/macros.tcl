source [file dirname [info script]]/setup.tcl

read_stage 2_scan_swap
set block [ord::get_db_block]

set srams [sram_instances]
set count [llength $srams]
if {$count == 0 || $count % 2} {
  error "expected an even number of $sram_master instances, found $count"
}
set master [[lindex $srams 0] getMaster]
set sram_width [microns [$master getWidth]]
set sram_height [microns [$master getHeight]]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# keep-out: wide at the ends of a strip, narrow at the pin edge
set keepout_x 10.08
set keepout_y 5.04
set west_margin 20.16
set strip_gap [expr {2 * $keepout_x}]
set site_width 0.48
set row_height 3.78

proc snap_up {value origin step} {
  return [expr {$origin + $step * ceil(($value - $origin) / $step - 1e-6)}]
}

proc snap_down {value origin step} {
  return [expr {$origin + $step * floor(($value - $origin) / $step + 1e-6)}]
}

# columns from the west end, as many as the plan has
set columns [expr {[lindex [sram_place [expr {$count - 1}] $count] 0] + 1}]
set x [snap_up [expr {$core_x0 + $west_margin}] $core_x0 $site_width]
for {set column 0} {$column < $columns} {incr column} {
  set column_x($column) $x
  set x [snap_up [expr {$x + $sram_width + $strip_gap}] $core_x0 $site_width]
}

# strips on the north and south core edges, and a pair back to back at mid-height
set strip_y(south) $core_y0
set strip_y(north) [snap_down [expr {$core_y1 - $sram_height}] $core_y0 $row_height]
set pair_gap [snap_up [expr {2 * $keepout_y}] 0 $row_height]
set middle [expr {($strip_y(south) + $sram_height + $strip_y(north)) / 2}]
set strip_y(pair_lower) [snap_down [expr {$middle - $pair_gap / 2 - $sram_height}] $core_y0 $row_height]
set strip_y(pair_upper) [expr {$strip_y(pair_lower) + $sram_height + $pair_gap}]
set sram_east [expr {$column_x([expr {$columns - 1}]) + $sram_width}]
set east_region [expr {$core_x1 - $sram_east - $keepout_x}]

# Every channel lies between an SRAM with its pins north below and one with its pins south
# above. The east region carries the APB and scan pins, and each channel its slice stacks.
set channels {}
for {set column 0} {$column < $columns} {incr column} {
  set slots {}
  for {set k 0} {$k < $count} {incr k} {
    lassign [sram_place $k $count] in_column slot
    if {$in_column == $column} {
      lappend slots [list $strip_y($slot) $slot]
    }
  }
  set slots [lsort -real -index 0 $slots]
  for {set n 1} {$n < [llength $slots]} {incr n} {
    lassign [lindex $slots [expr {$n - 1}]] below_y below
    lassign [lindex $slots $n] above_y above
    if {[sram_orient $below] eq "MX" && [sram_orient $above] eq "R0"} {
      lappend channels $column $below $above [expr {$above_y - $below_y - $sram_height - 2 * $keepout_y}]
    }
  }
}
set channel [tcl::mathfunc::min {*}[lmap {column below above height} $channels {set height}]]
if {$east_region < 200 || $channel < 300} {
  error [format "core too small for %d columns of SRAMs: east region %.0f um, channel %.0f um" $columns $east_region $channel]
}

set placed {}
foreach inst $srams {
  set k [sram_index $inst]
  lassign [sram_place $k $count] column strip orient
  set x $column_x($column)
  set y $strip_y($strip)
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $k $inst $orient
  puts [format "SRAM %d %-40s column %d %-6s %-3s (%.2f, %.2f)" $k [$inst getName] $column $strip $orient $x $y]
}

# keep-outs and rows
foreach {k inst orient} $placed {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu $keepout_x]}] [expr {[$box yMin] - [dbu $keepout_y]}] \
    [expr {[$box xMax] + [dbu $keepout_x]}] [expr {[$box yMax] + [dbu $keepout_y]}]
}
cut_rows -halo_width_x $keepout_x -halo_width_y $keepout_y

# legality
set core [$block getCoreArea]
set boxes {}
foreach {k inst orient} $placed {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "SRAM $k ($name) lies outside the core"
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    error "SRAM $k ($name) is off the manufacturing grid"
  }
  if {[$inst getOrient] ne $orient} {
    error "SRAM $k ($name) has orientation [$inst getOrient], not $orient"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] + [dbu $strip_gap] && [$other xMin] < [$box xMax] + [dbu $strip_gap] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "SRAM $k ($name) overlaps the keep-out of another SRAM"
    }
  }
  lappend boxes $box
}

set report [open $reports/macros.txt w]
puts $report [format "east_region_um %.2f" $east_region]
if {$count != 6} {
  puts $report [format "channel_um %.2f" $channel]
} else {
  foreach {column below above height} $channels {
    puts $report [format "channel_um %.2f column %d between %s and %s" $height $column $below $above]
  }
}
foreach {k inst orient} $placed {
  set box [$inst getBBox]
  puts $report [format "sram %d %s %s %.2f %.2f %.2f %.2f" $k [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

write_db $results/3_macros.odb
