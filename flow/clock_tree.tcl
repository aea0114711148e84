source [file dirname [info script]]/backend_setup.tcl

read_backend_stage 10_repair
read_timing
set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# channels of each SRAM column
# A channel lies between an SRAM with its pins north (MX) and the next one above with its
# pins south (R0). A back-to-back pair has no channel between its two SRAMs.
set column_srams {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  dict lappend column_srams [$box xMin] [list [$box yMin] $inst]
}
set column_channels {}
foreach column_x [lsort -integer [dict keys $column_srams]] {
  set srams [lmap entry [lsort -integer -index 0 [dict get $column_srams $column_x]] {lindex $entry 1}]
  set channels {}
  foreach below [lrange $srams 0 end-1] above [lrange $srams 1 end] {
    if {[$below getOrient] eq "MX" && [$above getOrient] eq "R0"} {
      set bottom [microns [[$below getBBox] yMax]]
      set top [microns [[$above getBBox] yMin]]
      lappend channels [expr {($bottom + $top) / 2}]
    }
  }
  if {![llength $channels]} {
    error "SRAM column at x [microns $column_x] um has no channel"
  }
  lappend column_channels [microns $column_x] $channels
}

# The trunk takes the west column's lowest channel and turns into the east column's
# channel where that lies elsewhere.
set channel_y [lindex $column_channels 1 0]
set east_x [lindex $column_channels end-1]
set east_channel_y [lindex $column_channels end 0]
set east_box [[lindex [dict get $column_srams [lindex [lsort -integer [dict keys $column_srams]] end]] 0 1] getBBox]
set east_middle_x [microns [expr {([$east_box xMin] + [$east_box xMax]) / 2}]]

