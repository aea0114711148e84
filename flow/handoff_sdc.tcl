source [file dirname [info script]]/handoff_setup.tcl

set view $::env(VIEW_NAME)
set mode $::env(VIEW_MODE)
set sdc $::env(VIEW_SDC)
set corner $::env(VIEW_CORNER)

read_platform_lefs
read_corner $corner
read_db $results/final.odb
read_spef [corner_spef $corner]

# commands carried into the hand-off SDC
set carried {
  create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_timing_derate set_driving_cell set_drive
  set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_case_analysis set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout set_clock_gating_check set_logic_zero set_logic_one
}
# Tcl that may stand around them in the source
set glue {set if source foreach}

# Each call made straight from the constraints is recorded with its words as given.
# Calls that the sign-off helper makes inside its own procedures are not.
set calls {}
foreach command $carried {
  rename ::$command ::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    if {[info level] == 1} {
      lappend ::calls [list COMMAND $args]
    }
    uplevel 1 [list ::real_COMMAND {*}$args]
  }]
}

# words for the SDC, with objects named again; a whole bus is written with [*]
proc object_word {word} {
  if {![regexp {^(\s*_[0-9a-f]+_p_(\w+))+\s*$} $word -> _ type]} {
    return [list $word]
  }
  switch $type {
    Port { set query get_ports }
    Pin { set query get_pins }
    Clock { set query get_clocks }
    Instance { set query get_cells }
    Net { set query get_nets }
    LibertyCell { set query get_lib_cells }
    default { error "cannot name a $type in the hand-off SDC" }
  }
  if {$type eq "Clock"} {
    set names [lmap object $word { get_name $object }]
  } else {
    set names [lmap object $word { get_full_name $object }]
  }
  if {$type eq "Port"} {
    set names [bus_names $names]
  }
  if {[llength $names] == 1 && [string is wordchar [lindex $names 0]]} {
    return "\[$query [lindex $names 0]\]"
  }
  return "\[$query {[join $names]}\]"
}

proc bus_names {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      dict lappend buses $base $name
    }
  }
  set kept {}
  dict for {base bits} $buses {
    if {[llength $bits] == [llength [get_ports -quiet "$base\[*\]"]]} {
      lappend kept "$base\[*\]"
      set whole($base) 1
    }
  }
  foreach name $names {
    if {!([regexp {^(.+)\[\d+\]$} $name -> base] && [info exists whole($base)])} {
      lappend kept $name
    }
  }
  return $kept
}

# The clock arrival at a reference pin, late for a -max delay and early for -min. An
# input budget starts that much after the clock port's edge, and an output budget ends
# that much after it, so each becomes a plain delay from the port.
proc reference_arrival {pin clock side} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  return [expr {$side eq "max" ? $late : $early}]
}

proc port_delay_lines {command words} {
  set reference [lsearch -exact $words -reference_pin]
  if {$reference < 0} {
    return [list [join [concat $command [lmap word $words { object_word $word }]]]]
  }
  set pin [lindex $words $reference+1]
  set words [lreplace $words $reference $reference+1]
  set clock [get_name [get_clocks [lindex $words [lsearch -exact $words -clock]+1]]]
  set sides [lmap side {max min} { if {"-$side" in $words} { set side } else continue }]
  if {![llength $sides]} {
    set sides {max min}
  }
  set words [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
  set delay [lindex $words end-1]
  set lines {}
  foreach side $sides {
    set arrival [reference_arrival $pin $clock $side]
    set value [format %.4f [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]]
    set line [concat $command -$side [lrange $words 0 end-2] $value]
    lappend line [object_word [lindex $words end]]
    lappend lines [join $line]
  }
  return $lines
}

# The constraints are read one command at a time, so that each recorded call keeps the
# comment above it. A command without variables is written as it stands.
set written {}
set pending {}
proc replay {file} {
  set source [open $file]
  set text [read $source]
  close $source
  set command ""
  foreach line [split $text \n] {
    if {$command eq ""} {
      if {[string trim $line] eq ""} {
        if {![llength $::pending] || [lindex $::pending end] ne ""} {
          lappend ::pending ""
        }
        continue
      }
      if {[string match "#*" [string trim $line]]} {
        lappend ::pending [string trim $line]
        continue
      }
    }
    append command $line \n
    if {[info complete $command]} {
      run_command $file [string trim $command]
      set command ""
    }
  }
  if {$command ne ""} {
    error "$file ends inside a command"
  }
}

proc run_command {file command} {
  regexp {^(\S+)\s*(.*)$} $command -> name rest
  if {$name eq "source"} {
    set path [uplevel #0 [list subst $rest]]
    if {[file tail $path] eq "sdc.tcl" && [file tail [file dirname $path]] eq "signoff"} {
      uplevel #0 [list source $path]
    } else {
      set script [info script]
      info script $path
      replay $path
      info script $script
    }
    return
  }
  if {$name ni $::carried && $name ni $::glue} {
    error "$file: $name cannot be carried into the hand-off SDC"
  }
  set ::calls {}
  uplevel #0 $command
  if {![llength $::calls]} {
    return
  }
  if {[llength $::pending]} {
    foreach text $::pending {
      lappend ::written [list line $text]
    }
    set ::pending {}
  }
  set verbatim [expr {[llength $::calls] == 1 && ![regexp {[$]|\{\*\}} $command]}]
  foreach call $::calls {
    lassign $call called words
    if {$called in {set_input_delay set_output_delay}} {
      lappend ::written [list delay $called $words]
    } elseif {$verbatim} {
      lappend ::written [list line $command]
    } else {
      lappend ::written [list line [join [concat $called [lmap word $words { object_word $word }]]]]
    }
  }
}

set ::clock_tree_built 1
info script $sdc
replay $sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
read_spef [corner_spef $corner]

# port delays are resolved once the parasitics are read again after the loads
set out [open [handoff_sdc $view $corner] w]
puts $out "# $mode mode of $design at the $corner corner, written by flow/handoff_sdc.tcl from"
puts $out "# $sdc on the routed layout. Port delays count from the clock ports"
puts $out "# and include this layout's clock insertion delay at the $corner corner."
puts $out ""
foreach entry $written {
  if {[lindex $entry 0] eq "delay"} {
    puts $out [join [port_delay_lines {*}[lrange $entry 1 end]] \n]
  } else {
    puts $out [lindex $entry 1]
  }
}
puts $out ""
puts $out "# the clock tree is built"
puts $out "set_propagated_clock \[all_clocks\]"
close $out

puts "setup [format %.4f [worst_slack -max]] hold [format %.4f [worst_slack -min]]"
