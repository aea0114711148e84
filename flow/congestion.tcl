source [file dirname [info script]]/setup.tcl

read_stage 9_place

# the routing stage's layers and capacity cuts, on the placed design before the tree
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
utl::redirectStringBegin
global_route -congestion_report_file $reports/place_congestion.rpt -verbose
set text [utl::redirectStringEnd]
puts $text

# usage and overflow of each layer, from the router's final table
set record [open $reports/place_congestion.txt w]
puts $record "layer   usage_pct   demand resource overflow_h overflow_v overflow"
foreach {line layer resource demand usage horizontal vertical total} \
  [regexp -all -inline -line {^(Metal\d|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) / +(\d+) / +(\d+)} $text] {
  puts $record [format "%-7s %9.2f %8d %8d %10d %10d %8d" $layer $usage $demand $resource $horizontal $vertical $total]
  set usage_of($layer) $usage
  set overflow_of($layer) $total
}
close $record
if {![info exists usage_of(Total)] || ![info exists usage_of(Metal2)] || ![info exists usage_of(Metal3)]} {
  error "no final congestion table in the global route's output"
}
puts [format "global route of the placed design: %.2f%% of resources used (Metal2 %.2f%%, Metal3 %.2f%%), overflow %d" \
  $usage_of(Total) $usage_of(Metal2) $usage_of(Metal3) $overflow_of(Total)]
