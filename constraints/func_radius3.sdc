# the derivative's core is the instance u_core of its wrapper
set core_path u_core.

# 118 MHz
create_clock -name clk -period 8.47 [get_ports clk]
source [file join [file dirname [info script]] func_common.sdc]
