# After the grid: VDDG cells, M8 straps, more stacks, VSS joins and grid checks

source [file join $::env(FLOW_SETTINGS) geometry.tcl]
source [file join $::env(FLOW_SETTINGS) vddg.tcl]

vddg_connect_supply "pdn"

# M8 straps go along every rail and every SRAM supply pin, on the net below, and join the stacks that pdngen put
# on that rail or pin under the M9 straps of its net. They carry the current east and west, since M9 runs north
# and south only. Rails lie 0.27 um apart and SRAM pins 0.384 um apart, so 0.2 and 0.3 um straps leave 0.07 and
# 0.084 um between nets, where M8 needs 0.04 um. pdngen cannot lay them itself: an M8 strap of its own on a rail
# takes that rail's stacks to M9 away.
set tech [[ord::get_db] getTech]
set m8 [$tech findLayer M8]
set m8_straps {}
proc add_m8_strap {swire lx ux y width} {
  upvar m8 m8 m8_straps m8_straps
  set half [dbu [expr {$width / 2}]]
  set ly [expr {$y - $half}]
  set uy [expr {$y + $half}]
  odb::dbSBox_create $swire $m8 $lx $ly $ux $uy STRIPE
  lappend m8_straps [list $ly $uy $lx $ux [[$swire getNet] getName]]
}

# Copy a stack of pdngen's vias, up to M8, to another point, with the fill that pdngen put over its M5 and M6
# pads. Without the fill, the V4 and V5 pads cross on M5 and the V5 and V6 pads on M6, and the deck's no-bend
# rules (M5.AUX.3, M6.AUX.3) flag four corners on each layer.
proc add_stack {swire vias fills x y} {
  foreach via $vias {
    odb::dbSBox_create $swire $via $x $y STRIPE
  }
  foreach fill $fills {
    lassign $fill layer lx ly ux uy
    odb::dbSBox_create $swire $layer [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}] DRCFILL
  }
}

# Move a new stack along its rail, in steps of the cut pitch and within the rail's ends, until its pads keep
# 0.25 um from every port pin. The die's edge rails lie under the north pins, and a stack there shorted five of
# them to VDD (hrdata[8], hrdata[24], hwdata[30], scan_in[1], scan_in[6] on the release route).
proc clear_of_pins {pins x y rail_lx rail_ux} {
  set reach [dbu 0.25]
  set step [dbu 0.114]
  for {set shift 0} {abs($shift) < [dbu 5.0]} {set shift [expr {$shift <= 0 ? $step - $shift : -$shift}]} {
    set at [expr {$x + $shift}]
    if {$at < $rail_lx + [dbu 0.2] || $at > $rail_ux - [dbu 0.2]} {
      continue
    }
    set clear 1
    foreach pin $pins {
      lassign $pin lx ly ux uy
      if {$at + $reach > $lx && $at - $reach < $ux && $y + $reach > $ly && $y - $reach < $uy} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $at
    }
  }
  utl::error FLW 947 "pdn: no place for a stack within 5 um of [um $x] [um $y] clear of the port pins"
}

# Tell whether a rail outside the region ends at x beside the region's west or east edge
proc faces_region {lx ux x} {
  global region_lx region_ux
  set region_west [dbu $region_lx]
  set region_east [dbu $region_ux]
  if {$lx >= $region_west && $ux <= $region_east} {
    return 0
  }
  return [expr {abs($x - $region_west) < [dbu 1.0] || abs($x - $region_east) < [dbu 1.0]}]
}

# Return how far from a rail's end at x its end stack stands, or -1 for none. VSS keeps its stacks 1.08 um
# further in than the power nets, so that no column holds stacks on every rail. At the core's west and east
# edges above the columns, where the request and result pins lie, the stacks stand 1.5 and 2.58 um in, which
# leaves a pin's M6 wire room to change layer before the first pad: at 0.3 and 1.38 um they blocked 889 of 1,060 M6
# tracks in front of the result pins (make wiring-budget on the global route of b8ec91a). A VSS rail that faces
# the region gets no stack, since it is joined to the region's VSS rail instead.
proc end_stack_inset {net_name lx ux x} {
  global core_lx core_ux
  set vss_offset [expr {$net_name eq "VSS" ? 1.08 : 0.0}]
  if {abs($x - [dbu $core_lx]) < [dbu 1.0] || abs($x - [dbu $core_ux]) < [dbu 1.0]} {
    return [dbu [expr {1.5 + $vss_offset}]]
  }
  if {$net_name eq "VSS" && [faces_region $lx $ux $x]} {
    return -1
  }
  return [dbu [expr {0.3 + $vss_offset}]]
}

