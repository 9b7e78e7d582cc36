# After global placement: fill staging registers beside their columns

source [file join $::env(FLOW_SETTINGS) geometry.tcl]

# Move each staging register into the channel of the column that it writes, at the height where global placement
# left it. The fill input register drives both staging registers, so the placer pulls about a third of the east
# ones to the west channel. There they take the fill bus from a short wire and drive the east SRAMs across the
# region, which needed some 800 hold buffers in the west channel and put the fill bus's crossing after the
# staging register instead of before it.
set moved 0
foreach side {west east} {
  if {$side eq "west"} {
    set channel_lx $west_column_ux
    set channel_ux $region_lx
  } else {
    set channel_lx $region_ux
    set channel_ux $east_column_lx
  }
  set x [dbu [expr {($channel_lx + $channel_ux) / 2.0}]]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match u_fill_port/${side}_* [$inst getName]] || ![string match *DF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set y [expr {min([$box yMin], [dbu $column_top] - [$box getDY])}]
    if {[um [$box xMin]] < $channel_lx || [um [$box xMax]] > $channel_ux} {
      $inst setLocation [expr {$x - [$box getDX] / 2}] $y
      incr moved
    }
    incr count
  }
  if {$count == 0} {
    utl::error FLW 960 "place: no ${side} staging register of u_fill_port found"
  }
  puts [format "place: %d %s staging registers, channel %.3f to %.3f um" $count $side $channel_lx $channel_ux]
}
puts "place: $moved staging registers moved into their channel"

# Move each crossbar select register, with the inverter on its output, to the middle of the slice cells that it
# selects in, and take out the buffers that global placement put on the way, so that legalisation's repair builds
# the tree again from there. Global placement holds the word selects at the region's west edge beside the read
# registers, although each one feeds the slices of all four banks, and the roots of their buffer trees then stood
# in the tile where detailed routing left most of its violations.
proc select_sinks {net skip} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {$cell eq $skip || [$iterm isOutputSignal]} {
      continue
    }
    if {[string match BUF* [[$cell getMaster] getName]]} {
      lappend buffers $cell
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [select_sinks [$output getNet] $cell] more_sinks more_buffers
          lappend sinks {*}$more_sinks
          lappend buffers {*}$more_buffers
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers]
}
set select_moved 0
set select_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^u_gated/u_read_reg/(word|bank)_select} [$inst getName]] || ![string match *DF* [[$inst getMaster] getName]]} {
    continue
  }
  set group [list $inst]
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {$cell eq $inst || ![string match INV* [[$cell getMaster] getName]]} {
        continue
      }
      lappend group $cell
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [select_sinks [$output getNet] $cell] more_sinks more_buffers
          lappend sinks {*}$more_sinks
          lappend select_buffers {*}$more_buffers
        }
      }
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {round($sum_x / [llength $sinks])}]
  set y [expr {round($sum_y / [llength $sinks])}]
  foreach cell $group {
    set box [$cell getBBox]
    $cell setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  }
  incr select_moved
}
if {$select_moved == 0} {
  utl::error FLW 961 "place: no crossbar select register found"
}
set select_buffers [lsort -unique $select_buffers]
if {[llength $select_buffers] > 0} {
  remove_buffers {*}[lmap cell $select_buffers {$cell getName}]
}
puts "place: $select_moved crossbar select registers moved to the middle of their slice cells,\
  [llength $select_buffers] buffers of their trees taken out"
