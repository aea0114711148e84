source [file dirname [info script]]/eco1_setup.tcl

read_eco_stage start
set block [ord::get_db_block]

# scan flops by the register names of synthesis, without the cell kind after '$'
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set name [string map {\\ {}} [$inst getName]]
    dict set registers [lindex [split $name $] 0] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the start database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# an input port's signal after the buffers and hold delay cells that lead it in
proc port_signal {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [pin_net $inst X]
  }
}

# the net at a register's D pin is taken off and returned; the pin gets a new net
proc splice_d {register_name new_net} {
  set iterm [[register $register_name] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $new_net]
  lappend ::touched [$old getName]
  return $old
}

# signals of release 1.0 that the change reads
set signal [dict create]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  dict set signal paddr\[$bit\] [port_signal paddr\[$bit\]]
}
foreach port {psel penable pwrite pwdata[0]} {
  dict set signal $port [port_signal $port]
}
dict set signal ready_q [pin_net [register u_regfile.ready_q] Q]
dict set signal write_accepted [pin_net [register u_regfile.write_accepted] Q]
dict set signal commit_req [pin_net [register u_regfile.commit_req] Q]

# The busy synchronizer resets to 1, and synthesis keeps such a register in a flop that
# resets to 0 and holds the complement, so its Q is the busy level inverted.
set busy [register u_regfile.u_busy_sync.q]
if {![string match {*$_DFF_PP1_} [$busy getName]]} {
  error "[$busy getName] is not the reset-to-one register that the change expects"
}
dict set signal busy_synced_n [pin_net $busy Q]
dict set signal window_valid [pin_net [register u_window.valid_q] Q]
dict set signal window_load [pin_net [register u_window.load_q] Q]

# new cells carry the prefix eco1_ and new nets eco1_net_, since Verilog gives instances and
# nets one name space
set touched {}
proc eco_net {name} {
  set block [ord::get_db_block]
  if {[dict exists $::signal $name]} {
    set net [dict get $::signal $name]
  } else {
    set net [$block findNet eco1_net_$name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco1_net_$name]
      $net setSigType SIGNAL
    }
  }
  if {[$net getName] ni $::touched} {
    lappend ::touched [$net getName]
  }
  return $net
}

dict set signal prdata0_old [splice_d {u_regfile.prdata[0]} prdata0_next]
dict set signal prdata6_old [splice_d {u_regfile.prdata[6]} prdata6_next]
dict set signal pslverr_old [splice_d u_regfile.pslverr pslverr_next]
dict set signal write_accepted_old [splice_d u_regfile.write_accepted write_accepted_next]
dict set signal bypass_q0_old [splice_d {u_tracer.bypass_q[0]} bypass_q0_next]
dict set signal bypass_q1_old [splice_d {u_tracer.bypass_q[1]} bypass_q1_next]

# the cells of the change, written out from the patched RTL; registers take the names that
# synthesis of the patched RTL gives them, with clock, reset and scan pins joined below
set new_cells {}
proc cell {name master pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_$master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend ::new_cells $inst
  return $inst
}

# MODE and STATUS decode
cell eco1_address_high nor4_1 {A paddr[11] B paddr[10] C paddr[9] D paddr[8] Y address_high_zero}
cell eco1_address_low nor3_1 {A paddr[7] B paddr[6] C paddr[4] Y address_low_zero}
cell eco1_mode_match nand4_1 {A paddr[5] B paddr[2] C address_high_zero D address_low_zero Y mode_match_n}
cell eco1_select_mode nor2_1 {A mode_match_n B paddr[3] Y select_mode}
cell eco1_status_match nand3_1 {A paddr[3] B address_high_zero C address_low_zero Y status_match_n}
cell eco1_select_status nor3_1 {A status_match_n B paddr[5] C paddr[2] Y select_status}

# setup phase and commit state
cell eco1_access_ready nand2_1 {A penable B ready_q Y access_ready_n}
cell eco1_setup and2_1 {A psel B access_ready_n X setup}
cell eco1_read_setup nor2b_1 {A pwrite B_N setup Y read_setup}
cell eco1_idle nor2b_1 {A commit_req B_N busy_synced_n Y idle}

# MODE and STATUS.BYPASS_ACTIVE reads
cell eco1_mode_read and2_1 {A read_setup B select_mode X mode_read}
cell eco1_prdata0 a21o_1 {A1 mode_read A2 staged_bypass B1 prdata0_old X prdata0_next}
cell eco1_status_read and2_1 {A read_setup B select_status X status_read}
cell eco1_prdata6 a21o_1 {A1 status_read A2 bypass_active_synced B1 prdata6_old X prdata6_next}

