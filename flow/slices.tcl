source [file dirname [info script]]/setup.tcl

read_stage 5_power_grid
set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set site_width 0.48
set row_height 3.78

# window size from the SRAM count
set srams [sram_instances]
set lines [llength $srams]
set window_rows [expr {$lines + 1}]
set window_columns [expr {$lines + 2}]
set window_sram [window_sram $lines]

# SRAM word bit of pixel bit i, lane j and phase
proc word_bit {i j phase} {
  return [expr {6 * $i + 3 * $j + $phase + ($i >= 5 ? 2 : 0)}]
}

# pixel bit, lane and phase of a 60-bit packed word bit (SRAM bits without the four zero bits)
proc packed_bit {bit} {
  return [list [expr {$bit / 6}] [expr {($bit % 6) / 3}] [expr {$bit % 3}]]
}

# register groups: each gives {SRAM bit lane stack rank}, and packed arrays come out of
# synthesis with one flat index
proc read_word {index} {
  lassign [packed_bit [expr {$index % 60}]] i j phase
  return [list [expr {$index / 60}] $i $j pins $phase]
}

# Behind a rotation select the words no longer belong to one SRAM, so they join the
# window stack beside the row that they feed (row LINES-1-m for line m).
# With six lines every select input reaches six rows, and the select's multiplexers
# gather where the read words arrive, at mid-height. The held words and their pairs
# then form one block, in line order, so that the select's outputs stay short and only
# each row's pixel pair runs up or down the stack. The block follows window row 1, which
# brings its middle nearest the mean height of the six SRAMs' read registers, where the
# read words from north and south meet (both are printed below).
proc beside_row {line rank} {
  if {$::lines == 6} {
    set order [expr {$::window_rows - 1 - 1}]
    return [expr {100 * $order + 5 * $line + $rank}]
  }
  set row [expr {$::lines - 1 - $line}]
  return [expr {100 * ($::window_rows - 1 - $row) + $rank}]
}

proc write_word {bit} {
  lassign [packed_bit $bit] i j phase
  if {[llength $::write_lines] == 1} {
    return [list [lindex $::write_lines 0] $i $j pins [expr {3 + $phase}]]
  }
  return [list $::window_sram $i $j window [expr {70 + $phase}]]
}

proc next_word {index} {
  lassign [packed_bit [expr {$index % 60}]] i j phase
  set line [expr {$index / 60}]
  if {$::rotated} {
    return [list $::window_sram $i $j window [beside_row $line [expr {70 + $phase}]]]
  }
  return [list $line $i $j pins [expr {6 + $phase}]]
}

proc middle_pair {index} {
  set bit [expr {$index % 20}]
  set line [expr {$index / 20}]
  if {$::rotated} {
    return [list $::window_sram [expr {$bit % 10}] [expr {$bit / 10}] window [beside_row $line 73]]
  }
  return [list $line [expr {$bit % 10}] [expr {$bit / 10}] pins 9]
}

proc last_pair {index} {
  set bit [expr {$index % 20}]
  set line [expr {$index / 20}]
  if {$::rotated} {
    return [list $::window_sram [expr {$bit % 10}] [expr {$bit / 10}] window [beside_row $line 74]]
  }
  return [list $line [expr {$bit % 10}] [expr {$bit / 10}] pins 10]
}

# The live row comes first, next to the write word, then the SRAM rows in line order. With
# an even radius the window takes a whole pair a step and has no staging column, so the
# lane of a column depends on the radius.
proc window_register {index} {
  set row [expr {$index / ($::window_columns * 10)}]
  set column [expr {$index / 10 % $::window_columns}]
  set lane [expr {($column + $::lines / 2) % 2}]
  set order [expr {$::window_rows - 1 - $row}]
  return [list $::window_sram [expr {$index % 10}] $lane window [expr {100 * $order + $column}]]
}

# the copy that the direction stage holds for the tracer, beside the window row it copies
proc pair_window_register {index} {
  lassign [window_register $index] k bit lane stack rank
  return [list $k $bit $lane $stack [expr {$rank + 60}]]
}

proc staging_register {index} {
  set order [expr {$::window_rows - 1 - $index / 10}]
  return [list $::window_sram [expr {$index % 10}] 1 window [expr {100 * $order + $::window_columns}]]
}

# even pixels of the three Sobel rows one beat ahead, beside their window rows
proc sobel_ahead {index} {
  set row [expr {$::lines / 2 - 1 + $index / 10}]
  set order [expr {$::window_rows - 1 - $row}]
  return [list $::window_sram [expr {$index % 10}] 0 window [expr {100 * $order + 50}]]
}

# each sample's row registers, then the sample they are picked into
proc sample_row {lane sample row bit} {
  return [list $::window_sram $bit $lane window [expr {10000 + 100 * $sample + $row}]]
}

