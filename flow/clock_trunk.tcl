# Clock trunk and branch points

source [file join $::env(FLOW_SETTINGS) geometry.tcl]
global vgu_leaf_nets vgu_trunk_drivers trunk_master step
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $::env(VGU_TRUNK_BUFFER)]
set step $::env(VGU_TRUNK_STEP)

# Create a trunk buffer at a point in um and drive a new net from it
proc trunk_buffer {name x y input_net} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Run a chain of trunk buffers from one point to another, first along x and then along y, with a buffer at the
# start and one at most VGU_TRUNK_STEP um before each next, and return the chain's last net
proc trunk_chain {name x0 y0 x1 y1 input_net} {
  global step
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set net $input_net
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {$k * $length / $count}]
    if {$along <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $across)}]
    }
    set net [trunk_buffer "${name}_$k" $x $y $net]
  }
  return $net
}

# Branch points: the north strip's centre, the middle of each channel, and the region's clock gate at the
# region's north edge. The hub stands in the north strip above the region's centre, so that the west and east
# chains are mirror images. Registers above the columns' top, beside the region's north part, join the north
# branch.
set region_cx [expr {($region_lx + $region_ux) / 2}]
set hub_x $region_cx
set hub_y [expr {$region_uy + 2.0}]
set north_y [expr {($region_uy + $core_uy) / 2}]
set channel_y [expr {($core_ly + $column_top) / 2}]
set west_x [expr {($west_column_ux + $region_lx) / 2}]
set east_x [expr {($east_column_lx + $region_ux) / 2}]

# Give every clock gate the stronger cell: the synthesised ICGx1 drives its tree with a 115 ps slew and takes
# 90 ps at the slow corner
set gate_master [[ord::get_db] findMaster $::env(VGU_CLOCK_GATE_CELL)]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "clock_trunk: $swapped clock gates now $::env(VGU_CLOCK_GATE_CELL)"

# Return the centre of the registers that a clock gate drives, in um. Placement may leave a gate far from them,
# in the north strip for one of the fill path's gates, which put that gate's registers on another branch than
# the registers they feed.
proc gate_sink_centre {inst} {
  set xs {}
  set ys {}
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    utl::error FLW 952 "clock_trunk: clock gate [$inst getName] drives no register"
  }
  return [list [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
}

# Sort the port's sinks by branch: the region's gate, then by place, a clock gate by the place of its registers
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set region_gate [$block findInst u_region_cg/u_icg]
set branch_sinks [dict create north {} west {} east {} region {}]
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $region_gate} {
    lassign [gate_sink_centre $inst] x y
  } else {
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
  }
  if {$inst eq $region_gate} {
    set branch region
  } elseif {$y >= $column_top} {
    set branch north
  } elseif {$x < $region_cx} {
    set branch west
  } else {
    set branch east
  }
  dict lappend branch_sinks $branch $iterm
  if {[string match ICG* [[$inst getMaster] getName]]} {
    puts [format "clock_trunk: gate %s, registers centred at %.1f %.1f um, %s branch" [$inst getName] $x $y $branch]
  }
}
foreach branch {north west east region} {
  puts "clock_trunk: $branch branch, [llength [dict get $branch_sinks $branch]] sinks on the port's net"
}

# Root buffer at the port, then a chain to the hub
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [expr {$core_uy - 1.0}]
foreach iterm [$root_net getITerms] {
  $iterm disconnect
}
set hub_net [trunk_chain clk_trunk_root $pin_x $pin_y $hub_x $hub_y $root_net]

# One chain from the hub to each branch point, whose last net the branch's sinks join
set vgu_trunk_drivers [dict create]
set branch_nets [dict create]
foreach {branch x y} [list north $hub_x $north_y west $west_x $channel_y east $east_x $channel_y] {
  set net [trunk_chain clk_trunk_$branch $hub_x $hub_y $x $y $hub_net]
  foreach iterm [dict get $branch_sinks $branch] {
    $iterm connect $net
  }
  dict set vgu_trunk_drivers $branch clk_trunk_${branch}_0
  dict set branch_nets $branch $net
  puts [format "clock_trunk: %s branch point at %.1f %.1f um, net %s" $branch $x $y [$net getName]]
}

# The region's gate stands beside the hub and drives the region's own tree
$region_gate setLocation [dbu [expr {$hub_x + 2.0}]] [dbu $hub_y]
$region_gate setPlacementStatus PLACED
[$region_gate findITerm CLK] connect [trunk_buffer clk_trunk_region_0 $hub_x $hub_y $hub_net]
dict set vgu_trunk_drivers region clk_trunk_region_0

# Give the trunk nets twice the spacing, and twice the width on M5 to M7. At twice the width on M4 as well, the
# trunk's short M4 pieces left shapes that are not rectangles (9 Rect Only markers on three trunk nets after the
# last pass of b8ec91a's route, the only residue there).
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M2:M7 *2}
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# List the nets that get a tree: each branch net and each clock gate's output, fclk included
set vgu_leaf_nets {}
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" && [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "fclk"} {
    lappend vgu_leaf_nets [$net getName]
  } elseif {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    lappend vgu_leaf_nets [$net getName]
  }
}
foreach branch {north west east} {
  lappend vgu_leaf_nets [[dict get $branch_nets $branch] getName]
}
puts "clock_trunk: [llength $vgu_leaf_nets] nets get a tree"