# 0x024 is refused now only for a write while a commit is pending
cell eco1_write_allowed nand2b_1 {A_N idle B pwrite Y write_allowed}
cell eco1_mode_allowed and2_1 {A select_mode B write_allowed X mode_allowed}
cell eco1_pslverr nor2b_1 {A mode_allowed B_N pslverr_old Y pslverr_next}
cell eco1_mode_write and4_1 {A setup B pwrite C select_mode D idle X mode_write}
cell eco1_write_accepted or2_1 {A write_accepted_old B mode_write X write_accepted_next}

# MODE register and the synchronizer of the active copy
cell eco1_mode_enable and2_1 {A write_accepted B select_mode X mode_enable}
cell eco1_mode_next mux2_1 {A0 staged_bypass A1 pwdata[0] S mode_enable X mode_next}
cell {u_regfile.staged_bypass$_DFFE_PP0P_} sdfrbpq_1 {D mode_next Q staged_bypass}
cell {u_regfile.u_bypass_active_sync.first_stage$_DFF_PP0_} sdfrbpq_1 {D bypass_mode_q Q bypass_active_first}
cell {u_regfile.u_bypass_active_sync.q$_DFF_PP0_} sdfrbpq_1 {D bypass_active_first Q bypass_active_synced}

# BYPASS into the pixel domain, and the tracer's active copy
cell {u_cfg_bridge.u_bypass_sync.first_stage$_DFF_PP0_} sdfrbpq_1 {D staged_bypass Q bypass_first}
cell {u_cfg_bridge.u_bypass_sync.q$_DFF_PP0_} sdfrbpq_1 {D bypass_first Q bypass_synced}
cell eco1_marker_valid and2_1 {A window_valid B window_load X marker_valid}
cell eco1_bypass_load mux2_1 {A0 bypass_mode_q A1 bypass_synced S marker_valid X bypass_mode_next}
cell {u_tracer.bypass_mode_q$_DFFE_PP0P_} sdfrbpq_1 {D bypass_mode_next Q bypass_mode_q}

# the marker's own pair takes the incoming value, as the edge threshold does
cell eco1_bypass_mode mux2_1 {A0 bypass_mode_q A1 bypass_synced S window_load X bypass_mode}
cell eco1_bypass_even or2_1 {A bypass_mode B bypass_q0_old X bypass_q0_next}
cell eco1_bypass_odd or2_1 {A bypass_mode B bypass_q1_old X bypass_q1_next}

# resets and scan enable of the new flops from registers of the same domain and reset
set flop_domain [dict create \
  {u_regfile.staged_bypass$_DFFE_PP0P_} {pclk u_regfile.commit_req} \
  {u_regfile.u_bypass_active_sync.first_stage$_DFF_PP0_} {pclk u_regfile.commit_req} \
  {u_regfile.u_bypass_active_sync.q$_DFF_PP0_} {pclk u_regfile.commit_req} \
  {u_cfg_bridge.u_bypass_sync.first_stage$_DFF_PP0_} {clk u_cfg_bridge.commit_busy} \
  {u_cfg_bridge.u_bypass_sync.q$_DFF_PP0_} {clk u_cfg_bridge.commit_busy} \
  {u_tracer.bypass_mode_q$_DFFE_PP0P_} {clk {u_tracer.edge_threshold_q[0]}}]
dict for {name domain} $flop_domain {
  set inst [$block findInst $name]
  set reference [register [lindex $domain 1]]
  [$inst findITerm RESET_B] connect [pin_net $reference RESET_B]
  lappend touched [[pin_net $reference RESET_B] getName]
}

# placement
# Each new cell is drawn towards the pins it connects to, new cells taking part as they
# move, and is then set into sites that only fill cells take, the nearest to that point.

set position [dict create]
foreach inst $new_cells {
  dict set position $inst {}
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $position $other_inst]} {
          set point [dict get $position $other_inst]
          if {$point eq {}} {
            continue
          }
        } else {
          set point [centre $other_inst]
        }
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
    }
    if {$count} {
      dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

free_runs

set order [lsort -command {apply {{a b} {
  expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
}}} $new_cells]
foreach inst $order {
  place_cell $inst {*}[dict get $position $inst]
}

# clocks
# Each new flop hangs on the nearest leaf of the tree of its own clock that is not behind a
# clock gate, lies within 150 um and has fewer than eight sinks, the Liberty fanout limit.
# Flops that find none share a new leaf buffer, of the leaves' own cell, on the branch above
# the nearest leaf.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc sink_count {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq {} || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      return {}
    }
    set net [pin_net $driver A]
  }
  return {}
}

