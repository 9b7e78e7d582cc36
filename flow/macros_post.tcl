# Macro checks, VDDG fence and channel keep-outs

source [file join $::env(FLOW_SETTINGS) geometry.tcl]

# Check that every macro lies inside the core, on the manufacturing grid, without overlap
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 912 "macros: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 913 "macros: $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      utl::error FLW 914 "macros: $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 915 "macros: $name was moved after its placement"
  }
}
puts "macros: [expr {[llength $boxes] / 2}] macros inside the core, on grid, without overlap"

# Fence u_gated into the VDDG region
set region [odb::dbRegion_create $block vddg]
odb::dbBox_create $region [dbu $region_lx] [dbu $region_ly] [dbu $region_ux] [dbu $region_uy]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region vddg]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_gated/* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  utl::error FLW 916 "fence: no instance of u_gated found"
}
puts [format "fence: vddg (%.3f %.3f) to (%.3f %.3f) holds %d instances of u_gated" \
  $region_lx $region_ly $region_ux $region_uy $members]

# Keep cells out of the channel rows in front of each macro's read-data and write-data pins, whose wires take
# every M4 track there, so that no supply via stack can land on those rows. The rows there are cut, and each span
# also gets a placement blockage. The global placer counts the blockages as fixed area of the VDDG region too,
# which raises the region's target density from PLACE_DENSITY to its utilization (0.81 as the placer counts it).
# The placer then puts no filler cells in the region and spreads the crossbar over its full height at 0.40 to
# 0.55. At 0.72 it put 2,364 um2 of fillers there, left the region's top and bottom 20 um nearly empty and packed
# the crossbar between them at 0.55 to 0.70, and the router left 7,746 of its 10,828 violations in the region
# between x 60 and 90 um (runs/signoff-fourth-routed.rst).
set margin $row_height
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set flipped [expr {$orient in {MX R180}}]
  if {[um [$box xMin]] < $region_lx} {
    set lx [um [$box xMax]]
    set ux $region_lx
  } else {
    set lx $region_ux
    set ux [um [$box xMin]]
  }
  foreach span $sram_pin_groups {
    lassign $span low high
    if {$flipped} {
      lassign [list [expr {$sram_height - $high}] [expr {$sram_height - $low}]] low high
    }
    set ly [expr {floor(([um [$box yMin]] + $low - $margin) / $row_height) * $row_height}]
    set uy [expr {ceil(([um [$box yMin]] + $high + $margin) / $row_height) * $row_height}]
    odb::dbBlockage_create $block [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
    lappend keepouts [list $lx $ly $ux $uy]
  }
}
puts "keepouts: [llength $keepouts] channel blockages in front of the SRAM data pins"

# Cut the rows under the keep-outs, so that they carry no rails and no via stacks. Cut them also a few sites
# outside the region's sides, so that the region's VDDG rails and the channels' VDD rails do not touch, and take
# out the rows on either side of the region's top edge and the core's bottom row. A rail on the edge of a grid
# loses its via stacks (PDN-0195), so no cell may sit on one.
set rail_gap [expr {4 * $site_width}]
set row_cuts $keepouts
lappend row_cuts [list [expr {$region_lx - $rail_gap}] $region_ly $region_lx $region_uy]
lappend row_cuts [list $region_ux $region_ly [expr {$region_ux + $rail_gap}] $region_uy]
lappend row_cuts [list [expr {$region_lx - $rail_gap}] [expr {$region_uy - $row_height}] \
  [expr {$region_ux + $rail_gap}] [expr {$region_uy + $row_height}]]
lappend row_cuts [list $core_lx $core_ly $core_ux [expr {$core_ly + $row_height}]]
set cut 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_ly [um [$row_box yMin]]
  set row_uy [um [$row_box yMax]]
  set spans [list [list [um [$row_box xMin]] [um [$row_box xMax]]]]
  foreach keepout $row_cuts {
    lassign $keepout lx ly ux uy
    if {$row_uy <= $ly || $row_ly >= $uy} {
      continue
    }
    set remaining {}
    foreach span $spans {
      lassign $span from to
      if {$to <= $lx || $from >= $ux} {
        lappend remaining $span
        continue
      }
      if {$from < $lx} {
        lappend remaining [list $from $lx]
      }
      if {$to > $ux} {
        lappend remaining [list $ux $to]
      }
    }
    set spans $remaining
  }
  if {[llength $spans] == 1 && [lindex $spans 0] eq [list [um [$row_box xMin]] [um [$row_box xMax]]]} {
    continue
  }
  set site [$row getSite]
  set site_step [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set origin_y [$row_box yMin]
  odb::dbRow_destroy $row
  set piece 0
  foreach span $spans {
    lassign $span from to
    set first [expr {int(ceil([dbu $from] / double($site_step)))}]
    set last [expr {int(floor([dbu $to] / double($site_step)))}]
    if {$last - $first < 1} {
      continue
    }
    odb::dbRow_create $block ${name}_$piece $site [expr {$first * $site_step}] $origin_y $orient HORIZONTAL \
      [expr {$last - $first}] $site_step
    incr piece
  }
  incr cut
}
puts "keepouts: $cut rows cut"
