source [file dirname [info script]]/setup.tcl

set stage $::env(EXTRACT_STAGE)
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $lef_dir/$sram_master.lef
read_def $results/$stage.def

# via resistance
# The platform's technology LEF has none, so each cut layer takes the value of the kit's
# own technology LEF, as sign-off does.
set kit_lef [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
set cuts {}
foreach line [split [read $kit_lef] \n] {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s+TYPE\s+CUT} $line]} {
    dict set cuts $layer ""
  } elseif {[dict exists $cuts $layer] && [regexp {^\s+RESISTANCE ([0-9.]+)} $line -> ohms]} {
    dict set cuts $layer $ohms
  }
}
close $kit_lef
dict for {name ohms} $cuts {
  if {$ohms eq ""} {
    error "no resistance for cut layer $name in the kit's technology LEF"
  }
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

# sign-off's corners: capacitance 12% above nominal at slow and 12% below at fast
# The nominal extraction is written once and each corner scales it by its capacitance
# unit, as sign-off does. adjust_rc after a second extraction in one session gave the
# fast corner 0.79 of nominal rather than 0.88.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/${stage}_nominal.spef
set file [open $results/${stage}_nominal.spef]
set nominal [read $file]
close $file
foreach corner {slow fast} scale {1.12 0.88} {
  if {[regsub {\n\*C_UNIT 1 PF\n} $nominal "\n*C_UNIT $scale PF\n" scaled] != 1} {
    error "no capacitance unit of 1 PF in the SPEF of $stage"
  }
  set file [open $results/${stage}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
file delete $results/${stage}_nominal.spef