set leaves [dict create clk {} pclk {}]
foreach net [$block getNets] {
  set sinks 0
  set flop_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        incr flop_sinks
      }
    }
  }
  if {$flop_sinks == 0 || $flop_sinks != $sinks} {
    continue
  }
  set source [clock_source $net]
  if {[dict exists $leaves $source]} {
    dict lappend leaves $source $net
  }
}

proc nearest_leaf {clock x y {free_only 1}} {
  set best {}
  set best_distance 1e18
  foreach net [dict get $::leaves $clock] {
    if {$free_only && [sink_count $net] >= 8} {
      continue
    }
    lassign [centre [driver_of $net]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set clock_hookup {}
set reach [expr {150 * [$block getDbUnitsPerMicron]}]
set waiting [dict create]
dict for {name domain} $flop_domain {
  set inst [$block findInst $name]
  set clock [lindex $domain 0]
  lassign [nearest_leaf $clock {*}[centre $inst]] net distance
  if {$net eq {} || $distance > $reach} {
    dict lappend waiting $clock $inst
    continue
  }
  [$inst findITerm CLK] connect $net
  lappend touched [$net getName]
  lappend clock_hookup [format "%s %s %.1f" $name [$net getName] [microns $distance]]
}
dict for {clock flops} $waiting {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $flops {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $flops]}]
  set y [expr {$sum_y / [llength $flops]}]
  set leaf [lindex [nearest_leaf $clock $x $y 0] 0]
  set leaf_buffer [driver_of $leaf]
  set branch [pin_net $leaf_buffer A]
  if {[sink_count $branch] >= 8} {
    error "the branch [$branch getName] above [$leaf getName] has no free slot"
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] eco1_${clock}_leaf]
  set net [odb::dbNet_create $block eco1_net_${clock}_leaf]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm X] connect $net
  place_cell $buffer $x $y
  lappend new_cells $buffer
  lappend touched [$branch getName] [$net getName]
  foreach inst $flops {
    [$inst findITerm CLK] connect $net
    lappend clock_hookup [format "%s %s (new leaf on %s)" [$inst getName] [$net getName] [$branch getName]]
  }
}

# scan
# The new flops of each clock join a chain of that clock between two flops, the
# synchronizer stages in order, where the detour is shortest. No link that leaves a first
# synchronizer stage is cut, so no chain ends on one and no first stage feeds a new flop.
set chain_rows {}
set file [open $::env(ECO_START_CHAINS)]
gets $file header
while {[gets $file line] >= 0} {
  lappend chain_rows [split $line \t]
}
close $file

set groups [dict create \
  pclk {{u_regfile.staged_bypass$_DFFE_PP0P_} {u_regfile.u_bypass_active_sync.first_stage$_DFF_PP0_} {u_regfile.u_bypass_active_sync.q$_DFF_PP0_}} \
  clk {{u_tracer.bypass_mode_q$_DFFE_PP0P_} {u_cfg_bridge.u_bypass_sync.first_stage$_DFF_PP0_} {u_cfg_bridge.u_bypass_sync.q$_DFF_PP0_}}]

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

dict for {clock names} $groups {
  set group [lmap name $names {$block findInst $name}]
  set first [lindex $group 0]
  set last [lindex $group end]
  set best {}
  set best_cost 1e18
  for {set row 0} {$row < [llength $chain_rows] - 1} {incr row} {
    lassign [lindex $chain_rows $row] chain position from from_clock
    lassign [lindex $chain_rows [expr {$row + 1}]] next_chain next_position to to_clock
    if {$chain != $next_chain || $from_clock ne $clock || [string match *first_stage* $from]} {
      continue
    }
    set from_inst [$block findInst $from]
    set to_inst [$block findInst $to]
    set cost [expr {[distance $from_inst $first] + [distance $last $to_inst] - [distance $from_inst $to_inst]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $row $to_inst]
    }
  }
  lassign $best row to_inst

  # the net into the next flop's scan input may come through a hold delay cell, which stays
  # in front of the new flops
  set chain_in [pin_net $to_inst SCD]
  set scan_enable [pin_net $to_inst SCE]
  lappend touched [$chain_in getName] [$scan_enable getName]
  foreach inst $group {
    [$inst findITerm SCD] connect $chain_in
    [$inst findITerm SCE] connect $scan_enable
    set chain_in [pin_net $inst Q]
  }
  [$to_inst findITerm SCD] disconnect
  [$to_inst findITerm SCD] connect $chain_in

  set chain [lindex $chain_rows $row 0]
  set inserted [lmap name $names {list $chain 0 $name $clock}]
  set chain_rows [linsert $chain_rows [expr {$row + 1}] {*}$inserted]
  puts [format "scan: %s flops join chain %d after %s, %.1f um more wire" $clock $chain \
    [lindex $chain_rows $row 2] [microns $best_cost]]
}

