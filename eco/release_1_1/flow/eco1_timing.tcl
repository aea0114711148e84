source [file dirname [info script]]/eco1_setup.tcl

set stage $::env(ECO_STAGE)
set mode $::env(ECO_MODE)
read_eco_stage $stage
read_corner_spefs $stage
mode_timing $mode
eco_timing_report $stage $mode
