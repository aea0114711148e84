set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $lef_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)
set_thread_count 4

# the routing stage's layers and capacity cuts
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route

# congestion over the cells, without wires or labels
set hidden {Layers/Metal2 Layers/Metal3 Layers/Metal4 Layers/Metal5 Layers/TopMetal1 Layers/TopMetal2
  Layers/TopVia1 Layers/TopVia2 Layers/Via4 Misc/Instances/Names}
set options [list -display_option [list {Heat Maps/Routing Congestion} true]]
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $::env(PICTURE)
set table [file rootname $::env(PICTURE)].csv
gui::dump_heatmap Routing $table

# window stack, where the words of every line meet, against the rest of the core
set window {1e9 1e9 -1e9 -1e9}
set record [open $::env(SLICES)]
gets $record
while {[gets $record line] >= 0} {
  lassign [split $line \t] k bit lane stack name x y left right
  if {$stack eq "window"} {
    lassign $window x0 y0 x1 y1
    set window [list [expr {min($x0, $left)}] [expr {min($y0, $y)}] [expr {max($x1, $right)}] [expr {max($y1, $y + 3.78)}]]
  }
}
close $record
lassign $window wx0 wy0 wx1 wy1
if {$wx0 > $wx1} {
  error "slices.tsv has no window stack"
}
set srams {}
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend srams [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]
  }
}

# gcells over an SRAM are full by their blockages and are left out
set sums {window 0.0 rest 0.0}
set counts {window 0 rest 0}
set peaks {window 0.0 rest 0.0}
set crowded {window 0 rest 0}
set record [open $table]
gets $record
while {[gets $record line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set covered 0
  foreach box $srams {
    lassign $box s0 t0 s1 t1
    if {$x >= $s0 && $x <= $s1 && $y >= $t0 && $y <= $t1} {
      set covered 1
    }
  }
  if {$covered} {
    continue
  }
  set area [expr {$x >= $wx0 && $x <= $wx1 && $y >= $wy0 && $y <= $wy1 ? "window" : "rest"}]
  dict set sums $area [expr {[dict get $sums $area] + $value}]
  dict incr counts $area
  dict set peaks $area [expr {max([dict get $peaks $area], $value)}]
  if {$value >= 90.0} {
    dict incr crowded $area
  }
}
close $record
foreach area {window rest} {
  if {[dict get $counts $area] == 0} {
    error "the congestion map has no gcell in the $area"
  }
}
puts [format "congestion map: window stack (%.0f, %.0f) to (%.0f, %.0f) um mean %.1f%%, peak %.1f%%, %.1f%% of gcells at 90%% or more;\
  elsewhere off the SRAMs mean %.1f%%, peak %.1f%%, %.1f%% at 90%% or more" \
  $wx0 $wy0 $wx1 $wy1 \
  [expr {[dict get $sums window] / [dict get $counts window]}] [dict get $peaks window] \
  [expr {100.0 * [dict get $crowded window] / [dict get $counts window]}] \
  [expr {[dict get $sums rest] / [dict get $counts rest]}] [dict get $peaks rest] \
  [expr {100.0 * [dict get $crowded rest] / [dict get $counts rest]}]]
