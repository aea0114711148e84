source [file dirname [info script]]/setup.tcl

# typical corner, as the sign-off power check
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $lef_dir/$sram_master.lef
read_liberty $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $lib_dir/${sram_master}_typ_1p20V_25C.lib
# a DEF for openroad, which cannot read the router's own database
if {[file extension $::env(POWER_DB)] eq ".def"} {
  read_def $::env(POWER_DB)
} else {
  read_db $::env(POWER_DB)
}

set out $::env(POWER_OUT)
file mkdir $out

read_constraints $::env(POWER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Before the tree, clk drives every register on one net, whose edge would give each flop
# several times its clock-pin energy. The clocks then stay ideal with the tree's slew aim,
# and the tree's own power is left out.
set clock_loads [llength [get_pins -of_objects [get_nets clk] -filter "direction == input"]]
if {$clock_loads > 8} {
  set_clock_transition 0.15 [all_clocks]
  puts "no clock tree: $clock_loads loads on clk, clocks ideal at 0.15 ns, tree power left out"
} else {
  set_propagated_clock [all_clocks]
}

# routed stages read the extracted SPEF, earlier ones the placement estimate
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# the dump is of the testbench, whose block instance is dut
read_vcd -scope espalier_shp_tb/dut $::env(POWER_VCD)

utl::redirectStringBegin
report_activity_annotation
set annotation [utl::redirectStringEnd]
puts $annotation
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || $annotated == 0} {
  error "no pin activity was read from $::env(POWER_VCD)"
}

report_power > $out/power.txt
puts [read [open $out/power.txt]]

# per instance, in the columns of the sign-off table
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

write_verilog $out/netlist.v
