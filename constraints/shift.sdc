create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# scan shift holds scan_en high, so the scan inputs of the flip-flops are timed
set_case_analysis 1 [get_ports scan_en]
# test_mode is static and high in shift, which bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# rst_n is held released while the chains shift, because the bypass would clear them
set_case_analysis 1 [get_ports rst_n]
# presetn is held released for the same reason on chain 7
set_case_analysis 1 [get_ports presetn]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# pixel domain ports and chains 0 to 6
set pixel_in [get_ports {rst_n s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pixel_clock -max 10.0 $pixel_in
set_input_delay {*}$pixel_clock -min 0.0 $pixel_in
set_output_delay {*}$pixel_clock -max 10.0 $pixel_out
set_output_delay {*}$pixel_clock -min 0.0 $pixel_out

# apb ports and chain 7
set apb_in [get_ports {presetn paddr[*] psel penable pwrite pwdata[*] scan_in[7]}]
set apb_out [get_ports {prdata[*] pready pslverr scan_out[7]}]
set_input_delay {*}$apb_clock -max 10.0 $apb_in
set_input_delay {*}$apb_clock -min 0.0 $apb_in
set_output_delay {*}$apb_clock -max 10.0 $apb_out
set_output_delay {*}$apb_clock -min 0.0 $apb_out
