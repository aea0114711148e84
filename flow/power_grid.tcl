source [file dirname [info script]]/setup.tcl

read_stage 4_pins
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails, TopMetal1 and TopMetal2 straps, pins on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 60.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 60.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 across each SRAM's upright Metal4 supply pins; the pitch puts two pairs over the periphery band
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# straps without rail vias
# A level may name a box (GRID_RAIL_VIA_GAP, x0 y0 x1 y1 in um) where the straps keep no
# via stack down to the Metal1 rails. Each stack takes 6 of the 17 upright tracks (Metal2
# and Metal4) that the router counts in its gcell, and on the derivative the west column's
# words turn north and south into the window stack at those straps. The rails in the box
# are fed along Metal1 from the stacks beside it.
if {[info exists ::env(GRID_RAIL_VIA_GAP)] && [llength $::env(GRID_RAIL_VIA_GAP)] == 4} {
  lassign [lmap value $::env(GRID_RAIL_VIA_GAP) {dbu $value}] gap_x0 gap_y0 gap_x1 gap_y1
  set removed_stacks 0
  set removed_vias 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set stacks {}
      set vias {}
      set pads {}
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] in {Metal2 Metal3 Metal4 Metal5}} {
            set centre "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
            lappend pads [list $box $centre]
          }
          continue
        }
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend vias [list $box "$x $y"]
        if {[[$via getBottomLayer] getName] eq "Metal1" &&
            $x >= $gap_x0 && $x <= $gap_x1 && $y >= $gap_y0 && $y <= $gap_y1} {
          dict set stacks "$x $y" 1
        }
      }
      # the stack's landing pads between its vias go with it
      foreach entry [concat $vias $pads] {
        lassign $entry box site
        if {[dict exists $stacks $site]} {
          odb::dbSBox_destroy $box
          incr removed_vias
        }
      }
      incr removed_stacks [dict size $stacks]
    }
  }
  if {$removed_stacks == 0} {
    error "GRID_RAIL_VIA_GAP $::env(GRID_RAIL_VIA_GAP) holds no rail via stack"
  }
  puts "rail via gap $::env(GRID_RAIL_VIA_GAP) um: $removed_stacks stacks removed, $removed_vias vias and pads"
}

# every supply pin on its net and every net whole
check_supplies

# decap target
# Four times the capacitance that the block switches a cycle, P / (V^2 f). Release 2.2
# keeps the 1.5 nF that release 1.0 set from its 61 mW. The derivative's figure is its
# sign-off power at 118 MHz, typical, on the workload run (68.8 mW, runs/025).
set sram_count [llength [sram_instances]]
if {$sram_count == 6} {
  set switched_mw 68.8
  set decap_target_pf [expr {4 * $switched_mw * 1e-3 / (1.2 ** 2 * 118e6) * 1e12}]
  set decap_basis [format "4 x %.1f mW / ((1.2 V)^2 x 118 MHz)" $switched_mw]
} else {
  set decap_target_pf 1500.0
  set decap_basis "release 1.0's target"
}
set report [open $reports/decap_target.txt w]
puts $report [format "decap_target_pf %.1f" $decap_target_pf]
puts $report "decap_basis $decap_basis"
close $report
puts [format "decap target %.0f pF, %s" $decap_target_pf $decap_basis]

write_db $results/5_power_grid.odb
