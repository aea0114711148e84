source [file dirname [info script]]/backend_setup.tcl

read_backend_stage 9_place
read_timing
estimate_parasitics -placement

# port buffers
# Every signal port gets a buffer of its own, also those that case analysis holds in the
# functional mode and buffer_ports therefore leaves out. They are kept from later repairs,
# which would otherwise take out a buffer that gains no time.
set block [ord::get_db_block]
buffer_ports -buffer_cell sg13g2_buf_4
proc port_buffer {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq "sg13g2_buf_4"} {
    return [[lindex $iterms 0] getInst]
  }
  return {}
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} {
    continue
  }
  set buffer [port_buffer $bterm]
  if {$buffer eq {}} {
    set net [get_nets [[$bterm getNet] getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name port_buffer -net_name port_net
    } else {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_ports [$bterm getName]] \
        -buffer_name port_buffer -net_name port_net
    }
    set buffer [port_buffer $bterm]
  }
  if {$buffer eq {}} {
    error "port [$bterm getName] has no buffer of its own"
  }
  lappend port_buffers [$buffer getName]
}
set_dont_touch [get_cells $port_buffers]
puts "[llength $port_buffers] port buffers"

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
detailed_placement
check_placement -verbose

estimate_parasitics -placement
timing_paths 10_repair
timing_summary 10_repair
report_design_area

write_stage 10_repair
