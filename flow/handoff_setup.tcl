set platform_dir $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set results $::env(LAYOUT_DIR)
set views $::env(VIEWS_DIR)
file mkdir $views

# the libraries that sign-off times with, so that every view agrees with its figures
set corner_libs(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set corner_libs(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib]

proc read_platform_lefs {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  read_lef $::platform_dir/lef/$::sram_master.lef
}

# one corner a session
proc read_corner {corner} {
  if {![info exists ::corner_libs($corner)]} {
    error "unknown corner $corner"
  }
  foreach lib $::corner_libs($corner) {
    read_liberty $lib
  }
}

proc corner_spef {corner} {
  return $::views/${::design}_$corner.spef
}

# a view is a mode, with the grade where the mode's SDC depends on it (func_118mhz, shift)
proc handoff_sdc {view corner} {
  return $::views/${::design}_${view}_$corner.sdc
}
