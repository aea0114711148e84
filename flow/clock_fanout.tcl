source [file dirname [info script]]/backend_setup.tcl

read_corner_libraries slow
read_db $::env(CLOCK_DB)

set failed [clock_fanout_check]
if {$failed} {
  puts "FAIL clock fanout: $failed nets over $clock_fanout_limit loads in $::env(CLOCK_DB)"
  exit 1
}
puts "PASS clock fanout: no clock net over $clock_fanout_limit loads in $::env(CLOCK_DB)"
