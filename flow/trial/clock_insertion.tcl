source [file dirname [info script]]/setup.tcl

# clk and pclk insertion of the block at one corner, from the hand-off netlist and SPEF,
# at every register clock pin and SRAM clock pin, without the variation derates; earliest
# and latest as the layout's clock report takes them, the mean from the midpoint of each pin
set corner $::env(TRIAL_CORNER)
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set corner_names(slow) {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
set corner_names(typ) {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C}
set corner_names(fast) {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
lassign $corner_names($corner) cell_name sram_name

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $lef_dir/$sram_master.lef
read_liberty $kit_dir/sg13g2_stdcell/lib/$cell_name.lib
read_liberty $kit_dir/sg13g2_sram/lib/$sram_name.lib
read_verilog $views/final.v
link_design $design
set ::clock_tree_built 1
# The hand-off SDCs differ by corner only in their port delays and by grade only in the clk
# period, so the typical corner takes the clocks of the slow one, and one grade serves both.
read_sdc $views/${design}_func_$::env(TRIAL_GRADE)_[expr {$corner eq "typ" ? "slow" : $corner}].sdc
set_propagated_clock [all_clocks]
read_spef $views/${design}_$corner.spef
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set file [open $reports/clock_$corner.txt w]
foreach clock {clk pclk} {
  # midpoint, early and late arrival of each sink, by group
  set sinks(registers) {}
  set sinks(srams) {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      error "no rising $clock arrival at [get_full_name $pin]"
    }
    set group [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master ? "srams" : "registers"}]
    lappend sinks($group) [list [expr {($early + $late) / 2}] $early $late]
  }
  if {![llength $sinks(registers)]} {
    error "no $clock register"
  }
  foreach group {registers srams all} {
    set list [expr {$group eq "all" ? [concat $sinks(registers) $sinks(srams)] : $sinks($group)}]
    if {![llength $list]} {
      continue
    }
    set middles [lmap sink $list {lindex $sink 0}]
    set earliest [tcl::mathfunc::min {*}[lmap sink $list {lindex $sink 1}]]
    set latest [tcl::mathfunc::max {*}[lmap sink $list {lindex $sink 2}]]
    puts $file [format "%s_%s %d" $clock $group [llength $list]]
    puts $file [format "%s_%s_earliest_ns %.3f" $clock $group $earliest]
    puts $file [format "%s_%s_mean_ns %.3f" $clock $group [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]]
    puts $file [format "%s_%s_latest_ns %.3f" $clock $group $latest]
    puts $file [format "%s_%s_spread_ns %.3f" $clock $group [expr {$latest - $earliest}]]
  }
}
close $file
puts [read [open $reports/clock_$corner.txt]]