proc sample {lane sample bit} {
  return [list $::window_sram $bit $lane window [expr {10000 + 100 * $sample + 99}]]
}

proc centre_pixel {lane bit} {
  return [list $::window_sram $bit $lane window 20000]
}

proc kept_difference {lane k bit} {
  return [list $::window_sram $bit $lane window [expr {20001 + $k}]]
}

# connectivity through logic, stopping at registers and SRAMs
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc registers_behind {iterm depth} {
  set found {}
  set nets [list [$iterm getNet]]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set further {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq {}} {
        continue
      }
      if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        lappend found $driver
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend further [$input getNet]
        }
      }
    }
    set nets $further
  }
  return [lsort -unique $found]
}

proc srams_ahead {iterm depth} {
  set found {}
  set nets [list [$iterm getNet]]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set further {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          if {[string match A_DIN* [[$load getMTerm] getName]]} {
            lappend found [sram_index $inst]
          }
        } elseif {![$master isSequential]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return [lsort -unique -integer $found]
}

proc line_of_read_register {inst} {
  if {[regexp {^u_linebuf\.read_word_q\[(\d+)\]} [core_name $inst] -> index]} {
    return [expr {$index / 60}]
  }
  return {}
}

# A next_word_q bit fed from the read registers of more than one SRAM sits behind a
# rotation select, and then the words held for the window take the window's bands.
set rotated 0
set write_lines {}
set write_registers 0
foreach inst [$block getInsts] {
  set name [core_name $inst]
  if {[string match {u_linebuf.next_word_q\[*} $name]} {
    set lines_read {}
    foreach source [registers_behind [$inst findITerm D] 6] {
      lappend lines_read {*}[line_of_read_register $source]
    }
    if {[llength [lsort -unique $lines_read]] > 1} {
      set rotated 1
    }
  } elseif {[string match {u_linebuf.write_word_q\[*} $name]} {
    incr write_registers
    lappend write_lines {*}[srams_ahead [$inst findITerm Q] 4]
  }
}
set write_lines [lsort -unique -integer $write_lines]
if {$write_registers == 0} {
  error "no register u_linebuf.write_word_q inside the core '$core_path'"
}
if {![llength $write_lines]} {
  error "write_word_q reaches no SRAM data input"
}
puts "line buffer: [expr {$rotated ? "rotation select, words held at the window" : "words held at their SRAM"}],\
  write word to SRAM [join $write_lines {, }]"

# pattern, mapper and whether the RTL must have the group at this radius
set odd_radius [expr {$lines / 2 % 2}]
set groups [list \
  {^u_linebuf\.read_word_q\[(\d+)\]\$}                              read_word        1 \
  {^u_linebuf\.write_word_q\[(\d+)\]\$}                             write_word       1 \
  {^u_linebuf\.next_word_q\[(\d+)\]\$}                              next_word        1 \
  {^u_linebuf\.middle_pair_q\[(\d+)\]\$}                            middle_pair      1 \
  {^u_linebuf\.last_pair_q\[(\d+)\]\$}                              last_pair        1 \
  {^u_linebuf\.g_ahead\.sobel_ahead_q\[(\d+)\]\$}                  sobel_ahead      [expr {!$odd_radius}] \
  {^u_window\.window_q\[(\d+)\]\$}                                   window_register  1 \
  {^u_window\.pair_window_q\[(\d+)\]\$}                              pair_window_register 1 \
  {^u_window\.staging_q\[(\d+)\]\$}                                  staging_register $odd_radius \
  {^u_tracer\.sample_row_q\[(\d+)\]\[(\d+)\]\[(\d+)\]\[(\d+)\]}  sample_row       1 \
  {^u_tracer\.sample_q\[(\d+)\]\[(\d+)\]\[(\d+)\]}                sample           1 \
  {^u_tracer\.pixel_q\[3\]\[(\d+)\]\[(\d+)\]}                     centre_pixel     1 \
  {^u_tracer\.kept_q\[3\]\[(\d+)\]\[(\d+)\]\[(\d+)\]}            kept_difference  1 \
]

# slice members, by their names inside the core; a required group that matches nothing
# means the register names or the core's path have changed
set members [dict create]
set matched [dict create]
foreach inst [$block getInsts] {
  set name [core_name $inst]
  foreach {pattern mapper required} $groups {
    set indices [lrange [regexp -inline $pattern $name] 1 end]
    if {$indices eq {}} {
      continue
    }
    lassign [$mapper {*}$indices] k i j stack rank
    if {$k >= $lines} {
      error "$name maps to SRAM $k of $lines"
    }
    dict lappend members "$k $i $j $stack" [list $rank $inst]
    dict incr matched $mapper
    break
  }
}
foreach {pattern mapper required} $groups {
  if {![dict exists $matched $mapper]} {
    if {$required} {
      error "no register matches $pattern inside the core '$core_path'"
    }
    continue
  }
  puts [format "slice group %-18s %5d registers" $mapper [dict get $matched $mapper]]
}

# rows by height, for their orientation
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc pin_x {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc keepout_edge {inst} {
  set box [$inst getBBox]
  set facing_north [expr {[$inst getOrient] eq "MX"}]
  set edge [microns [expr {$facing_north ? [$box yMax] : [$box yMin]}]]
  foreach blockage [[ord::get_db_block] getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set edge [microns [expr {$facing_north ? [$area yMax] : [$area yMin]}]]
    }
  }
  return $edge
}

# band centres from the data pins of each lane bit, and half the narrowest pitch
foreach inst $srams {
  set k [sram_index $inst]
  set centres [dict create]
  for {set i 0} {$i < 10} {incr i} {
    for {set j 0} {$j < 2} {incr j} {
      set xs {}
      for {set phase 0} {$phase < 3} {incr phase} {
        set bit [word_bit $i $j $phase]
        lappend xs [pin_x $inst "A_DOUT\[$bit\]"] [pin_x $inst "A_DIN\[$bit\]"]
      }
      dict set centres "$i $j" [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    }
  }
  set sorted [lsort -real [dict values $centres]]
  set pitch 1e9
  for {set n 1} {$n < [llength $sorted]} {incr n} {
    set pitch [expr {min($pitch, [lindex $sorted $n] - [lindex $sorted [expr {$n - 1}]])}]
  }
  set band_centres($k) $centres
  set band_half($k) [expr {min(20.0, $pitch / 2)}]
}

# A pins stack starts at the first row beyond its keep-out and runs away from the pins.
# The window stack is centred in the channel of its column, between the two SRAMs whose
# bands it shares, so that the rows from both strips travel alike.
set stack_rows 0
dict for {key entries} $members {
  if {[lindex $key 3] eq "window"} {
    set stack_rows [expr {max($stack_rows, [llength $entries])}]
  }
}
set window_pair {}
foreach inst $srams {
  if {[lindex [sram_place [sram_index $inst] $lines] 0] == [window_column $lines]} {
    lappend window_pair $inst
  }
}
if {[llength $window_pair] != 2 || [lindex $window_pair 0] ne [lindex $srams $window_sram]} {
  error "the window column holds [llength $window_pair] SRAMs, not SRAM $window_sram and one other"
}
set channel_top [keepout_edge [lindex $window_pair 0]]
set channel_bottom [keepout_edge [lindex $window_pair 1]]
if {[[lindex $window_pair 0] getOrient] eq "MX"} {
  lassign [list $channel_top $channel_bottom] channel_bottom channel_top
}
set stack_top [expr {($channel_top + $channel_bottom + $stack_rows * $row_height) / 2}]
set window_first [expr {int(floor(($stack_top - $core_y0) / $row_height + 1e-6)) - 1}]

set record [open $results/slices.tsv w]
puts $record "sram\tbit\tlane\tstack\tinstance\tx\ty\tband_left\tband_right\tpin_centre"
set fixed 0
set occupied [dict create]
foreach key [lsort [dict keys $members]] {
  lassign $key k i j stack
  set inst [lindex $srams $k]
  if {$stack eq "pins"} {
    set edge [keepout_edge $inst]
    if {[$inst getOrient] eq "MX"} {
      set first [expr {int(ceil(($edge - $core_y0) / $row_height - 1e-6))}]
      set step 1
    } else {
      set first [expr {int(floor(($edge - $core_y0) / $row_height + 1e-6)) - 1}]
      set step -1
    }
  } else {
    set first $window_first
    set step -1
  }

  set centre [dict get $band_centres($k) "$i $j"]
  set half $band_half($k)
  set left [expr {$core_x0 + $site_width * ceil(($centre - $half - $core_x0) / $site_width - 1e-6)}]
  set right [expr {$core_x0 + $site_width * floor(($centre + $half - $core_x0) / $site_width + 1e-6)}]
  set row 0
  foreach entry [lsort -integer -index 0 [dict get $members $key]] {
    set cell [lindex $entry 1]
    set width [microns [[$cell getMaster] getWidth]]
    if {$width > $right - $left} {
      error "[$cell getName] is wider than the band of SRAM $k bit $i lane $j"
    }

    # alternate rows start at the band's two sides, so half of each row stays free for logic
    set x [expr {$row % 2 ? $right - $width : $left}]
    set y [expr {$core_y0 + $row_height * ($first + $step * $row)}]
    if {$y < $core_y0 || $y + $row_height > $core_y1} {
      error "$stack stack of SRAM $k bit $i lane $j runs out of the core"
    }
    set y_dbu [dbu $y]
    if {![dict exists $row_orient $y_dbu]} {
      error "no row at y = $y for the $stack stack of SRAM $k bit $i lane $j"
    }
    foreach taken [expr {[dict exists $occupied $y_dbu] ? [dict get $occupied $y_dbu] : {}}] {
      lassign $taken x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        error "stacks meet at y = $y under SRAM $k bit $i lane $j: the channel is too low for them"
      }
    }
    dict lappend occupied $y_dbu [list $x [expr {$x + $width}]]
    $cell setOrient [dict get $row_orient $y_dbu]
    $cell setLocation [dbu $x] $y_dbu
    $cell setPlacementStatus FIRM
    puts $record [format "%d\t%d\t%d\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $k $i $j $stack [$cell getName] $x $y $left $right $centre]
    incr fixed
    incr row
  }
}
close $record
puts [format "slices: %d registers fixed, window stack of %d rows from y = %.2f" $fixed $stack_rows \
  [expr {$core_y0 + $row_height * ($window_first + 1)}]]

# held words against the read registers, whose words meet there
set held_y {}
set read_y {}
set record [open $results/slices.tsv]
gets $record
while {[gets $record line] >= 0} {
  lassign [split $line \t] k i j stack name x y
  if {[string match *u_linebuf.next_word_q* $name]} {
    lappend held_y $y
  } elseif {[string match *u_linebuf.read_word_q* $name]} {
    lappend read_y $y
  }
}
close $record
if {[llength $held_y] && [llength $read_y]} {
  puts [format "held words from y = %.2f to %.2f um, middle %.2f um; read registers' mean y = %.2f um" \
    [tcl::mathfunc::min {*}$held_y] [tcl::mathfunc::max {*}$held_y] \
    [expr {([tcl::mathfunc::min {*}$held_y] + [tcl::mathfunc::max {*}$held_y]) / 2}] \
    [expr {[tcl::mathop::+ {*}$read_y] / [llength $read_y]}]]
}

# output registers
# The registers behind the m_axis outputs stand at the east edge, each in the row nearest
# its pin and in pin order, so that the output paths are short wires from a register whose
# clock comes from the tree like any other. A flag gated with valid_q has two registers
# behind its pin, and the one already placed for another pin stays where it is.
proc output_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {$net eq "NULL" || "INPUT" in [lmap port [$net getBTerms] {$port getIoType}]} {
        return {}
      }
      set driver [driver_of $net]
      if {$driver eq {} || [[$driver getMaster] isBlock]} {
        return {}
      }
      if {[[$driver getMaster] isSequential]} {
        lappend found $driver
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend further [$input getNet]
        }
      }
    }
    set nets $further
  }
  if {[llength $nets]} {
    return {}
  }
  return [lsort -unique $found]
}