# clock gates and the nets behind them
# A gate with no more loads than a leaf cluster drives its registers itself. It stays a sink
# of its clock's tree, stands at the middle of its registers and gets no tree of its own.
# A larger gate keeps a tree, and on clk its own feed from the trunk.
set gated(clk) {}
set gated(pclk) {}
set leaf_gates(clk) {}
set leaf_gates(pclk) {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set name [get_full_name $gate]
  set source [get_full_name [get_nets -of_objects [get_pins $name/CLK]]]
  set net [get_full_name [get_nets -of_objects [get_pins $name/GCLK]]]
  if {$source ni {clk pclk}} {
    error "clock gate $name is on $source, not on a clock port"
  }
  set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  if {[llength $loads] > $clock_fanout_limit} {
    lappend gated($source) $net
    continue
  }
  lappend leaf_gates($source) $name
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $loads {
    set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set inst [$block findInst $name]
  set master [$inst getMaster]
  $inst setLocation [expr {round($sum_x / [llength $loads] - [$master getWidth] / 2.0)}] \
    [expr {round($sum_y / [llength $loads] - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
foreach source {clk pclk} {
  puts "$source: [llength $leaf_gates($source)] leaf clock gates, [llength $gated($source)] with a tree of their own"
}

# middle of the clk sinks, gated ones included
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach net [concat clk $gated(clk)] {
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
      incr sinks
    }
  }
}
set sink_x [expr {$sum_x / $sinks}]
puts [format "clk sinks %d, middle (%.1f, %.1f), channel at y %.1f" $sinks $sink_x [expr {$sum_y / $sinks}] $channel_y]

# clk trunk
# The trunk runs north in the west margin from the pin at the southwest corner, then east
# along the channel to the middle of the sinks, where the tree starts. The margin is
# 10 um wide, so buf_8 stands there and buf_16 in the channels.
# With two columns of different channels the trunk leaves the west column's south
# half-channel under the middle of the east column's SRAMs and runs north to the middle of
# that column's channel. The window stack leaves that strip free between the bands of its
# two lanes, and its west bands, where the west column's words turn, keep their upright
# tracks. The tree from the tap there also feeds the north half-channel.
set trunk_step 650.0
set margin_x $core_x0
set trunk {}
set rise [expr {$channel_y - $core_y0}]
set steps [expr {int(ceil($rise / $trunk_step))}]
for {set i 0} {$i < $steps} {incr i} {
  lappend trunk [list $margin_x [expr {$core_y0 + $i * $rise / $steps}] sg13g2_buf_8]
}
set start_x $margin_x
if {abs($east_channel_y - $channel_y) > 1.0} {
  set east_x $east_middle_x
  set run [expr {$east_x - $margin_x}]
  set steps [expr {max(1, int(ceil($run / $trunk_step)))}]
  for {set i 0} {$i < $steps} {incr i} {
    lappend trunk [list [expr {$margin_x + $i * $run / $steps}] $channel_y sg13g2_buf_16]
  }
  set rise [expr {$east_channel_y - $channel_y}]
  set steps [expr {max(1, int(ceil(abs($rise) / $trunk_step)))}]
  for {set i 0} {$i < $steps} {incr i} {
    lappend trunk [list $east_x [expr {$channel_y + $i * $rise / $steps}] sg13g2_buf_16]
  }
  puts [format "trunk turns north at x %.1f to the east column's channel at y %.1f" $east_x $east_channel_y]
  set start_x $east_x
  set channel_y $east_channel_y
}
set run [expr {$sink_x - $start_x}]
set steps [expr {max(1, int(ceil($run / $trunk_step)))}]
for {set i 0} {$i <= $steps} {incr i} {
  lappend trunk [list [expr {$start_x + $i * $run / $steps}] $channel_y sg13g2_buf_16]
}

create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_net clk
set trunk_buffers {}
foreach point $trunk {
  lassign $point x y cell
  set buffer [insert_buffer -buffer_cell $cell -net [get_nets $trunk_net] -location [list $x $y] \
    -buffer_name clk_trunk -net_name clk_trunk]
  set buffer [get_full_name $buffer]
  set trunk_net [get_full_name [get_nets -of_objects [get_pins $buffer/X]]]
  lappend trunk_buffers $buffer
}

# the chain from the port, as wired
set trunk_nets {}
foreach buffer $trunk_buffers {
  set net [get_full_name [get_nets -of_objects [get_pins $buffer/A]]]
  lappend trunk_nets $net
  assign_ndr -ndr clock_trunk -net $net
  set box [[$block findInst $buffer] getBBox]
  puts [format "trunk %s %s at (%.1f, %.1f) from net %s" $buffer [get_property [get_cells $buffer] ref_name] \
    [microns [$box xMin]] [microns [$box yMin]] $net]
}
set tap_net [get_full_name [get_nets -of_objects [get_pins [lindex $trunk_buffers end]/X]]]
puts "tap net $tap_net"

# A clk gate with a tree of its own is fed from a trunk net, which drives the next trunk
# stage besides, so the trunk nets ahead of the tap take seven feeds each (28 on four nets).
set feed_limit [expr {[llength $trunk_nets] * ($clock_fanout_limit - 1)}]
if {[llength $gated(clk)] > $feed_limit} {
  puts "FAIL clk: [llength $gated(clk)] clock gates with more than $clock_fanout_limit loads, over the $feed_limit that the trunk can feed"
  exit 1
}

# clock gates of clk
# A gate fed from the tap tree would add its own tree below a full branch. Each gate is
# fed from the trunk two stages ahead of the tap instead, through a buffer beside the tap,
# which brings its registers level with those of the tap tree.
set feed_net [lindex $trunk_nets end-1]
set tap_box [[$block findInst [lindex $trunk_buffers end]] getBBox]
set tap_x [microns [$tap_box xMin]]
set tap_y [expr {[microns [$tap_box yMax]] + 4}]
foreach net $gated(clk) {
  set gate [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
  set pin [[$block findInst [get_full_name $gate]] findITerm CLK]
  $pin disconnect
  $pin connect [$block findNet $feed_net]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [get_full_name $gate]/CLK] \
    -location [list $tap_x $tap_y] -buffer_name clk_gate_feed -net_name clk_gate_feed]
  lappend trunk_buffers [get_full_name $buffer]
  set feed_buffer($net) [get_full_name $buffer]
  puts "gate [get_full_name $gate] fed by [get_full_name $buffer] from $feed_net"
}

detailed_placement
foreach buffer $trunk_buffers {
  [$block findInst $buffer] setPlacementStatus FIRM
}
set_dont_touch [get_cells $trunk_buffers]

# pclk registers without a gate
# Most pclk registers sit behind the table's clock gates, which add a gate and a tree of
# their own. The ungated ones are moved behind one buffer, so that both groups reach the
# mean arrival that the APB port budgets count from.
set direct_pins {}
foreach pin [get_pins -of_objects [get_nets pclk] -filter "direction == input"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_slgcp_1"} {
    lappend direct_pins $pin
  }
}
set sum_x 0.0
set sum_y 0.0
foreach iterm [[$block findNet pclk] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + [microns [$box xMin]]}]
    set sum_y [expr {$sum_y + [microns [$box yMin]]}]
  }
}
set delay_location [list [expr {$sum_x / [llength $direct_pins]}] [expr {$sum_y / [llength $direct_pins]}]]
set pclk_delay [get_full_name [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $direct_pins \
  -location $delay_location -buffer_name pclk_delay -net_name pclk_direct]]
