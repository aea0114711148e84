source [file dirname [info script]]/setup.tcl

read_libraries
if {[info exists ::env(SLICE_DEF)]} {
  set database $::env(SLICE_DEF)
  read_def $database
} else {
  set database [expr {[info exists ::env(SLICE_DB)] ? $::env(SLICE_DB) : "$results/9_place.odb"}]
  read_db $database
}
set block [ord::get_db_block]

# slices as the slice step fixed them
set record [open $results/slices.tsv]
gets $record
set slices [dict create]
while {[gets $record line] >= 0} {
  lassign [split $line \t] k i j stack name x y left right centre
  dict lappend slices "$k $i $j" [list $name $x $y $centre]
}
close $record

set stage [file rootname [file tail $database]]
set report [open $reports/[expr {$stage eq "9_place" ? "slices" : "slices_$stage"}].rpt w]
puts $report "# [file tail $database]"
puts $report [format "%-4s %-3s %-4s %5s %9s %9s %10s %10s" sram bit lane cells band_um offset_um moved_um missing]
set widest 0.0
set farthest 0.0
set missing_total 0
set banks [dict create]
dict for {key members} $slices {
  lassign $key k i j
  set x0 1e9
  set x1 -1e9
  set moved 0.0
  set missing 0
  foreach member $members {
    lassign $member name x y centre
    set inst [$block findInst $name]
    set bank [string range [string map {\\ {}} $name] [string length $core_path] end]
    regexp {^[^\[]+} $bank bank
    dict incr banks $bank 0
    if {$inst eq "NULL"} {
      incr missing
      continue
    }
    dict incr banks $bank
    set box [$inst getBBox]
    set x0 [expr {min($x0, [microns [$box xMin]])}]
    set x1 [expr {max($x1, [microns [$box xMax]])}]
    set moved [expr {max($moved, abs([microns [$box xMin]] - $x) + abs([microns [$box yMin]] - $y))}]
  }
  set band [expr {$x1 - $x0}]
  set offset [expr {($x0 + $x1) / 2 - $centre}]
  set widest [expr {max($widest, $band)}]
  set farthest [expr {max($farthest, $moved)}]
  incr missing_total $missing
  puts $report [format "%-4d %-3d %-4d %5d %9.2f %9.2f %10.2f %10d" $k $i $j [llength $members] $band $offset $moved $missing]
}

# placed registers by bank, inside the core
puts $report [format "%-36s %8s" bank placed]
set placed_total 0
foreach bank [lsort [dict keys $banks]] {
  puts $report [format "%-36s %8d" $bank [dict get $banks $bank]]
  puts [format "bank %-36s %5d registers placed" $bank [dict get $banks $bank]]
  incr placed_total [dict get $banks $bank]
}
set summary [format "slices %d, %d registers placed in %d banks, widest band %.2f um, largest displacement %.2f um, missing registers %d" \
  [dict size $slices] $placed_total [dict size $banks] $widest $farthest $missing_total]
puts $report "# $summary"
close $report
puts $summary

if {$widest > 40.0 || $farthest > 0.0 || $missing_total > 0} {
  error "slices break the 40 um band or moved: $summary"
}
