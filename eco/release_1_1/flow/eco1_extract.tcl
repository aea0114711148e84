source [file dirname [info script]]/eco1_setup.tcl

# openroad, which reads the layout as DEF
set stage $::env(ECO_STAGE)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram_master.lef
read_def $results/$stage.def
extract_corner_spefs $stage
