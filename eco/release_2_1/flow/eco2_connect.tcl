source [file dirname [info script]]/eco2_setup.tcl

read_eco_stage start slow
set block [ord::get_db_block]

# nets and pins of the change
proc register_output {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern"
  }
  return [[[lindex $found 0] findITerm Q] getNet]
}

proc register_input {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
      return [[$inst findITerm D] getNet]
    }
  }
  error "no register matches $pattern"
}

proc register_d_pin {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
      return [$inst findITerm D]
    }
  }
  error "no register matches $pattern"
}

# the input pin of the buffer that drives an output port
proc port_buffer_pin {port} {
  set driver [net_driver [[$::block findBTerm $port] getNet]]
  if {$driver eq {} || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "output $port is not driven by a buffer"
  }
  return [[$driver getInst] findITerm A]
}

# decode terms of the register file, found by their logic function (flow/eco2_terms.py)
set terms {}
set file [open $::env(ECO_TERMS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] term name
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "term $term: net $name is not in the database"
  }
  dict lappend terms $term $net
}
close $file

set valid [register_output u_stream_out.valid_q*]

# Each change lists the spare cells it takes by role and type, the pins of those cells with
# the net each joins (an existing net, or @role for the output of another of its cells), and
# the existing pins that move onto one of its outputs. A list of nets is a term with several
# nets, of which the one nearest the chosen group is used.
set changes [list \
  m_axis_tuser [dict create \
    cells {nand nand2 inv inv buffer buf} \
    pins [list nand A [register_output {u_stream_out.beat_q\[20\]*}] nand B $valid inv A @nand buffer A @inv] \
    moves [list [port_buffer_pin m_axis_tuser] @buffer]] \
  m_axis_tlast [dict create \
    cells {nand nand2 inv inv buffer buf} \
    pins [list nand A [register_output {u_stream_out.beat_q\[21\]*}] nand B $valid inv A @nand buffer A @inv] \
    moves [list [port_buffer_pin m_axis_tlast] @buffer]] \
  revision [dict create \
    cells {access nand2 select nor2 read_inverse nand2 read inv data mux2 error_inverse inv error nor2} \
    pins [list \
      access A [dict get $terms read] access B [dict get $terms middle_two] \
      select A [dict get $terms high_nonzero] select B @access \
      read_inverse A @select read_inverse B [dict get $terms low_two] \
      read A @read_inverse \
      data S @read data A1 @read data A0 [register_input {u_regfile.prdata\[0\]*}] \
      error_inverse A [register_input u_regfile.pslverr*] \
      error A @error_inverse error B @read] \
    moves [list [register_d_pin {u_regfile.prdata\[0\]*}] @data [register_d_pin u_regfile.pslverr*] @error]] \
]

# spare cells by group, with the members that are still free: every input on a tie cell
# and no load on the output
set spare_types {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 mux2 sg13g2_mux2_1 buf sg13g2_buf_2}
set free {}
set group_boxes {}
set group_centre {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group type]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend group_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![dict exists $spare_types $type]} {
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $spare_types $type]} {
    error "spare [$inst getName] is [[$inst getMaster] getName]"
  }
  set usable 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set driver [net_driver [$iterm getNet]]
      if {$driver eq {} || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set usable 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set usable 0
    }
  }
  if {$usable} {
    dict lappend free $group,$type $inst
  }
}
dict for {group boxes} $group_boxes {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
  }
  dict set group_centre $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# a pin onto another net; dont_touch on the cell or the nets refuses that, so it is lifted
# for the move and set again after it
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set nets [list $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend nets [$iterm getNet]
  }
  set held [list [$inst isDoNotTouch] [lmap held_net $nets {$held_net isDoNotTouch}]]
  $inst setDoNotTouch 0
  foreach held_net $nets {
    $held_net setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $held 0]
  foreach held_net $nets value [lindex $held 1] {
    $held_net setDoNotTouch $value
  }
}

