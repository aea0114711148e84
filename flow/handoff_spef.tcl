source [file dirname [info script]]/handoff_setup.tcl

set corner $::env(VIEW_CORNER)

read_platform_lefs
read_def $results/final.def

# The platform's technology LEF has no via resistance, so the kit's values are taken
# from its own technology LEF, as sign-off does.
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
  puts "cut layer $name: $ohms ohm"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# sign-off's extraction corners: capacitance 12% above nominal at slow, 12% below at fast,
# and nominal at the typical corner
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -gndc_factor $scale -cc_factor $scale
write_spef [corner_spef $corner]
