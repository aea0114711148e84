source [file dirname [info script]]/handoff_setup.tcl

# One session for each view and corner. A model written with several corners loaded
# takes the slow clock-to-output at every corner.
set view $::env(VIEW_NAME)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

read_platform_lefs
read_corner $corner
read_db $results/final.odb

# The port drivers would be counted into every arc of the model, so it is written from a
# copy of the hand-off SDC without them.
set source [open [handoff_sdc $view $corner]]
set text [read $source]
close $source
set model_sdc $views/model_${view}_$corner.sdc
set copy [open $model_sdc w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $copy
read_sdc $model_sdc

read_spef [corner_spef $corner]

# The library is named by mode and corner alone, so that the models of the two grades can
# be compared whole and either one handed over for both.
write_timing_model -library_name ${design}_${mode}_$corner $views/${design}_${view}_$corner.lib
