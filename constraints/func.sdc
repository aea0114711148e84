# the core is the top itself at RADIUS 2
set core_path {}

# 118 MHz grade
create_clock -name clk -period 8.47 [get_ports clk]
source [file join [file dirname [info script]] func_common.sdc]
