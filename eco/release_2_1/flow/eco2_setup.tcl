source [file dirname [info script]]/backend_setup.tcl

set start_db $::env(ECO_START_DB)

proc read_eco_stage {name {corners {slow fast}}} {
  read_corner_libraries $corners
  if {$name eq "start"} {
    read_db $::start_db
  } else {
    read_db $::results/$name.odb
  }
}

proc write_eco_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# nets that the ECO created or whose pins it changed, kept from stage to stage
proc touched_nets {stage} {
  set file [open $::results/${stage}_touched.txt]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc fill_cell {inst} {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}