# the library's fanout limit, which a new load must not break
set fanout_limit 8

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The wire a change adds in a group: from the group to the driver of each existing net that
# it reads, and to each pin that it moves. Of a term's nets the nearest is taken.
proc added_wire {change group} {
  set centre [dict get $::group_centre $group]
  set total 0
  foreach {role pin source} [dict get $change pins] {
    if {[string index $source 0] eq "@"} {
      continue
    }
    set best Inf
    foreach net $source {
      if {[load_count $net] >= $::fanout_limit} {
        continue
      }
      set best [expr {min($best, [distance $centre [pin_point [net_driver $net]]])}]
    }
    set total [expr {$total + $best}]
  }
  foreach {iterm target} [dict get $change moves] {
    set total [expr {$total + [distance $centre [pin_point $iterm]]}]
  }
  return $total
}

proc group_fits {change group} {
  set needed {}
  foreach {role type} [dict get $change cells] {
    dict incr needed $type
  }
  dict for {type count} $needed {
    if {![dict exists $::free $group,$type] || [llength [dict get $::free $group,$type]] < $count} {
      return 0
    }
  }
  return 1
}

# each change in turn takes the group that fits it with the least added wire
set used [open $results/spares_used.tsv w]
puts $used "group\tinstance\tmaster\tpin\tnet\tuse"
set touched {}
set choice [open $reports/1_connect_groups.txt w]
foreach {name change} $changes {
  set best {}
  set best_wire Inf
  foreach group [lsort -integer [dict keys $group_centre]] {
    if {![group_fits $change $group]} {
      continue
    }
    set wire [added_wire $change $group]
    puts $choice [format "%-13s group %2d adds %7.1f um" $name $group [microns $wire]]
    if {$wire < $best_wire} {
      set best $group
      set best_wire $wire
    }
  }
  if {$best eq {}} {
    error "no spare group has the cells of $name"
  }
  puts $choice [format "%-13s takes group %d, %.1f um" $name $best [microns $best_wire]]
  puts [format "%s takes spare group %d, about %.0f um of added wire" $name $best [microns $best_wire]]
  set centre [dict get $group_centre $best]

  # cells of the group by role, and a new net on each output
  set cell {}
  set output {}
  foreach {role type} [dict get $change cells] {
    set list [dict get $free $best,$type]
    set inst [lindex $list 0]
    dict set free $best,$type [lrange $list 1 end]
    dict set cell $role $inst

    set net [odb::dbNet_create $block eco2_${name}_$role]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        reconnect $iterm $net
      }
    }
    dict set output $role $net
    lappend touched [$net getName]
  }

  # inputs off their tie cells
  foreach {role pin source} [dict get $change pins] {
    set iterm [[dict get $cell $role] findITerm $pin]
    if {[string index $source 0] eq "@"} {
      set net [dict get $output [string range $source 1 end]]
    } else {
      set net {}
      set near Inf
      foreach candidate $source {
        if {[load_count $candidate] >= $fanout_limit} {
          continue
        }
        set length [distance $centre [pin_point [net_driver $candidate]]]
        if {$length < $near} {
          set net $candidate
          set near $length
        }
      }
    }
    if {$net eq {}} {
      error "$name: every net of the term on $role/$pin already drives $fanout_limit loads"
    }
    lappend touched [[$iterm getNet] getName] [$net getName]
    reconnect $iterm $net
  }

  # existing pins onto the change's outputs
  foreach {iterm target} [dict get $change moves] {
    set net [dict get $output [string range $target 1 end]]
    lappend touched [[$iterm getNet] getName] [$net getName]
    puts $choice [format "%-13s moves %s/%s from %s to %s" $name [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [[$iterm getNet] getName] [$net getName]]
    reconnect $iterm $net
  }

  # the report of used spares: every pin that the change connected
  dict for {role inst} $cell {
    regexp {^spare_(\d+)_} [$inst getName] -> group
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      if {[$iterm isInputSignal] && $driver ne {} &&
          [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      puts $used [join [list $group [$inst getName] [[$inst getMaster] getName] \
        [[$iterm getMTerm] getName] [[$iterm getNet] getName] $name] \t]
    }
  }
}
close $used
close $choice

set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[load_count $net] > $fanout_limit} {
    error "net $name drives [load_count $net] loads, over the limit of $fanout_limit"
  }
}
set file [open $results/1_connect_touched.txt w]
puts $file [join $touched \n]
close $file
puts "[llength $touched] nets touched"

write_eco_stage 1_connect
