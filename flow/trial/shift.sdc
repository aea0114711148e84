create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_propagated_clock [get_clocks {clk pclk}]

# the tester's side of the ports, balanced with the block's registers as in func.sdc
create_clock -name clk_chip -period 40.0
create_clock -name pclk_chip -period 40.0
set_clock_latency $chip_latency(clk) [get_clocks clk_chip]
set_clock_latency $chip_latency(pclk) [get_clocks pclk_chip]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift holds scan_en and test_mode high
set_case_analysis 1 [get_ports {scan_en test_mode}]
# both resets are held released while the chains shift, because the bypass would clear them
set_case_analysis 1 [get_ports {rst_n presetn}]

set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]

# pixel domain ports and chains 0 to 6
set pixel_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk_chip -max 10.0 $pixel_in
set_input_delay -clock clk_chip -min 0.0 $pixel_in
set_output_delay -clock clk_chip -max 10.0 $pixel_out
set_output_delay -clock clk_chip -min 0.0 $pixel_out

# apb ports and chain 7
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[7]}]
set apb_out [get_ports {prdata[*] pready pslverr scan_out[7]}]
set_input_delay -clock pclk_chip -max 10.0 $apb_in
set_input_delay -clock pclk_chip -min 0.0 $apb_in
set_output_delay -clock pclk_chip -max 10.0 $apb_out
set_output_delay -clock pclk_chip -min 0.0 $apb_out
