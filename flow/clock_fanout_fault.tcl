source [file dirname [info script]]/backend_setup.tcl

# one register moved from one leaf net of clk to a full one, which then has nine loads
read_corner_libraries slow
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

set full {}
set donor {}
foreach {name loads} [dict get [clock_network clk] nets] {
  set net [$block findNet $name]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && ![$iterm isOutputSignal]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] != $loads} {
    continue
  }
  if {$full eq {} && $loads == $clock_fanout_limit} {
    set full $net
  } elseif {$donor eq {} && $loads > 1} {
    set donor [lindex $registers 0]
  }
}
if {$full eq {} || $donor eq {}} {
  error "no full leaf net of clk, or no register to move onto it"
}

set register [$donor getInst]
$donor disconnect
$donor connect $full
puts "[$register getName]/[[$donor getMTerm] getName] moved onto [$full getName]"
write_db $::env(FAULT_DB)