set file [open $results/scan_chains.tsv w]
puts $file $header
set previous -1
foreach row $chain_rows {
  lassign $row chain position name clock
  set position [expr {$chain == $previous ? [incr count] : [set count 0]}]
  puts $file "$chain\t$count\t$name\t$clock"
  set previous $chain
}
close $file

# fanout
# The Liberty fanout limit is eight. A net of release 1.0 that the new pins take past it
# gives them up to the net of the same buffer tree, of the same polarity and with room,
# whose driver is nearest.
proc buffer_tree {net} {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq {} || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
      break
    }
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set net [pin_net $driver A]
  }
  set nets [list [list $net $inverted]]
  set same {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] tree_net parity
    if {$parity == 0} {
      lappend same $tree_net
    }
    foreach iterm [$tree_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
        set output [lindex [lmap pin {X Y} {expr {[$inst findITerm $pin] ne "NULL" ? $pin : [continue]}}] 0]
        lappend nets [list [pin_net $inst $output] [expr {$parity ^ ($kind eq "inv")}]]
      }
    }
  }
  return $same
}

# Where the whole tree is full, a new buffer on the net takes the functional load of
# release 1.0 that lies nearest the new pin, and serves both. Scan pins are left alone.
proc split_tree_net {net iterm} {
  set block [ord::get_db_block]
  lassign [centre [$iterm getInst]] x y
  set moved {}
  set best_distance 1e18
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {![$other isInputSignal] || [lsearch -exact $::new_cells $inst] >= 0 || [$inst isDoNotTouch] ||
        [[$other getMTerm] getName] in {SCD SCE}} {
      continue
    }
    lassign [centre $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set moved $other
      set best_distance $distance
    }
  }
  if {$moved eq {}} {
    error "no load of [$net getName] can move behind a new buffer"
  }
  set index [incr ::split_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco1_fanout_$index]
  set output [odb::dbNet_create $block eco1_net_fanout_$index]
  $output setSigType SIGNAL
  $moved disconnect
  $moved connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  lassign [centre [$moved getInst]] moved_x moved_y
  place_cell $buffer [expr {($x + $moved_x) / 2}] [expr {($y + $moved_y) / 2}]
  lappend ::new_cells $buffer
  lappend ::touched [$output getName]
  lappend ::fanout_moves [format "%s/%s behind new buffer %s" [[$moved getInst] getName] \
    [[$moved getMTerm] getName] [$buffer getName]]
  return $output
}

set split_count 0
set fanout_moves {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[string match eco1_* $name] || [$net getSigType] eq "CLOCK" || [sink_count $net] <= 8} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[sink_count $net] <= 8} {
      break
    }
    if {![$iterm isInputSignal] || [lsearch -exact $new_cells [$iterm getInst]] < 0} {
      continue
    }
    lassign [centre [$iterm getInst]] x y
    set best {}
    set best_distance 1e18
    foreach other [buffer_tree $net] {
      if {$other eq $net || [sink_count $other] >= 8 || [driver_of $other] eq {}} {
        continue
      }
      lassign [centre [driver_of $other]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      set best [split_tree_net $net $iterm]
      set best_distance 0
    }
    $iterm disconnect
    $iterm connect $best
    lappend touched [$best getName]
    lappend fanout_moves [format "%s/%s %s -> %s %.1f" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $name [$best getName] [microns $best_distance]]
  }
}

global_connect
check_placement -verbose

# records
set file [open $results/1_insert_touched.txt w]
puts $file [join [lsort -unique $touched] \n]
close $file
set file [open $reports/1_insert.txt w]
puts $file "# cell master x_um y_um distance_from_target_um"
puts $file [join $placed \n]
puts $file "# flop clock_leaf distance_to_leaf_driver_um"
puts $file [join $clock_hookup \n]
puts $file "# pin net_over_the_limit -> net_of_the_same_tree distance_to_driver_um"
puts $file [join $fanout_moves \n]
puts $file "# removed fill"
puts $file [join [lsort $removed_fill] \n]
close $file
puts "added [llength $new_cells] cells, removed [llength $removed_fill] fill cells, [llength [lsort -unique $touched]] nets touched"

write_eco_stage 1_insert
