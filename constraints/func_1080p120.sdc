# the core is the top itself at RADIUS 2
set core_path {}

# 148.5 MHz grade, 1080p at 120 Hz
create_clock -name clk -period 6.734 [get_ports clk]
source [file join [file dirname [info script]] func_common.sdc]
