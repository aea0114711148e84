source [file dirname [info script]]/setup.tcl

read_stage 1_floorplan

# swap each flop for its scan twin
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> base]} {
    continue
  }
  set twin [[ord::get_db] findMaster sg13g2_s$base]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

# sequential cells left without a twin
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* [$master getName]] && [$master findMTerm GCLK] eq "NULL"} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
puts "scan swap: $swapped flops replaced, [llength $left] sequential cells without a twin"
foreach entry $left {
  puts "  $entry"
}

write_db $results/2_scan_swap.odb
