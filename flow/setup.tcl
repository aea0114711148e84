set_thread_count 4

set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

# Sign-off times with the platform's Liberty, which reads about 0.25 ns of setup and 15 ps of
# fast hold worse than the kit's own copy, so the flow times and repairs with the same files.
set lib_dir $::env(PLATFORM_DIR)/lib
set results $::env(LAYOUT_DIR)
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# The LEFs are the platform's, with which sign-off reads the DEF. The kit's own technology
# LEF names the top via rules differently, and a DEF written with it cannot be read there.
proc read_libraries {} {
  global lib_dir sram_master
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/sg13g2_tech.lef
  read_lef $lef_dir/sg13g2_stdcell.lef
  read_lef $lef_dir/$sram_master.lef
  read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $lib_dir/${sram_master}_slow_1p08V_125C.lib
}

proc read_stage {name} {
  read_libraries
  read_db $::results/$name.odb
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Names inside the core start with its instance path, which is empty where the core is the
# top. A script that looks for the core's registers takes this prefix off first.
if {![info exists ::env(CORE_PATH)]} {
  error "CORE_PATH is not set; it is empty where the core is the top"
}
set core_path $::env(CORE_PATH)

# name of an instance inside the core, without the core's path, or nothing outside it
proc core_name {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {![string equal -length [string length $::core_path] $::core_path $name]} {
    return {}
  }
  return [string range $name [string length $::core_path] end]
}

# SRAM k is the instance of line k, u_linebuf.g_line[k]
proc sram_index {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {g_line\[(\d+)\]} $name -> index]} {
    error "cannot tell the line of SRAM $name"
  }
  return $index
}

# SRAMs in line order
proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend found [list [sram_index $inst] $inst]
    }
  }
  set found [lsort -integer -index 0 $found]
  for {set k 0} {$k < [llength $found]} {incr k} {
    if {[lindex $found $k 0] != $k} {
      error "SRAM lines are not numbered 0 to [expr {[llength $found] - 1}]"
    }
  }
  return [lmap entry $found {lindex $entry 1}]
}

# Two SRAMs a column, from the west, with the strips facing each other. The columns
# snake (0 north, 1 south, 2 south, 3 north, ...), so that every cascade write runs
# either straight across the channel or along one strip.
# Six SRAMs take two columns. The west one holds four, north to south, with a
# back-to-back pair at mid-height between the strips, so that it has two half-channels.
# The east one holds the last two and one full channel for the window stack.
proc sram_place {k {count 4}} {
  if {$count == 6} {
    set slot [lindex {north pair_upper pair_lower south north south} $k]
    set column [expr {$k < 4 ? 0 : 1}]
  } else {
    set column [expr {$k / 2}]
    set slot [expr {$k % 2 == $column % 2 ? "north" : "south"}]
  }
  return [list $column $slot [sram_orient $slot]]
}

# pins face the channel: R0 faces south, MX north
proc sram_orient {slot} {
  return [expr {$slot in {north pair_lower} ? "R0" : "MX"}]
}

# the column whose channel holds the window stack, and the SRAM whose bands it takes
proc window_column {count} {
  return [expr {$count == 6 ? 1 : 0}]
}

proc window_sram {count} {
  return [expr {$count == 6 ? 4 : 0}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

# A pattern that matches nothing is an error here, not the usual warning, so a stale
# constraint stops the flow. Queries with -quiet are left alone. An SDC that sets
# core_path must give the flow's own, or its inner pins would name another top.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set flow_core_path $::core_path
  unset ::core_path
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  set sdc_core_path [expr {[info exists ::core_path] ? $::core_path : $flow_core_path}]
  set ::core_path $flow_core_path
  if {$failed} {
    error $message
  }
  if {$sdc_core_path ne $flow_core_path} {
    error "$file sets core_path '$sdc_core_path', but the flow's CORE_PATH is '$flow_core_path'"
  }
}

proc read_timing {} {
  read_constraints $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc check_constrained {} {
  utl::redirectStringBegin
  check_setup -unconstrained_endpoints -verbose
  set text [utl::redirectStringEnd]
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count] && $count > 0} {
    puts $text
    error "$count unconstrained endpoints"
  }
}

proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins unconnected, first [lindex $loose 0]"
  }
  check_power_grid -net VDD -floorplanning -error_file $::reports/power_grid_VDD.rpt
  check_power_grid -net VSS -floorplanning -error_file $::reports/power_grid_VSS.rpt
}

# one spare group: name, cell and tied inputs
# Two of each simple gate, a multiplexer and a buffer cover a small logic fix, and two
# flops a new register or pipeline stage. The flops are plain ones, since every scan flop
# must be on a chain and a spare is on none. Every input but a clock is held low by a tie
# cell, which keeps the flops in reset.
set spare_cells {
  nand2_0 sg13g2_nand2_1 {A B}
  nand2_1 sg13g2_nand2_1 {A B}
  nor2_0 sg13g2_nor2_1 {A B}
  nor2_1 sg13g2_nor2_1 {A B}
  inv_0 sg13g2_inv_1 {A}
  inv_1 sg13g2_inv_1 {A}
  mux2_0 sg13g2_mux2_1 {A0 A1 S}
  buf_0 sg13g2_buf_2 {A}
  flop_0 sg13g2_dfrbpq_1 {D RESET_B}
  flop_1 sg13g2_dfrbpq_1 {D RESET_B}
}

# spare cells apart from the logic, with their places, for the integration notes
proc write_spares {file} {
  set record [open $file w]
  puts $record "group\tinstance\tcell\tx\ty"
  set count 0
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      continue
    }
    set box [$inst getBBox]
    puts $record [format "%d\t%s\t%s\t%.2f\t%.2f" $group [$inst getName] [[$inst getMaster] getName] \
      [microns [$box xMin]] [microns [$box yMin]]]
    incr count
    lappend groups $group
  }
  close $record
  puts "spare cells: $count in [llength [lsort -unique $groups]] groups, listed in $file"
}
