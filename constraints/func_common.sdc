create_clock -name pclk -period 20.0 [get_ports pclk]

# scan shift and the reset synchronizer bypass are off in the functional mode
set_case_analysis 0 [get_ports scan_en]
# test_mode is static and low in the functional mode
set_case_analysis 0 [get_ports test_mode]
# scan_in reaches only scan inputs that scan_en leaves unselected, so its value has no effect here
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# video in
set video_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$pixel_clock -max 3.4 $video_in
set_input_delay {*}$pixel_clock -min 0.0 $video_in
set_output_delay {*}$pixel_clock -max 3.4 [get_ports s_axis_tready]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports s_axis_tready]

# video out
set video_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$pixel_clock -max 4.2 $video_out
set_output_delay {*}$pixel_clock -min 0.0 $video_out
set_input_delay {*}$pixel_clock -max 4.2 [get_ports m_axis_tready]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports m_axis_tready]

# apb
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_clock -max 9.0 $apb_in
set_input_delay {*}$apb_clock -min 0.0 $apb_in
set_output_delay {*}$apb_clock -max 9.0 $apb_out
set_output_delay {*}$apb_clock -min 0.0 $apb_out

# resets, bounded by their maximum delay
set_input_delay {*}$pixel_clock 0.0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0.0 [get_ports presetn]

# sram read
# The SRAM's clock-to-DOUT at the slow corner (6.31 to 6.73 ns in the kit's tables) is below
# the 6.734 ns period of the faster grade, but with its 5% late derate, the 0.25 ns uncertainty
# and the read register's setup time the read path is longer than that period. Each read
# register therefore takes DOUT on the second edge after its read. No other read of that SRAM
# falls between, and DOUT changes only on a read. The assertion capture_after_read in linebuf
# holds this in every bench run. Hold stays at the read edge.
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] -filter "name == A_CLK"]
set read_registers [get_pins ${core_path}u_linebuf.read_word_q*/D]
set_multicycle_path 2 -setup -from $sram_clocks -to $read_registers
set_multicycle_path 1 -hold -from $sram_clocks -to $read_registers
