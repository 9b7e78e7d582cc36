# Floorplan and placement targets

read_db $::env(VGU_DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

puts "check_floorplan: reading $::env(VGU_DATABASE)"
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]

# Utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - 48.0) <= 3.0}] \
  [format "%.1f%% of %.0f um2 (cells %.0f um2, macros %.0f um2), target 48 +- 3" $utilization $core_area $cell_area $macro_area]

# Outline: a rectangle 1.5 times as tall as wide
set ratio [expr {$core_height / $core_width}]
verdict outline [expr {abs($ratio - 1.5) <= 0.01}] [format "core %.3f x %.3f um, height/width %.3f, target 1.5" $core_width $core_height $ratio]

# Threshold voltages: SLVT on at most a quarter of the cells
set share [expr {100.0 * $slvt / max($cells, 1)}]
verdict slvt_share [expr {$share <= 25.0}] [format "%d of %d cells SLVT (%.1f%%), limit 25%%" $slvt $cells $share]

# Macro orientation: each SRAM's pins, all on one edge, face the VDDG region
set region [$block findRegion vddg]
verdict fence [expr {$region ne "NULL"}] "VDDG region [expr {$region eq "NULL" ? "missing" : "present"}]"
if {$region eq "NULL"} {
  puts "check_floorplan: $failures failures"
  exit 1
}
set region_box [lindex [$region getBoundaries] 0]
set region_x [um [expr {([$region_box xMin] + [$region_box xMax]) / 2}]]
set facing 0
set data_spans {}
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_step [expr {[lindex $m4_tracks 1] - $m4_origin}]
foreach inst $macros {
  set box [$inst getBBox]
  set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_box [[$inst findITerm {rd_out[0]}] getBBox]
  set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set faces [expr {($pin_x - $centre_x) * ($region_x - $centre_x) > 0}]
  verdict "orientation [$inst getName]" $faces [format "%s, pins at x %.2f, macro centre %.2f, region centre %.2f" \
    [$inst getOrient] $pin_x $centre_x $region_x]

  # Hold every signal pin on an M4 track, since the pins fill every track of their groups
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [$iterm getBBox]
      if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_step} {
        incr off_track
      }
    }
  }
  verdict "tracks [$inst getName]" [expr {$off_track == 0}] "$off_track signal pins off the M4 tracks"
  # Remember where the data pin groups meet the channel
  foreach bus {rd_out wd_in} {
    set low 1e9
    set high -1e9
    foreach iterm [$inst getITerms] {
      if {[string first "${bus}\[" [[$iterm getMTerm] getName]] == 0} {
        set pin [$iterm getBBox]
        set low [expr {min($low, [um [$pin yMin]])}]
        set high [expr {max($high, [um [$pin yMax]])}]
      }
    }
    lappend data_spans [list [$inst getName] $bus $pin_x $low $high]
  }
}

# Keep-outs: no cell or row lies in the channel between each data pin group and the region
foreach span $data_spans {
  lassign $span name bus pin_x low high
  if {$pin_x < $region_x} {
    lassign [list $pin_x [um [$region_box xMin]]] lx ux
  } else {
    lassign [list [um [$region_box xMax]] $pin_x] lx ux
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[um [$box xMax]] > $lx && [um [$box xMin]] < $ux && [um [$box yMax]] > $low && [um [$box yMin]] < $high} {
      incr intruders
    }
  }
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMax]] > $lx && [um [$box xMin]] < $ux && [um [$box yMax]] > $low && [um [$box yMin]] < $high} {
      incr rows
    }
  }
  verdict "keepout $name $bus" [expr {!$intruders && !$rows}] \
    [format "pins y %.2f to %.2f, channel x %.2f to %.2f, %d cells and %d rows inside" $low $high $lx $ux $intruders $rows]
}

# Pin sides: requests and fills west, results east, everything else north
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    req_* - fill_* { set edge west }
    res_* { set edge east }
    default { set edge north }
  }
  set box [$bterm getBBox]
  set at [expr {[$box xMin] <= [$core xMin] ? "west" : [$box xMax] >= [$core xMax] ? "east" : [$box yMax] >= [$core yMax] ? "north" : "south"}]
  if {$at ne $edge} {
    lappend wrong "$name ($at, wants $edge)"
  }
  incr counted
}
verdict pin_sides [expr {![llength $wrong]}] "$counted signal pins checked[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 9]" : ""}]"

# Routing layers: the flow's top signal layer is M7, and every supply has straps on M8 and M9 above it
set top_layer $::env(VGU_MAX_ROUTING_LAYER)
verdict routing_layer [expr {$top_layer eq "M7"}] "MAX_ROUTING_LAYER $top_layer, target M7"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        incr high_pins
      }
    }
  }
}
set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set net_layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] eq "STRIPE"} {
        lappend net_layers [[$wire getTechLayer] getName]
      }
    }
  }
  lappend strap_layers "[$net getName] [join [lsort -unique $net_layers] +]"
}
set strap_layers [lsort $strap_layers]
verdict supply_layers [expr {$strap_layers eq {{VDD M8+M9} {VDDG M8+M9} {VSS M8+M9}} && $high_pins == 0}] \
  "supply straps [join $strap_layers {, }], signal pins above M7: $high_pins"

