# After the grid: VDDG cells, VSS joins and grid checks

source [file join $::env(FLOW_SETTINGS) geometry.tcl]
source [file join $::env(FLOW_SETTINGS) vddg.tcl]

vddg_connect_supply "pdn"

# Join each of the region's VSS straps to the core's VSS strap above it across the gap that pdngen leaves at the
# region's top edge, so that VSS is one net in metal
set m9 [[[ord::get_db] getTech] findLayer M9]
set vss [$block findNet VSS]
set region_straps {}
set core_straps {}
foreach swire [$vss getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
      continue
    }
    set strap [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    if {[um [$wire yMax]] <= $region_uy + 0.1 && [um [$wire xMin]] >= $region_lx} {
      lappend region_straps $strap
    } elseif {[um [$wire yMin]] >= $region_uy} {
      lappend core_straps $strap
    }
  }
}
set bridge_wire [odb::dbSWire_create $vss ROUTED]
set bridges 0
foreach strap $region_straps {
  lassign $strap lx ly ux uy
  foreach above $core_straps {
    lassign $above other_lx other_ly other_ux other_uy
    if {$other_lx == $lx && $other_ux == $ux && $other_ly > $uy && [um [expr {$other_ly - $uy}]] < 2.0} {
      odb::dbSBox_create $bridge_wire $m9 $lx $uy $ux $other_ly STRIPE
      incr bridges
    }
  }
}
puts "pdn: $bridges VSS straps joined across the region's top edge"
if {$bridges == 0} {
  utl::error FLW 941 "pdn: no VSS strap of the region meets one of the core"
}

# Join each of the region's VSS M8 straps to the core's VSS M8 straps on the same track across the gaps that pdngen
# leaves at the region's west and east edges. Without them the region's VSS reaches the bumps only through the M9
# straps at its top edge.
set m8 [[[ord::get_db] getTech] findLayer M8]
set region_straps {}
set core_straps {}
foreach swire [$vss getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [$wire getTechLayer] ne $m8} {
      continue
    }
    set strap [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    if {[um [$wire xMin]] >= $region_lx - 0.1 && [um [$wire xMax]] <= $region_ux + 0.1} {
      lappend region_straps $strap
    } else {
      lappend core_straps $strap
    }
  }
}
set side_bridges 0
foreach strap $region_straps {
  lassign $strap lx ly ux uy
  foreach other $core_straps {
    lassign $other other_lx other_ly other_ux other_uy
    if {$other_ly != $ly || $other_uy != $uy} {
      continue
    }
    if {$other_ux < $lx && [um [expr {$lx - $other_ux}]] < 2.0} {
      odb::dbSBox_create $bridge_wire $m8 $other_ux $ly $lx $uy STRIPE
      incr side_bridges
    } elseif {$other_lx > $ux && [um [expr {$other_lx - $ux}]] < 2.0} {
      odb::dbSBox_create $bridge_wire $m8 $ux $ly $other_lx $uy STRIPE
      incr side_bridges
    }
  }
}
puts "pdn: $side_bridges VSS M8 straps joined across the region's west and east edges"
if {$side_bridges == 0} {
  utl::error FLW 944 "pdn: no VSS M8 strap of the region meets one of the core"
}

# Every supply net must reach its pins without a break. Cells are not placed yet, so only the grid, the
# macros and the taps are judged here; placement checks every cell.
foreach net_name {VDD VDDG VSS} {
  check_power_grid -net $net_name -floorplanning
  puts "pdn: $net_name passes check_power_grid"
}