proc via_master {wire} {
  if {[$wire getTechVia] ne "NULL"} {
    return [$wire getTechVia]
  }
  return [$wire getBlockVia]
}

foreach net_name {VDD VDDG VSS} {
  set net [$block findNet $net_name]

  # Find the rails, the stacks by their lowest layer, and a stack from M2 and one from M4 to copy
  set rails {}
  set stacks [dict create M2 {} M4 {}]
  set vias_at [dict create]
  set fills_at [dict create]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getWireShapeType] eq "DRCFILL"} {
        set centre [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
        dict lappend fills_at $centre [list [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      } elseif {[$wire isVia]} {
        set bottom [[[via_master $wire] getBottomLayer] getName]
        dict lappend vias_at [$wire getViaXY] [list $bottom [via_master $wire]]
        if {$bottom in {M2 M4}} {
          dict lappend stacks $bottom [$wire getViaXY]
        }
      } elseif {[$wire getWireShapeType] eq "FOLLOWPIN" && [[$wire getTechLayer] getName] eq "M2"} {
        lappend rails [list [$wire xMin] [$wire xMax] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      }
    }
  }
  set stack_vias [dict create]
  set stack_fills [dict create M2 {} M4 {}]
  foreach bottom {M2 M4} {
    if {![llength [dict get $stacks $bottom]]} {
      continue
    }
    # Take the template's fill from its bottom layer up to M7, as offsets from its point
    lassign [lindex [dict get $stacks $bottom] 0] template_x template_y
    set lowest [[$tech findLayer $bottom] getRoutingLevel]
    if {[dict exists $fills_at [list $template_x $template_y]]} {
      foreach fill [dict get $fills_at [list $template_x $template_y]] {
        lassign $fill layer lx ly ux uy
        set level [$layer getRoutingLevel]
        if {$level >= $lowest && $level <= 7} {
          dict lappend stack_fills $bottom [list $layer [expr {$lx - $template_x}] [expr {$ly - $template_y}] \
            [expr {$ux - $template_x}] [expr {$uy - $template_y}]]
        }
      }
    }
    # Take only the vias from the stack's own bottom layer up to M7. Where a rail's stack stands at the same point
    # as an SRAM pin's, the copy would otherwise carry V2 and V3 into the SRAM's obstruction, as it did for VSS on
    # the routed run of 98e90f9 (1,308 shorts in sign-off's routing check).
    set lowest [[$tech findLayer $bottom] getRoutingLevel]
    set vias {}
    foreach level [lsort -index 0 [dict get $vias_at [lindex [dict get $stacks $bottom] 0]]] {
      lassign $level layer_name via
      set level_number [[$tech findLayer $layer_name] getRoutingLevel]
      if {$layer_name ne "M8" && $level_number >= $lowest} {
        lappend vias $via
      }
    }
    dict set stack_vias $bottom $vias
  }
  set swire [odb::dbSWire_create $net ROUTED]

  # Strap every rail, and add stacks where a rail runs over 2 um past its last stack or over 9.5 um between two,
  # since the M8 strap carries current only between stacks. This covers the rails' ends at the region's edges,
  # at the die's edges and beside the macros, and the rails just above the region, which no M9 strap of their net
  # crosses. Closer stacks at the region's edges, where the read registers draw most of VDDG's current, took
  # VDDG from 1.21% to 1.13%, but they stand in the block's busiest routing, so they are left out.
  #
  # The two nets of a row end their rails at the same x, and with both nets' end stacks there a stack stood on
  # every rail, 0.27 um apart, whose M6 pads left 439 of 2,928 M6 tracks free across the region's west edge
  # (make wiring-budget on the release's global route). VSS ends its rails' stacks 1.08 um further in, so that
  # no column holds more than one net. VDDG allows 11 um between stacks, since its drop has the most margin: it
  # takes away the column that the 9.5 um rule put between the rail-end stacks and the first VDDG strap.
  #
  # A channel's VSS rail that ends at the region's edge is joined on M1 and M2 to the region's VSS rail in the
  # same row, across the gap between their rows, and gets no stack there. Without either, the west channel's rails
  # ran about 11.6 um past their last stack column (41.7 um), and the drop at the buffers on their ends reached
  # 4.42% (sign-off of b8ec91a). A channel's VDD
  # rail keeps its end stack there: VDD rails lie in the rows of the region's VDDG rails, so these stacks block
  # the M6 tracks that the region's own VDDG end stacks block already, and the VDD drop had reached 2.60%
  # without them.
  set stack_gap [dbu [expr {$net_name eq "VDDG" ? 11.0 : 9.5}]]
  set port_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend port_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set rail_stacks [dict create]
  foreach point [dict get $stacks M2] {
    dict lappend rail_stacks [lindex $point 1] [lindex $point 0]
  }
  set added 0
  foreach rail $rails {
    lassign $rail lx ux y
    add_m8_strap $swire $lx $ux $y 0.2
    set xs {}
    if {[dict exists $rail_stacks $y]} {
      set xs [lsort -integer [lmap x [dict get $rail_stacks $y] {expr {$lx <= $x && $x <= $ux ? $x : [continue]}}]]
    }
    set new {}
    set inset [end_stack_inset $net_name $lx $ux $lx]
    if {(![llength $xs] || [lindex $xs 0] - $lx > [dbu 2.0]) && $inset >= 0} {
      lappend new [expr {$lx + $inset}]
    }
    set inset [end_stack_inset $net_name $lx $ux $ux]
    if {(![llength $xs] || $ux - [lindex $xs end] > [dbu 2.0]) && $inset >= 0} {
      lappend new [expr {$ux - $inset}]
    }
    set points [lsort -integer -unique [concat $xs $new]]
    for {set i 1} {$i < [llength $points]} {incr i} {
      set gap [expr {[lindex $points $i] - [lindex $points $i-1]}]
      set parts [expr {int(ceil(double($gap) / $stack_gap))}]
      for {set part 1} {$part < $parts} {incr part} {
        lappend new [expr {[lindex $points $i-1] + $gap * $part / $parts}]
      }
    }
    foreach x $new {
      add_stack $swire [dict get $stack_vias M2] [dict get $stack_fills M2] [clear_of_pins $port_pins $x $y $lx $ux] $y
      incr added
    }
  }

  # Strap every SRAM pin that pdngen gave a stack, and put five stacks side by side at the pin's middle, where
  # sign-off's IR analysis puts the macro's current. A pin without a stack is left out, since its strap would
  # float.
  set pins 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} {
      continue
    }
    set iterm [$inst findITerm $net_name]
    if {$iterm eq "NULL"} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] ne "M4"} {
        continue
      }
      set stacked 0
      foreach point [dict get $stacks M4] {
        lassign $point x y
        if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          set stacked 1
          break
        }
      }
      if {!$stacked} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      add_m8_strap $swire [$box xMin] [$box xMax] $y 0.3
      foreach offset {-0.7 -0.35 0 0.35 0.7} {
        add_stack $swire [dict get $stack_vias M4] [dict get $stack_fills M4] [expr {$middle + [dbu $offset]}] $y
      }
      incr pins
    }
  }
  puts "pdn: $net_name M8 straps on [llength $rails] rails and $pins SRAM pins, $added stacks added on rails,\
    [llength [dict get $stack_fills M2]] and [llength [dict get $stack_fills M4]] fill boxes copied with each"
}

