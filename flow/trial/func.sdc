# the grade's pixel clock, set by the timing step
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [get_clocks {clk pclk}]

# the chip's registers on the block's ports
# Their clocks are balanced with the block's registers, so they stand as virtual clocks at
# the block's mean register insertion plus the chip's wire to the block's clock pin. The
# port budgets count from that arrival.
create_clock -name clk_chip -period $clk_period
create_clock -name pclk_chip -period 20.0
set_clock_latency $chip_latency(clk) [get_clocks clk_chip]
set_clock_latency $chip_latency(pclk) [get_clocks pclk_chip]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan and the reset synchronizer bypass are off in the functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
# scan_in only reaches scan inputs that scan_en leaves unselected
set_case_analysis 0 [get_ports {scan_in[*]}]
# scan_out is the AND of a chain's last flop and scan_en, so it stays low; the block's model
# has no arc to it
set_case_analysis 0 [get_ports {scan_out[*]}]

# chip wires, the block's model carries its own derates
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]

# video in
set video_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay -clock clk_chip -max 3.4 $video_in
set_input_delay -clock clk_chip -min 0.0 $video_in
set_output_delay -clock clk_chip -max 3.4 [get_ports s_axis_tready]
set_output_delay -clock clk_chip -min 0.0 [get_ports s_axis_tready]

# video out
set video_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay -clock clk_chip -max 4.2 $video_out
set_output_delay -clock clk_chip -min 0.0 $video_out
set_input_delay -clock clk_chip -max 4.2 [get_ports m_axis_tready]
set_input_delay -clock clk_chip -min 0.0 [get_ports m_axis_tready]

# apb
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay -clock pclk_chip -max 9.0 $apb_in
set_input_delay -clock pclk_chip -min 0.0 $apb_in
set_output_delay -clock pclk_chip -max 9.0 $apb_out
set_output_delay -clock pclk_chip -min 0.0 $apb_out

# resets
set_input_delay -clock clk_chip 0.0 [get_ports rst_n]
set_input_delay -clock pclk_chip 0.0 [get_ports presetn]
# assertion is asynchronous and the release passes the block's synchronizers, so removal is
# not timed, as in the block's own constraints
set_false_path -hold -from [get_ports {rst_n presetn}]
