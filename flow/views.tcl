source [file dirname [info script]]/backend_setup.tcl

# one session for each corner, because a model written with several corners loaded
# mixes their clock-to-output times
set corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views

read_corner_libraries $corner
read_db $results/final.odb

# The port drivers of the SDC would be counted into every arc of the model, so the
# views are written from a copy of the constraints without them.
set sdc_dir [file dirname $::env(SDC)]
set source [open $sdc_dir/common.sdc]
set text [read $source]
close $source
set copy [open $views/common.sdc w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $copy
file copy -force $::env(SDC) $views/[file tail $::env(SDC)]
set ::env(SDC) $views/[file tail $::env(SDC)]
clock_timing
read_spef $results/final.spef

write_timing_model -corner $corner -library_name espalier_shp_$corner $views/espalier_shp_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/espalier_shp.lef
}
