# setup and hold uncertainty
# until the tree is built, setup carries 0.15 ns more for the derate on the clock
# latency that launch and capture do not share, which ideal clocks cannot show
set setup_uncertainty 0.25
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set setup_uncertainty 0.40
}
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]

# asynchronous resets
# rst_n and presetn are asserted without a clock and released through reset_sync,
# so only their delay to the synchronizers and to the test_mode bypass is bounded
set_max_delay 6.734 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# removal is not timed, because the synchronizers hold the assertion until their own release
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# the clocks are asynchronous, and each crossing enters a synchronizer or carries staged
# data that the commit handshake holds still, so the pixel clock period of the faster grade
# bounds it in both grades
set_max_delay 6.734 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the same bound for the commit request and the staged configuration read in clk
set_max_delay 6.734 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# hold between asynchronous clocks has no fixed edge to be checked against
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# the same for the crossings into clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# sram write data
# The SRAM Liberty checks A_DIN hold only on writes, a condition that the timer ignores, so
# every clk edge would be checked. Writes fall on phase 1 of a word slot, and the registers
# behind A_DIN load on phase 0 or one cycle after the phase-2 step, so A_DIN never changes
# at a write edge. The assertion write_data_stable in sram_512x64 holds this in every bench
# run.
set_false_path -hold -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] -filter "name =~ A_DIN*"]
