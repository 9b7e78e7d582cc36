# After the tree: SRAM clock taps, propagated constraints and repair

source [file join $::env(FLOW_SETTINGS) vddg.tcl]
source [file join $::env(FLOW_SETTINGS) repair.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Split a list of register clock pins into groups of the given sizes by recursive bisection along the longer side
proc vgu_bisect_pins {iterms sizes} {
  if {[llength $sizes] == 1} {
    return [list $iterms]
  }
  set half [expr {[llength $sizes] / 2}]
  set first_sizes [lrange $sizes 0 [expr {$half - 1}]]
  set first_count [tcl::mathop::+ {*}$first_sizes]
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[[$iterm getInst] getLocation]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  return [concat [vgu_bisect_pins [lrange $sorted 0 [expr {$first_count - 1}]] $first_sizes] \
            [vgu_bisect_pins [lrange $sorted $first_count end] [lrange $sizes $half end]]]
}

# Return the input pins on a leaf buffer's output net
proc vgu_leaf_pins {leaf} {
  set pins {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Regroup the leaves under each tree net by position. The tree builder's leaves of 30 registers took registers
# from far ends of a channel, spanning up to 146 um in x plus y although its clusters are capped at 30 um, and
# their clock edges reached 124 ps at SS on the placement estimate (tree of f58cc1b). The registers of all leaves
# on one net are split again by recursive bisection into groups of the same sizes, and each leaf buffer takes the
# group nearest to it and moves to the group's middle. Every leaf of one net stands at the same depth, so only the
# wires into and out of each leaf buffer change, and the balancing below brings early leaves back. Leaves that drive
# anything but registers are left as they are.
set leaf_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set input_net [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input_net eq "NULL"} {
    continue
  }
  set registers_only 1
  foreach iterm [vgu_leaf_pins $inst] {
    if {![string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      set registers_only 0
    }
  }
  if {$registers_only} {
    dict lappend leaf_nets [$input_net getName] $inst
  }
}
set regrouped 0
set moved_pins 0
dict for {net_name leaves} $leaf_nets {
  if {[llength $leaves] < 2} {
    continue
  }
  set iterms {}
  set leaf_size [dict create]
  foreach leaf $leaves {
    set leaf_iterms [vgu_leaf_pins $leaf]
    dict set leaf_size $leaf [llength $leaf_iterms]
    lappend iterms {*}$leaf_iterms
  }
  set sizes [dict values $leaf_size]
  set free $leaves
  foreach group [vgu_bisect_pins $iterms $sizes] {
    set group_x 0.0
    set group_y 0.0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      set group_x [expr {$group_x + $x / double([llength $group])}]
      set group_y [expr {$group_y + $y / double([llength $group])}]
    }
    set best ""
    set best_distance 0
    foreach leaf $free {
      if {[dict get $leaf_size $leaf] != [llength $group]} {
        continue
      }
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 947 "cts_post: no leaf of $net_name left for a group of [llength $group] registers"
    }
    set free [lsearch -all -inline -not -exact $free $best]
    set output [[$best findITerm Y] getNet]
    foreach iterm $group {
      if {[$iterm getNet] ne $output} {
        $iterm disconnect
        $iterm connect $output
        incr moved_pins
      }
    }
    $best setLocation [expr {round($group_x)}] [expr {round($group_y)}]
  }
  incr regrouped
}
puts "cts_post: leaves of $regrouped tree nets regrouped by position, $moved_pins clock pins moved to another leaf"

# Read the constraints again with the tree's latencies
set ::clock_tree_built 1
read_sdc $::env(VGU_FLOW_SDC)
estimate_parasitics -placement

# Return the slow-corner rising arrival at a pin in ps
proc vgu_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Return the mean arrival at a list of pins
proc vgu_mean_arrival {pin_names} {
  set total 0.0
  foreach pin_name $pin_names {
    set total [expr {$total + [vgu_arrival $pin_name]}]
  }
  return [expr {$total / [llength $pin_names]}]
}

# Return the arrival at a net's driver
proc vgu_net_arrival {net} {
  if {[llength [$net getBTerms]]} {
    return 0.0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [vgu_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

# Put an instance where the driver of a net stands, or at the port that drives it
proc vgu_place_beside_driver {inst net} {
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $inst setLocation [$box xMin] [expr {[$box yMin] - 2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
      return
    }
  }
}

# Return the distance in um from the driver of a net to a point
proc vgu_driver_distance {net x y} {
  set block [ord::get_db_block]
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double([$block getDbUnitsPerMicron])}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      return [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double([$block getDbUnitsPerMicron])}]
    }
  }
  return 0.0
}

# Run a chain of repeaters from an SRAM's tap to its clock pin, along the tap's row and then the pin's column,
# with a repeater at most VGU_MACRO_CLOCK_STEP um from the next. A single wire of up to 210 um from the tap read
# up to 95 ps apart between placement and global-route parasitics; with repeaters every 40 um the two agree
# within 11 ps (runs/macro-clock-taps.rst). Any chain that an earlier trial built is removed first.
proc vgu_build_chain {tap clock_pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [[$clock_pin getInst] getName]
  for {set k 1} {[set old [$block findInst "${name}_clock_rep$k"]] ne "NULL"} {incr k} {
    set net [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  $clock_pin disconnect
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  lassign [$tap getLocation] x0 y0
  set box [$clock_pin getBBox]
  set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set count [expr {max(0, int(ceil(double($length) / ($::env(VGU_MACRO_CLOCK_STEP) * $dbu))) - 1)}]
  set net [[$tap findITerm Y] getNet]
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$k * $length / ($count + 1)}]
    if {$along <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $across)}]
    }
    set repeater [odb::dbInst_create $block $master "${name}_clock_rep$k"]
    [$repeater findITerm VDD] connect [$block findNet VDD]
    [$repeater findITerm VSS] connect [$block findNet VSS]
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_clock_$k"]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
  }
  $clock_pin connect $net
  return $count
}

