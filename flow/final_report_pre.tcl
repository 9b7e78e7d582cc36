# Before the final report: region supply and the resistance of the supply layers

source [file join $::env(FLOW_SETTINGS) vddg.tcl]

# Connect the filler cells' ground, then put every cell in the region on VDDG by location
set vss [[ord::get_db_block] findNet VSS]
foreach inst [[ord::get_db_block] getInsts] {
  set ground [$inst findITerm VSS]
  if {$ground ne "NULL" && [$ground getNet] eq "NULL"} {
    $ground connect $vss
  }
}
vddg_connect_supply "final"

# Drop the stored connection rules, since the final step's global_connect would put the region's taps, fillers and
# buffers back on VDD
clear_global_connect

# Give M8 and M9 the extraction rules' sheet resistance, which the platform leaves at zero, so that the flow's
# own drop analysis can run (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cover the short wire ends that the GDS merge loses
# The router ends some wires on an M2 cell pin with a segment of a few nm and extension 0, after a point of default
# extension. KLayout's DEF reader joins that segment to the one before and draws only the end's own extension, so
# the GDS lacks the last 6 nm of the wire. A second path from that point to the end, with the extension that
# reaches the same edge, is drawn alike by both readers and adds no metal.
set short_ends 0
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set rule [$net getNonDefaultRule]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ends {}
  set run {}
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set layer [$decoder getLayer]
      set last [expr {$op == $odb::dbWireDecoder_POINT ? [list {*}[$decoder getPoint] -1] : [$decoder getPoint_ext]}]
      if {[lrange $last 0 1] ne [lrange [lindex $run end] 0 1]} {
        lappend run $last
      }
      continue
    }
    if {$op in [list $odb::dbWireDecoder_RECT $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} {
      continue
    }

    # Check both ends of the straight run that a via, a new path or the end of the wire closes
    if {[llength $run] >= 3} {
      set width [$layer getWidth]
      if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
        set width [[$rule getLayerRule $layer] getWidth]
      }
      foreach points [list $run [lreverse $run]] {
        lassign [lrange $points end-2 end] before inner outer
        lassign $before x0 y0
        lassign $inner x1 y1 inner_extension
        lassign $outer x2 y2 outer_extension
        set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        set straight [expr {($x0 == $x1 && $x1 == $x2) || ($y0 == $y1 && $y1 == $y2)}]
        set onward [expr {($x2 - $x1) * ($x1 - $x0) + ($y2 - $y1) * ($y1 - $y0) > 0}]
        if {$straight && $onward && $inner_extension < 0 && $outer_extension >= 0
            && $step + $outer_extension < $width / 2} {
          lappend ends [list $layer $x1 $y1 $x2 $y2 [expr {$width / 2 - $step}]]
        }
      }
    }
    set run {}
    if {($op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA) && $last ne ""} {
      set run [list [list {*}[lrange $last 0 1] -1]]
    }
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
  }
  if {$ends eq ""} {
    continue
  }

  # Append the covering paths to the net's wire
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  foreach end $ends {
    lassign $end layer x1 y1 x2 y2 extension
    if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
      $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    } else {
      $encoder newPath $layer ROUTED
    }
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2 $extension
    puts [format "final: wire end of %s covered on %s at %.3f %.3f um" [$net getName] [$layer getName] \
      [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
    incr short_ends
  }
  $encoder end
}
puts "final: $short_ends short wire ends covered for the GDS"
