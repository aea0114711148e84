source [file dirname [info script]]/eco1_setup.tcl

# Repair of what the change touched, in one mode, on sign-off's libraries and parasitics.
# A hold miss at a touched endpoint gets a delay cell in front of that pin alone. A setup
# miss or a broken limit on a touched net stops the stage, because its fix would reach
# into paths of release 1.0.
set mode $::env(ECO_MODE)
set start_stage $::env(ECO_STAGE)
set stage $::env(ECO_NEXT_STAGE)
read_eco_stage $start_stage
read_corner_spefs $start_stage
mode_timing $mode
eco_timing_report ${start_stage} $mode
set block [ord::get_db_block]

set touched_pins {}
set touched_names [touched_nets $start_stage]
foreach name $touched_names {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend touched_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

foreach corner $corners {
  foreach path [find_timing_paths -path_delay max -to $touched_pins -slack_max 0 -corner $corner] {
    error [format "setup miss of %.3f ns at %s at the %s corner" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] $corner]
  }
}

set touched_pin_names {}
foreach name $touched_names {
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    lappend touched_pin_names [get_full_name $pin]
  }
}
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violators [utl::redirectStringEnd]
set broken {}
foreach line [split $violators \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] && $pin in $touched_pin_names} {
    lappend broken $pin
  }
}
if {[llength $broken]} {
  error "limits broken on touched nets: [join $broken {, }]"
}

# hold
# The margin stands for the difference between this extraction and sign-off's own.
set hold_margin 0.02
set repairs {}
set hold_paths [find_timing_paths -path_delay min -to $touched_pins -slack_max $hold_margin \
  -group_path_count 100 -endpoint_path_count 1]
if {[llength $hold_paths]} {
  free_runs
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  global_route -start_incremental
  foreach path $hold_paths {
    set pin [get_property $path endpoint]
    set index [expr {[llength $repairs] + 1}]
    set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
      -buffer_name eco1_hold_$mode$index -net_name eco1_net_hold_$mode$index]
    set inst [$block findInst [get_full_name $cell]]
    lassign [centre [[$block findITerm [get_full_name $pin]] getInst]] x y
    place_cell $inst $x $y
    lappend repairs [format "%s %.3f %s" [get_full_name $pin] [get_property $path slack] [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched_names [[$iterm getNet] getName]
      }
    }
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
  if {[file exists $reports/${stage}_drc.rpt] && [file size $reports/${stage}_drc.rpt] > 0} {
    error "the router left violations, see $reports/${stage}_drc.rpt"
  }
  if {[check_antennas -report_file $reports/${stage}_antenna.rpt] > 0} {
    error "antenna violations after the hold repair"
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}

set file [open $reports/$stage.txt w]
puts $file "# $mode: [llength $repairs] hold repairs (endpoint, slack before in ns, delay cell)"
puts $file [join $repairs \n]
puts $file "# removed fill"
puts $file [join [lsort $removed_fill] \n]
close $file
puts "$mode: [llength $repairs] hold repairs"

set file [open $results/${stage}_touched.txt w]
puts $file [join [lsort -unique $touched_names] \n]
close $file
write_eco_stage $stage