# Widen the V8 of every stack under a full M9 strap from two cuts to 60, in two rows of 30. The M8 straps then
# trade current with the M9 straps at every crossing of their net, which matters most around the bumps, where
# the current spreads out from the fed straps. The cuts keep the 114 nm pitch, 74 nm apart (57 nm needed).
set stack_v8 ""
foreach via [$block getVias] {
  if {[$via hasParams] && [[$via getBottomLayer] getName] eq "M8" && [[$via getViaParams] getNumCutCols] == 2} {
    set stack_v8 $via
    break
  }
}
if {$stack_v8 eq ""} {
  utl::error FLW 946 "pdn: no two-cut V8 of a stack to copy"
}
set params [$stack_v8 getViaParams]
$params setNumCutRows 2
$params setNumCutCols 30
set span [expr {30 * [$params getXCutSize] + 29 * [$params getXCutSpacing]}]
$params setXTopEnclosure [expr {([dbu 4.0] - $span) / 2}]
set v8_array [odb::dbVia_create $block vgu_v8_2x30]
$v8_array setViaGenerateRule [$stack_v8 getViaGenerateRule]
$v8_array setViaParams $params
foreach net_name {VDD VDDG VSS} {
  set widened 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} {
        continue
      }
      set via [$wire getBlockVia]
      if {[[$via getBottomLayer] getName] ne "M8" || [string match vgu_* [$via getName]]} {
        continue
      }
      set top [lindex [lmap box [$via getBoxes] {expr {[[$box getTechLayer] getName] eq "M9" ? $box : [continue]}}] 0]
      if {[$top xMax] - [$top xMin] < [dbu 3.9]} {
        continue
      }
      lassign [$wire getViaXY] x y
      set type [$wire getWireShapeType]
      odb::dbSBox_destroy $wire
      odb::dbSBox_create $swire $v8_array $x $y $type
      incr widened
    }
  }
  puts "pdn: $net_name $widened stacks with 60 V8 cuts"
}

