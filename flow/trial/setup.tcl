set_thread_count 4

set design $::env(DESIGN)
set views $::env(TRIAL_VIEWS)
set trial $::env(TRIAL_DIR)
set reports $trial/reports
file mkdir $reports
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_libs(slow) $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(fast) $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# the platform's technology and cells, and the block as a chip team gets it
proc read_trial_libraries {} {
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/sg13g2_tech.lef
  read_lef $lef_dir/sg13g2_stdcell.lef
  read_lef $::views/$::design.lef
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc block_instance {} {
  set inst [[ord::get_db_block] findInst u_shp]
  if {$inst eq "NULL"} {
    error "the trial top has no instance u_shp"
  }
  return $inst
}

# shapes of one supply pin of the placed block, on the chip's coordinates
proc block_supply_boxes {net} {
  set inst [block_instance]
  set transform [$inst getTransform]
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      $transform apply $rect
      lappend boxes [list [[$geometry getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

# special wire boxes of a net on one layer, as {xmin ymin xmax ymax}
proc net_wire_boxes {net layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}