# Fence and supply: every member of the fence inside the region and on VDDG. A cell named under u_gated outside
# the fence must be a repair buffer on a signal that enters the region.
set vddg [$block findNet VDDG]
set group [$block findGroup vddg]
set outside 0
set off_supply 0
foreach inst [$group getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$region_box xMin] || [$box xMax] > [$region_box xMax] || [$box yMin] < [$region_box yMin] || [$box yMax] > [$region_box yMax]} {
    incr outside
  }
  set supply [$inst findITerm VDD]
  if {$supply ne "NULL" && [$supply getNet] ne $vddg} {
    incr off_supply
  }
}
set strays 0
set entering 0
foreach inst [$block getInsts] {
  if {![string match u_gated/* [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set from_region 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [[$driver getInst] getGroup] ne "NULL"} {
        set from_region 1
      }
    }
  }
  if {$from_region || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    incr strays
  } else {
    incr entering
  }
}
verdict vddg_region [expr {!$outside && !$off_supply && !$strays}] \
  "[llength [$group getInsts]] cells in the fence, $outside outside the region, $off_supply not on VDDG; $entering buffers of signals entering u_gated stay on VDD, $strays other cells of u_gated outside the fence"

# Scan: every flip-flop is a scan flip-flop but those of the reset synchronisers, which reset asynchronously,
# and the scan ports are in place for the planned chains
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name] && ![string match DFFASR* $name]} {
    lappend plain_flops [$inst getName]
  }
}
set scan_inputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set scan_outputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*}]]
verdict scan [expr {[llength $plain_flops] == 0 && $scan_flops > 0 && $scan_inputs == 15 && $scan_outputs == 15}] \
  "$scan_flops scan flip-flops, [llength $plain_flops] plain ones [lrange $plain_flops 0 2], scan ports $scan_inputs in and $scan_outputs out, planned 15"

# Chains: trace each from its scan input through the scan flops' SI and QN pins to its scan output, and hold it to
# one clock, one supply, the length limit and a tail that is no synchroniser's first stage
source [file join [file dirname [file normalize [info script]]] .. flow scan_common.tcl]
set region_group [$block findGroup vddg]
set iso_net [$block findNet iso_n]
set chained 0

# Return the net ahead of the buffers that repair put in front of a net
proc buffered_source {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Return the input of a clamp that iso_n drives, or nothing for a cell that is no clamp. A clamp is a two-input AND
# with one input from iso_n. The clamps are written with iso_n on B, but timing repair may swap the inputs of an
# AND2 (it did on scan_out_clamp_8 of 3bf689c).
proc clamp_enable_pin {inst} {
  if {![string match AND2* [[$inst getMaster] getName]]} {
    return ""
  }
  set found ""
  foreach pin {A B} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [buffered_source $net] eq $::iso_net} {
      lappend found $pin
    }
  }
  return [expr {[llength $found] == 1 ? $found : ""}]
}

# Tell whether an instance is a clamp
proc is_clamp {inst} {
  return [expr {[clamp_enable_pin $inst] ne ""}]
}

# Return the clamp that drives a net through the buffers in front of it, or nothing
proc clamp_before {net} {
  foreach iterm [[buffered_source $net] getITerms] {
    if {[$iterm isOutputSignal] && [is_clamp [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

for {set port 0} {$port < $scan_inputs} {incr port} {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set flops {}
  set problems {}
  while {1} {
    set next {}
    set end_driver ""
    # Follow the net through the buffers that repair put on it and a clamp on iso_n, to the next scan input or the
    # scan output
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 200} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          lappend next $inst
        } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] eq $out_net} {
          set end_driver $inst
        } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[is_clamp $inst] && [[$iterm getMTerm] getName] ne [clamp_enable_pin $inst]
                  && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $next] > 1} {
      lappend problems "[$net getName] feeds [llength $next] scan inputs"
      break
    }
    if {[llength $next] == 0} {
      break
    }
    set flop [lindex $next 0]
    lappend flops $flop
    if {[llength $flops] > 5000} {
      lappend problems "no end after 5000 flops"
      break
    }
    set net [[$flop findITerm QN] getNet]
  }
  set clocks [lsort -unique [lmap flop $flops {scan_clock_source [[$flop findITerm CLK] getNet]}]]
  set supplies [lsort -unique [lmap flop $flops {expr {[$flop getGroup] eq $region_group ? "VDDG" : "VDD"}}]]
  if {$end_driver eq ""} {
    lappend problems "does not reach scan_out\[$port\]"
  } elseif {$supplies eq "VDDG" && [clamp_before $out_net] eq ""} {
    lappend problems "region chain leaves through [$end_driver getName] with no clamp on iso_n in front of the port"
  }
  if {[llength $flops] == 0 || [llength $flops] > $::env(VGU_SCAN_MAX_LENGTH)} {
    lappend problems "[llength $flops] flops against at most $::env(VGU_SCAN_MAX_LENGTH)"
  }
  if {[llength $clocks] != 1 || [llength $supplies] != 1} {
    lappend problems "clocks {$clocks} supplies {$supplies}"
  }
  if {[llength $flops] && [string match *stage1* [[lindex $flops end] getName]]} {
    lappend problems "ends on synchroniser stage [[lindex $flops end] getName]"
  }
  if {$port == $scan_inputs - 1 && $clocks ne "fclk"} {
    lappend problems "the last port's chain is on {$clocks}, where the scan port constraints expect fclk"
  }
  incr chained [llength $flops]
  verdict "chain $port" [expr {[llength $problems] == 0}] \
    "[llength $flops] flops on $clocks in $supplies[expr {[llength $problems] ? "; [join $problems {; }]" : ""}]"
}
verdict chains [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flip-flops lie on the chains"

puts "check_floorplan: $failures failures"
if {$failures} {
  exit 1
}