# Check M8 spacing between nets
set m8_straps [lsort -integer -index 0 $m8_straps]
set m8_spacing [dbu 0.04]
set too_close 0
for {set i 0} {$i < [llength $m8_straps]} {incr i} {
  lassign [lindex $m8_straps $i] ly uy lx ux net_name
  for {set j [expr {$i + 1}]} {$j < [llength $m8_straps]} {incr j} {
    lassign [lindex $m8_straps $j] other_ly other_uy other_lx other_ux other_net
    if {$other_ly >= $uy + $m8_spacing} {
      break
    }
    if {$other_net ne $net_name && $other_lx < $ux + $m8_spacing && $lx < $other_ux + $m8_spacing} {
      incr too_close
    }
  }
}
if {$too_close} {
  utl::error FLW 945 "pdn: $too_close pairs of M8 straps of different nets are closer than 0.04 um"
}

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

# Join each VSS shape of a layer in the region to the one outside it in the same row, where they end less than
# max_gap um apart at the region's west or east edge, and return the number of joins. With a shape type, only
# shapes of that type are joined.
proc join_at_region_edges {net bridge_wire layer shape_type max_gap} {
  global region_lx region_ux
  set inside {}
  set outside {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
        continue
      }
      if {$shape_type ne "" && [$wire getWireShapeType] ne $shape_type} {
        continue
      }
      set shape [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      if {[um [$wire xMin]] >= $region_lx - 0.1 && [um [$wire xMax]] <= $region_ux + 0.1} {
        lappend inside $shape
      } else {
        lappend outside $shape
      }
    }
  }
  set joins 0
  set new_type [expr {$shape_type eq "" ? "STRIPE" : $shape_type}]
  foreach shape $inside {
    lassign $shape lx ly ux uy
    foreach other $outside {
      lassign $other other_lx other_ly other_ux other_uy
      if {$other_ly != $ly || $other_uy != $uy} {
        continue
      }
      if {$other_ux < $lx && [um [expr {$lx - $other_ux}]] < $max_gap} {
        odb::dbSBox_create $bridge_wire $layer $other_ux $ly $lx $uy $new_type
        incr joins
      } elseif {$other_lx > $ux && [um [expr {$other_lx - $ux}]] < $max_gap} {
        odb::dbSBox_create $bridge_wire $layer $ux $ly $other_lx $uy $new_type
        incr joins
      }
    }
  }
  return $joins
}

# Join each of the region's VSS M8 straps to the channel's on the same rail across the gap between their rows at
# the region's west and east edges, since the region's VSS current runs east and west to the VSS bumps
set side_bridges [join_at_region_edges $vss $bridge_wire $m8 "" 2.0]
puts "pdn: $side_bridges VSS M8 straps joined across the region's west and east edges"
if {$side_bridges == 0} {
  utl::error FLW 944 "pdn: no VSS M8 strap of the region meets one of the core"
}

# Join each channel's VSS rail to the region's VSS rail in the same row across the same gap, on M1 and M2, in
# place of an end stack
set rail_bridges 0
foreach layer_name {M1 M2} {
  incr rail_bridges [join_at_region_edges $vss $bridge_wire [$tech findLayer $layer_name] FOLLOWPIN 1.0]
}
puts "pdn: $rail_bridges VSS rail pieces on M1 and M2 join the channels' rails to the region's"
if {$rail_bridges == 0} {
  utl::error FLW 943 "pdn: no VSS rail of a channel meets one of the region"
}

# Every supply net must reach its pins without a break. Cells are not placed yet, so only the grid, the
# macros and the taps are judged here; placement checks every cell.
foreach net_name {VDD VDDG VSS} {
  check_power_grid -net $net_name -floorplanning
  puts "pdn: $net_name passes check_power_grid"
}