set output_gap 10.08
set placed_registers 0
set output_places {}
foreach bterm [lsort -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [$block getBTerms]] {
  if {![string match m_axis_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set registers [output_registers $bterm]
  if {![llength $registers]} {
    error "output [$bterm getName] is not driven by registers alone"
  }
  set box [$bterm getBBox]
  set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach register $registers {
    if {[$register getPlacementStatus] eq "FIRM"} {
      continue
    }
    set row [expr {int(round(($pin_y - $core_y0) / $row_height - 0.5))}]
    set width [microns [[$register getMaster] getWidth]]
    set x [expr {$core_x0 + $site_width * floor(($core_x1 - $output_gap - $width - $core_x0) / $site_width)}]
    set y [expr {$core_y0 + $row_height * $row}]
    set y_dbu [dbu $y]
    while {"$x $y_dbu" in $output_places} {
      set x [expr {$x - $site_width * ceil(($width + 1.0) / $site_width)}]
    }
    lappend output_places "$x $y_dbu"
    $register setOrient [dict get $row_orient $y_dbu]
    $register setLocation [dbu $x] $y_dbu
    $register setPlacementStatus FIRM
    puts [format "output register %s of %s at (%.2f, %.2f)" [$register getName] [$bterm getName] $x $y]
    incr placed_registers
  }
}
if {$placed_registers == 0} {
  error "no m_axis output register found"
}

# clock gates
# A gate is never fixed here. One whose registers are all in slices is placed at their
# centre after global placement, in the rows that the slices leave half free.
set gates 0
set gates_on_slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
    continue
  }
  incr gates
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads 0
  set fixed_loads 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    if {[[$iterm getInst] getPlacementStatus] eq "FIRM"} {
      incr fixed_loads
    }
  }
  if {$loads > 0 && $fixed_loads == $loads} {
    incr gates_on_slices
  }
}
puts "clock gates: $gates, $gates_on_slices of them with every register in a slice, none fixed"

write_stage 6_slices