# Return the number and mean arrival of the registers that drive an SRAM's address and control. Write data
# comes from the fill staging registers and is left out, because its hold is met by the same lead.
proc vgu_address_launch {inst} {
  set input_pins {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] ne "NULL" && ([string match addr_in* $pin] || $pin in {ce_in we_in})} {
      lappend input_pins "[$inst getName]/$pin"
    }
  }
  set clock_pins {}
  foreach cell [get_fanin -to [get_pins $input_pins] -flat -startpoints_only -only_cells] {
    if {[string match *DF* [get_property $cell ref_name]]} {
      lappend clock_pins "[get_full_name $cell]/CLK"
    }
  }
  return [list [llength $clock_pins] [vgu_mean_arrival $clock_pins]]
}

# Return the trunk branch that clocks an instance, found by walking up its clock to a trunk buffer
proc vgu_branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^clk_trunk_(north|west|east|region)_} [$driver getName] -> branch]} {
      return $branch
    }
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

# Return the clock pins of the registers at a set of ports
proc vgu_port_register_pins {direction ports} {
  if {$direction eq "in"} {
    set cells [get_fanout -from [get_ports $ports] -flat -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to [get_ports $ports] -flat -startpoints_only -only_cells]
  }
  set pins {}
  foreach cell $cells {
    if {[string match *DF* [get_property $cell ref_name]]} {
      lappend pins "[get_full_name $cell]/CLK"
    }
  }
  return $pins
}

# Put a chain of delay buffers in front of some loads of one clock net, at a point. The last buffer of the chain may
# be of another master, one that can drive the loads.
proc vgu_delay_loads {name count iterms x y {last_master ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(VGU_TRUNK_DELAY_BUFFER)]
  set net [[lindex $iterms 0] getNet]
  for {set k 0} {$k < $count} {incr k} {
    if {$k == $count - 1 && $last_master ne ""} {
      set master [[ord::get_db] findMaster $last_master]
    }
    set delay [odb::dbInst_create $block $master ${name}_$k]
    [$delay findITerm VDD] connect [$block findNet VDD]
    [$delay findITerm VSS] connect [$block findNet VSS]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_${k}_net]
    $net setSigType CLOCK
    [$delay findITerm Y] connect $net
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Create a tap buffer and its output net for a clock pin of the named instance
proc vgu_create_tap {name} {
  set block [ord::get_db_block]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "${name}_clock_tap"]
  [$tap findITerm VDD] connect [$block findNet VDD]
  [$tap findITerm VSS] connect [$block findNet VSS]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$tap findITerm Y] connect $net
  $tap setPlacementStatus PLACED
  return $tap
}