set pclk_direct [get_full_name [get_nets -of_objects [get_pins $pclk_delay/X]]]
detailed_placement
set_dont_touch [get_cells $pclk_delay]
puts "[llength $direct_pins] ungated pclk pins behind $pclk_delay on $pclk_direct"

# options of the tree builder in use
set ::clock_tree_options {}
if {[info exists ::env(CLOCK_TREE_HOOK)] && $::env(CLOCK_TREE_HOOK) ne ""} {
  source $::env(CLOCK_TREE_HOOK)
}

# trees below the tap, the clock gates and the pclk port
# Every gated net with a tree is named, or the builder leaves it without one. Clusters of
# eight keep the clock nets within the library's fanout limit.
# The leaves already drive eight sinks each, so only their cells can shrink. A slew aim of
# 0.15 ns, against the library's 84 ps, lets sg13g2_buf_2 drive most leaves.
# With -no_insertion_delay the builder takes a leaf gate's CLK pin for a register, and in
# a trial with 96 gates of eight their registers came 0.31 ns after the ungated mean, so
# the option is left out where there are leaf gates.
set insertion_option [expr {[llength $leaf_gates(clk)] ? {} : {-no_insertion_delay}}]
set tree_command [list clock_tree_synthesis -clk_nets [concat $tap_net $gated(clk) pclk $pclk_direct $gated(pclk)] \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -max_slew 0.15 -apply_ndr root_only {*}$insertion_option {*}$::clock_tree_options]
{*}$tree_command
detailed_placement

# edges behind the leaf gates
# sg13g2_slgcp_1 is a weak driver, and behind the line buffer's gates the register clock
# pins saw up to 0.77 ns at the slow corner, where sign-off allows 150 ps at the typical
# one. A gate whose registers see a slower edge than the tree's aim gets one buffer in
# front of them, and the tree is built again to count the buffer's time behind the gate.
set leaf_slew 0.15
set leaf_buffers {}
if {[llength $leaf_gates(clk)]} {
  clock_timing
  estimate_parasitics -placement
  foreach gate $leaf_gates(clk) {
    set net [get_nets -of_objects [get_pins $gate/GCLK]]
    set slew 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    if {$slew > $leaf_slew} {
      set box [[$block findInst $gate] getBBox]
      lappend leaf_buffers [get_full_name [insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
        -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name clk_leaf -net_name clk_leaf]]
    }
  }
  puts "[llength $leaf_buffers] of [llength $leaf_gates(clk)] leaf gates over $leaf_slew ns at their registers, each given a buffer"
  if {[llength $leaf_buffers]} {
    detailed_placement
    set_dont_touch [get_cells $leaf_buffers]
    {*}$tree_command
    detailed_placement
  }
}
check_placement -verbose

# timing against the built tree
clock_timing
estimate_parasitics -placement

# gated branches against the tap tree
# The builder does not balance the tree behind a clock gate against the tap's, and the
# remap table's tree moved by 0.18 ns between two placements of the same netlist, which
# took the skew over every clk sink from 0.32 to 0.43 ns. Each gate's feed buffer is
# therefore hung on the trunk stage that gives the least skew over the tap tree's sinks
# and the gate's, and of two such stages on the one that brings the means nearest.
proc tree_sinks {net_name} {
  set sinks {}
  set nets [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } else {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set nets $next
  }
  return $sinks
}

