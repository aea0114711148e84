set output [lindex $argv 0]
set top [lindex $argv 1]
set constraints [lindex $argv 2]
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count 8

# slow corner, macro last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# scan flops are left to the scan swap after the floorplan, and delay cells to hold repair
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*}

# registers keep their names, values and polarity, so that the sign-off RTL check and the
# equivalence check can pair them with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $constraints

synthesize -stages $output/stages

# reports
report_results > $output/results.txt
report_cell_usage > $output/cells.txt
report_design_area > $output/area.txt
report_estimate -path_count 20 > $output/estimate.txt
report_checks -path_count 20 > $output/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/electrical.txt

write_netlist $output/$top.v