# Hang a tap on the net that brings a measured arrival closest to a target, and run its repeaters to a clock
# pin. The delay from a net's driver to the measured arrival is modelled as 25 ps, a part that grows with the
# distance from the driver to the clock pin, refitted after each trial, and a fixed offset beyond the pin. The
# measure is a command that returns the arrival. Returns the net kept and the number of repeaters.
proc vgu_hang_tap {tap clock_iterm nets target offset tolerance attempts measure} {
  set pin_name "[[$clock_iterm getInst] getName]/[[$clock_iterm getMTerm] getName]"
  set pin_box [$clock_iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set per_micron 0.3
  set tried [dict create]
  for {set attempt 0} {$attempt < $attempts} {incr attempt} {
    set best ""
    set best_error 1e9
    foreach net $nets {
      if {[dict exists $tried $net]} {
        continue
      }
      set error [expr {abs([vgu_net_arrival $net] + 25.0 + $per_micron * [vgu_driver_distance $net $pin_x $pin_y] \
        + $offset - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      break
    }
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $best
    vgu_place_beside_driver $tap $best
    vgu_build_chain $tap $clock_iterm
    estimate_parasitics -placement
    set reached [{*}$measure]
    dict set tried $best [expr {abs($reached - $target)}]
    if {abs($reached - $target) < $tolerance} {
      break
    }
    set distance [vgu_driver_distance $best $pin_x $pin_y]
    if {$distance > 1.0} {
      set per_micron [expr {max(0.0, ([vgu_arrival $pin_name] - [vgu_net_arrival $best] - 25.0) / $distance)}]
    }
  }

  # Keep the net that came closest
  set closest [lindex [lsort -real -stride 2 -index 1 $tried] 0]
  if {[[$tap findITerm A] getNet] ne $closest} {
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $closest
    vgu_place_beside_driver $tap $closest
  }
  set repeaters [vgu_build_chain $tap $clock_iterm]
  estimate_parasitics -placement
  return [list $closest $repeaters]
}

# Return the instance of a pin named as the timer names it
proc vgu_pin_inst {pin_name} {
  return [[sta::sta_to_db_pin [get_pins $pin_name]] getInst]
}

# Return the nets of the ungated clk tree outside the region, reached from the port through buffers alone
proc vgu_trunk_nets {} {
  set block [ord::get_db_block]
  set region_group [$block findGroup vddg]
  set root_net [[$block findBTerm clk] getNet]
  set nets [list $root_net]
  set frontier [list $root_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst getGroup] eq $region_group} {
          continue
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# Return the clock pins of the registers behind a clock gate, through the buffers of its tree
proc vgu_gate_register_pins {gate} {
  set pins {}
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *DF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins "[$inst getName]/CLK"
        } elseif {[string match BUF* $master] && [set output [[$inst findITerm Y] getNet]] ne "NULL"} {
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# Sort the port registers of every interface by the branch that clocks them
set port_pins [lsort -unique [concat [vgu_port_register_pins in {req_valid req_wide req_elem[*] req_tag[*]}] \
  [vgu_port_register_pins in {fill_valid fill_bank[*] fill_row[*] fill_data[*]}] [vgu_port_register_pins out {res_*}]]]
set branch_pins [dict create region {} west {} east {} north {}]
foreach pin $port_pins {
  dict lappend branch_pins [vgu_branch_of [vgu_pin_inst $pin]] $pin
}
set north_pins {}
foreach inst [$block getInsts] {
  if {[string match *DF* [[$inst getMaster] getName]] && [vgu_branch_of $inst] eq "north"} {
    lappend north_pins "[$inst getName]/CLK"
  }
}
if {![llength [dict get $branch_pins north]]} {
  dict set branch_pins north $north_pins
}

# Balance the branches at their heads against the latest one. The fill port registers, behind the fill path's
# gates at the end of the longest chain, set the target, and every other branch gets delay buffers at the hub.
set target 0.0
dict for {branch pins} $branch_pins {
  if {[llength $pins]} {
    set target [expr {max($target, [vgu_mean_arrival $pins])}]
  }
}
puts [format "cts_post: port register target %.1f ps" $target]
dict for {branch pins} $branch_pins {
  if {![llength $pins]} {
    continue
  }
  set per_buffer 30.0
  set added 0
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    set mean [vgu_mean_arrival $pins]
    set deficit [expr {$target - $mean}]
    puts [format "cts_post: %s branch, %d port registers at %.1f ps, %.1f ps early, %d delay buffers" \
      $branch [llength $pins] $mean $deficit $added]
    if {$deficit < 0.5 * $per_buffer} {
      break
    }
    set count [expr {max(1, int(round($deficit / $per_buffer)))}]
    set head [$block findInst clk_trunk_${branch}_0]
    lassign [$head getLocation] x y
    vgu_delay_loads clk_trunk_${branch}_delay$attempt $count [list [$head findITerm A]] $x $y
    incr added $count
    estimate_parasitics -placement
    set per_buffer [expr {max(5.0, ([vgu_mean_arrival $pins] - $mean) / $count)}]
  }
}

# Hang each clock gate whose registers come late on an earlier net of the trunk. A gate on a branch net sits
# below that net's own tree and below the delay that balances the branch's port registers, so the fill path's
# east staging registers came 140 ps after the target. The gate gets a tap buffer beside the chosen net's driver
# and a chain of repeaters, as the SRAM taps do: hung on a tree net directly, 80 um away, it slowed the clock
# edges of every register below that net to 107 ps at TT (run of 3968117). The delay from the gate's clock pin
# to its registers is kept as the offset beyond the pin.
set tolerance $::env(VGU_SKEW_TOLERANCE)
set trunk_nets [vgu_trunk_nets]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [$gate getGroup] ne "NULL"} {
    continue
  }
  set pins [vgu_gate_register_pins $gate]
  if {![llength $pins] || [vgu_branch_of $gate] eq ""} {
    continue
  }
  set clock_pin "[$gate getName]/CLK"
  set clock_iterm [$gate findITerm CLK]
  set start_mean [vgu_mean_arrival $pins]
  if {$start_mean - $target < $tolerance} {
    continue
  }
  set internal [expr {$start_mean - [vgu_arrival $clock_pin]}]
  set tap [vgu_create_tap [$gate getName]]
  lassign [vgu_hang_tap $tap $clock_iterm $trunk_nets $target $internal $tolerance 4 [list vgu_mean_arrival $pins]] \
    closest repeaters
  puts [format "cts_post: gate %s, %d registers from %.1f ps to %.1f ps against %.1f, tap on %s through %d repeaters" \
    [$gate getName] [llength $pins] $start_mean [vgu_mean_arrival $pins] $target [$closest getName] $repeaters]
}

# Then bring every leaf net whose registers are early to the target, with delay buffers in front of its registers.
# The tree builder balances each listed net on its own, so the registers on a branch net itself come well ahead
# of those behind the branch's clock gates.
set register_iterms {}
foreach inst [$block getInsts] {
  if {[string match *DF* [[$inst getMaster] getName]] && [vgu_branch_of $inst] ne ""} {
    lappend register_iterms [$inst findITerm CLK]
  }
}
set leaf_groups 0
for {set attempt 0} {$attempt < 3} {incr attempt} {
  set leaves [dict create]
  foreach iterm $register_iterms {
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  set early 0
  set buffers 0
  dict for {net_name iterms} $leaves {
    set pins [lmap iterm $iterms {string cat [[$iterm getInst] getName] /CLK}]
    set count [expr {int(round(($target - [vgu_mean_arrival $pins]) / 25.0))}]
    if {$target - [vgu_mean_arrival $pins] < $tolerance || $count < 1} {
      continue
    }
    incr early
    # The chain stands at the middle of the leaf's registers and ends in a leaf driver. Put at the first register
    # with a BUFx4 last, one chain on 3bf689c drove 30 west staging registers over 47 um from one end, and
    # sign-off read 301 clock pins over 60 ps at TT behind such chains (99.8 ps at u_fill_port/west_data[260]).
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] register_x register_y
      incr x $register_x
      incr y $register_y
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    vgu_delay_loads clk_leaf_delay_${attempt}_[incr leaf_groups] $count $iterms $x $y $::env(VGU_LEAF_DRIVER)
    incr buffers $count
  }
  puts "cts_post: $early of [dict size $leaves] leaf nets early, $buffers delay buffers"
  if {!$buffers} {
    break
  }
  estimate_parasitics -placement
}
set register_pins [lmap iterm $register_iterms {string cat [[$iterm getInst] getName] /CLK}]
set mean [vgu_mean_arrival $register_pins]
set far 0.0
foreach pin $port_pins {
  set far [expr {max($far, abs([vgu_arrival $pin] - $mean))}]
}
puts [format "cts_post: %d clk registers at %.1f ps, port registers at most %.1f ps from that mean" \
  [llength $register_pins] $mean $far]

# Report the latency of the free clk registers against those behind a clock gate
set free_pins {}
set gated_pins {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  while {![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set gated [expr {$gated || [string match ICG* [[$driver getMaster] getName]]}]
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  if {[[lindex [$net getBTerms] 0] getName] eq "clk"} {
    lappend [expr {$gated ? "gated_pins" : "free_pins"}] "[$inst getName]/CLK"
  }
}
puts [format "cts_post: %d free clk registers at %.1f ps, %d gated ones at %.1f" [llength $free_pins] \
  [vgu_mean_arrival $free_pins] [llength $gated_pins] [vgu_mean_arrival $gated_pins]]

# List the tap candidates
set candidates [vgu_trunk_nets]

# Give each SRAM a tap buffer, hung on the tree net that brings its clock closest to the lead ahead of the
# registers that drive its address and control. The tap stands beside the driver of that net and drives a chain
# of repeaters to the SRAM itself, so that the tree's trunk sees one short stub.
foreach clock_pin $::vgu_macro_clock_pins {
  set inst [$clock_pin getInst]
  lassign [vgu_address_launch $inst] launch_count launch_arrival
  set target [expr {$launch_arrival - $::env(VGU_MACRO_CLOCK_LEAD)}]
  set pin_name "[$inst getName]/clk"
  set tap [vgu_create_tap [$inst getName]]
  lassign [vgu_hang_tap $tap $clock_pin $candidates $target 0.0 5.0 6 [list vgu_arrival $pin_name]] closest repeaters
  puts [format "cts_post: %s taps %s through %d repeaters, clock at %.1f ps against %.1f (%d address and control registers at %.1f)" \
    [$inst getName] [$closest getName] $repeaters [vgu_arrival $pin_name] $target $launch_count $launch_arrival]
}

# Report how long after each SRAM's clock its read registers capture
foreach clock_pin $::vgu_macro_clock_pins {
  set inst [$clock_pin getInst]
  set capture_pins {}
  foreach cell [get_fanout -from [get_pins "[$inst getName]/rd_out*"] -flat -endpoints_only -only_cells] {
    if {[string match *DF* [get_property $cell ref_name]]} {
      lappend capture_pins "[get_full_name $cell]/CLK"
    }
  }
  puts [format "cts_post: %s read registers (%d) capture %.1f ps after its clock" [$inst getName] \
    [llength $capture_pins] [expr {[vgu_mean_arrival $capture_pins] - [vgu_arrival "[$inst getName]/clk"]}]]
}

# Keep the tree before repair, for timing studies
write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb
write_sdc $::env(RESULTS_DIR)/4_1_cts_unrepaired.sdc

# Repair setup and hold at both corners
vgu_repair_timing

# Keep repair and clock buffers of the region in its fence, then legalise
vddg_pull_in_buffers "cts"
vddg_adopt_clock_buffers "cts"
detailed_placement {*}$::env(VGU_DETAIL_PLACEMENT_ARGS)
check_placement -verbose
vddg_connect_supply "cts"
estimate_parasitics -placement

# Report the repaired timing
report_worst_slack -max
report_worst_slack -min
report_tns
