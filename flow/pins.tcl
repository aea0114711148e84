source [file dirname [info script]]/setup.tcl

read_stage 3_macros
set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

# east region and the west column from the placed SRAMs
set sram_east 0
set west_x $die_x1
foreach inst [sram_instances] {
  set box [$inst getBBox]
  set sram_east [expr {max($sram_east, [microns [$box xMax]])}]
  set west_x [expr {min($west_x, [microns [$box xMin]])}]
}

# the northernmost channel of the west column, between an SRAM with its pins north
# below and one with its pins south above
set west_column {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  if {[microns [$box xMin]] == $west_x} {
    lappend west_column [list [microns [$box yMin]] [microns [$box yMax]] [$inst getOrient]]
  }
}
set west_column [lsort -real -index 0 $west_column]
set south_top {}
for {set n 1} {$n < [llength $west_column]} {incr n} {
  lassign [lindex $west_column [expr {$n - 1}]] - below_top below_orient
  lassign [lindex $west_column $n] above_bottom - above_orient
  if {$below_orient eq "MX" && $above_orient eq "R0"} {
    set south_top $below_top
    set north_bottom $above_bottom
  }
}
if {$south_top eq {}} {
  error "the west column has no channel between facing pin edges"
}

proc bits {port width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# one edge, in the order given, centred on a span
proc place_row {pins edge layer from to pitch} {
  set span [expr {$to - $from}]
  set pitch [expr {min($pitch, 0.48 * floor($span / [llength $pins] / 0.48))}]
  if {$pitch < 0.96} {
    error "no room for [llength $pins] pins on the $edge edge"
  }
  set position [expr {$from + ($span - $pitch * ([llength $pins] - 1)) / 2}]
  set position [expr {0.48 * round($position / 0.48)}]
  foreach pin $pins {
    switch $edge {
      west  {set location [list 0 $position]}
      east  {set location [list $::die_x1 $position]}
      south {set location [list $position 0]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# video in beside the west column's northernmost channel
set video_in [concat [bits s_axis_tdata 20] s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready]
place_row $video_in west Metal3 $south_top $north_bottom 4.2

# video out across the die
set video_out [concat [bits m_axis_tdata 20] m_axis_tvalid m_axis_tuser m_axis_tlast m_axis_tready]
place_row $video_out east Metal3 $core_y0 $core_y1 4.2

# APB and scan under the east region
set apb [concat pclk presetn psel penable pwrite pready pslverr [bits paddr 12] [bits pwdata 32] [bits prdata 32]]
set scan [concat scan_en test_mode [bits scan_in 8] [bits scan_out 8]]
place_row [concat $apb $scan] south Metal2 [expr {$sram_east + 10}] $core_x1 4.8

# pixel clock at the southwest corner
place_pin -pin_name clk -layer Metal4 -location [list [expr {$core_x0 + 4.8}] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal2 -location [list [expr {$core_x0 + 9.6}] 0] -force_to_die_boundary

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

write_db $results/4_pins.odb