proc arrivals {pins} {
  return [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set tap_arrivals [arrivals [tree_sinks $tap_net]]
set tap_low [tcl::mathfunc::min {*}$tap_arrivals]
set tap_high [tcl::mathfunc::max {*}$tap_arrivals]
set tap_mean [mean $tap_arrivals]
foreach net $gated(clk) {
  set buffer $feed_buffer($net)
  set gated_arrivals [arrivals [tree_sinks $net]]
  set feed_arrival [get_property [get_pins $buffer/A] arrival_max_rise]
  set best {}
  set feed_net [[[$block findInst $buffer] findITerm A] getNet]
  foreach stage [lrange $trunk_buffers 0 [llength $trunk]-1] {
    set stage_net [[[$block findInst $stage] findITerm X] getNet]
    if {$stage_net ne $feed_net && [net_loads $stage_net] >= $clock_fanout_limit} {
      continue
    }
    set shift [expr {[get_property [get_pins $stage/X] arrival_max_rise] - $feed_arrival}]
    set low [expr {min($tap_low, [tcl::mathfunc::min {*}$gated_arrivals] + $shift)}]
    set high [expr {max($tap_high, [tcl::mathfunc::max {*}$gated_arrivals] + $shift)}]
    set skew [expr {round(1000 * ($high - $low))}]
    set gap [expr {abs([mean $gated_arrivals] + $shift - $tap_mean)}]
    puts [format "  %s: skew %d ps, gated mean %.3f ns" $stage $skew [expr {[mean $gated_arrivals] + $shift}]]
    if {$best eq {} || $skew < [lindex $best 0] || ($skew == [lindex $best 0] && $gap < [lindex $best 1])} {
      set best [list $skew $gap $stage]
    }
  }
  set stage [lindex $best 2]
  set pin [[$block findInst $buffer] findITerm A]
  set stage_net [[[$block findInst $stage] findITerm X] getNet]
  unset_dont_touch [get_cells $buffer]
  $pin disconnect
  $pin connect $stage_net
  set_dont_touch [get_cells $buffer]
  puts [format "gate branch %s: tap tree %.3f to %.3f ns, fed from %s" $net $tap_low $tap_high $stage]
}

# leaf gates against the ungated registers of the tap tree
if {[llength $leaf_gates(clk)]} {
  set gate_pins {}
  set leaf_pins {}
  foreach gate $leaf_gates(clk) {
    lappend gate_pins $gate/CLK
    lappend leaf_pins {*}[tree_sinks [get_full_name [get_nets -of_objects [get_pins $gate/GCLK]]]]
  }
  set ungated_pins {}
  foreach pin [tree_sinks $tap_net] {
    if {$pin ni $leaf_pins} {
      lappend ungated_pins $pin
    }
  }
  set gate_arrivals [arrivals $gate_pins]
  set leaf_arrivals [arrivals $leaf_pins]
  set ungated_arrivals [arrivals $ungated_pins]
  puts [format "leaf gates %d: CLK %.3f to %.3f ns, their %d registers %.3f to %.3f ns (mean %.3f), ungated %.3f to %.3f ns (mean %.3f)" \
    [llength $gate_pins] [tcl::mathfunc::min {*}$gate_arrivals] [tcl::mathfunc::max {*}$gate_arrivals] \
    [llength $leaf_pins] [tcl::mathfunc::min {*}$leaf_arrivals] [tcl::mathfunc::max {*}$leaf_arrivals] [mean $leaf_arrivals] \
    [tcl::mathfunc::min {*}$ungated_arrivals] [tcl::mathfunc::max {*}$ungated_arrivals] [mean $ungated_arrivals]]
}

estimate_parasitics -placement
report_clock_latency > $reports/11_cts_latency.rpt
timing_summary 11_cts_before_repair

# setup at the slow corner, hold at both; the SRAM address and enable pins need the margin
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 20
detailed_placement
check_placement -verbose

# power recovery
# Cells on paths with slack are sized down to the level's setup margin, 0.3 ns in release
# 2.2. The placed estimate came within 0.02 ns of the final slack in release 2.1, and the
# rest is kept for routing and for the hold buffers that follow.
estimate_parasitics -placement
timing_summary 11_cts_before_recovery
if {$::env(POWER_RECOVERY)} {
  repair_timing -recover_power 100 -setup_margin $::env(CTS_RECOVERY_MARGIN)
}
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 20
detailed_placement
check_placement -verbose

estimate_parasitics -placement
timing_paths 11_cts
timing_summary 11_cts
report_design_area

# every clock net within the fanout limit
set failed [clock_fanout_check]
if {$failed} {
  puts "FAIL clock tree: $failed clock nets over $clock_fanout_limit loads"
  exit 1
}

write_stage 11_cts
