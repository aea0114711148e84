source [file dirname [info script]]/setup.tcl

read_trial_libraries
read_verilog $trial/top.v
link_design ${design}_trial
set block [ord::get_db_block]
set inst [block_instance]
set master [$inst getMaster]
if {[$master getType] ne "BLOCK"} {
  error "$design is a [$master getType] in its LEF, not a BLOCK"
}

# outline
# The margin is rounded up to the 0.48 um and 0.42 um track grids, so that the block's
# pins stay on the chip's tracks.
set margin $::env(TRIAL_MARGIN)
set block_width [microns [$master getWidth]]
set block_height [microns [$master getHeight]]
set block_x [expr {0.48 * ceil($margin / 0.48)}]
set block_y [expr {0.42 * ceil($margin / 0.42)}]
set die_x1 [expr {$block_width + 2 * $block_x}]
set die_y1 [expr {$block_height + 2 * $block_y}]
set core_inset 30.24
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_inset $core_inset [expr {$die_x1 - $core_inset}] [expr {$die_y1 - $core_inset}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# the block, fixed, with a keep-out for the chip's cells
place_inst -name u_shp -location [list $block_x $block_y] -orientation R0 -status FIRM
set halo $::env(TRIAL_HALO)
set keep_out [list [expr {$block_x - $halo}] [expr {$block_y - $halo}] \
  [expr {$block_x + $block_width + $halo}] [expr {$block_y + $block_height + $halo}]]
create_blockage -region $keep_out
puts [format "block at (%.2f, %.2f), %.2f x %.2f um, die %.2f x %.2f um, halo %.2f um" \
  $block_x $block_y $block_width $block_height $die_x1 $die_y1 $halo]

# edge of every signal pin, as the specification places them
proc expected_edge {name} {
  switch -glob -- $name {
    s_axis_* {return west}
    m_axis_* {return east}
    default {return south}
  }
}

# one chip port per block pin, on the matching die edge, in line with the pin
set box [$inst getBBox]
set misplaced {}
set ports 0
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set pin_box [$iterm getBBox]
  set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  if {[$pin_box xMin] == [$box xMin]} {
    set edge west
  } elseif {[$pin_box xMax] == [$box xMax]} {
    set edge east
  } elseif {[$pin_box yMin] == [$box yMin]} {
    set edge south
  } elseif {[$pin_box yMax] == [$box yMax]} {
    set edge north
  } else {
    set edge inside
  }
  if {$edge ne [expected_edge $name]} {
    lappend misplaced "$name on the $edge edge"
    continue
  }
  set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  switch $edge {
    west  {set location [list 0 $y]}
    east  {set location [list $die_x1 $y]}
    south {set location [list $x 0]}
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  incr ports
}
if {[llength $misplaced]} {
  error "block pins off their specified edge: [join $misplaced {, }]"
}
puts "ports placed: $ports"

# supply nets, joined to the block's pins by name
add_global_connection -net VDD -inst_pattern u_shp -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_shp -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# chip grid
# The block's straps are on TopMetal2, the top layer, so the chip cannot join them from
# above. Its TopMetal2 stripes are laid on the same lines as the straps, cut at the block,
# and joined to the strap ends by bridges below.
set strap_pitch $::env(TRIAL_STRAP_PITCH)
set strap_width $::env(TRIAL_STRAP_WIDTH)
set first_ground [lindex [lsort -real -index 2 [block_supply_boxes VSS]] 0]
set ground_centre [microns [expr {([lindex $first_ground 2] + [lindex $first_ground 4]) / 2}]]
set strap_offset [expr {fmod($ground_centre - $core_inset, $strap_pitch)}]
define_pdn_grid -name chip -voltage_domains CORE -pins {TopMetal1 TopMetal2} -starts_with GROUND
add_pdn_ring -grid chip -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid chip -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 10.0 -extend_to_core_ring
add_pdn_stripe -grid chip -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring -starts_with GROUND
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}
pdngen

# bridges from the stripes' cut ends onto the strap ends
set overlap [dbu $::env(TRIAL_STRAP_OVERLAP)]
set drop_bridge [expr {[info exists ::env(TRIAL_DROP_BRIDGE)] ? $::env(TRIAL_DROP_BRIDGE) : ""}]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set bridges 0
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  set swire [odb::dbSWire_create $db_net ROUTED]
  set stripes [net_wire_boxes $net TopMetal2]
  foreach strap [block_supply_boxes $net] {
    lassign $strap layer x0 y0 x1 y1
    if {$layer ne "TopMetal2"} {
      error "supply pin $net has a shape on $layer"
    }
    foreach side {west east} {
      if {$drop_bridge ne "" && [string match $drop_bridge "$net/$side/[microns $y0]"]} {
        puts "bridge left out: $net $side at y [microns $y0]"
        continue
      }
      # the chip stripe on the strap's line that ends nearest the block on this side
      set reach {}
      foreach stripe $stripes {
        lassign $stripe sx0 sy0 sx1 sy1
        if {$sy0 != $y0 || $sy1 != $y1} {
          continue
        }
        if {$side eq "west" && $sx1 <= [$box xMin]} {
          if {$reach eq "" || $sx1 > $reach} {set reach $sx1}
        }
        if {$side eq "east" && $sx0 >= [$box xMax]} {
          if {$reach eq "" || $sx0 < $reach} {set reach $sx0}
        }
      }
      if {$reach eq ""} {
        error "no chip TopMetal2 stripe on the line of the $net strap at y [microns $y0] ($side)"
      }
      if {$side eq "west"} {
        odb::dbSBox_create $swire $tm2 [expr {$reach - $overlap}] $y0 [expr {$x0 + $overlap}] $y1 STRIPE
      } else {
        odb::dbSBox_create $swire $tm2 [expr {$x1 - $overlap}] $y0 [expr {$reach + $overlap}] $y1 STRIPE
      }
      incr bridges
    }
  }
}
puts "TopMetal2 bridges: $bridges"

write_db $trial/1_floorplan.odb
