source [file dirname [info script]]/setup.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# area of the scan netlist
proc scan_twin {master} {
  if {[regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> base]} {
    return [[ord::get_db] findMaster sg13g2_s$base]
  }
  return $master
}

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {$twin ne $master} {
    incr flops
  }
}

# core for 52% at 1.6:1 east-west, on the site and row grids
set utilization 0.52
set aspect 1.6
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]

# margins on the track and row grids
set margin_x 10.08
set margin_y 11.34
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set report [open $reports/floorplan.txt w]
puts $report [format "scan_flops %d" $flops]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "core_area_um2 %.0f" [expr {$core_width * $core_height}]]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "die_area_um2 %.0f" [expr {$die_width * $die_height}]]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [read [open $reports/floorplan.txt]]

write_db $results/1_floorplan.odb
