# After global placement: fill registers beside their pins and their columns

source [file join $::env(FLOW_SETTINGS) geometry.tcl]

# Move each fill input register to the west channel's edge at the height of its port. The fill pins face the
# lower part of the west column, and the placer pulled a third of these registers to the north strip, towards
# the east staging registers; there they stood up to 100 um from their pins, and the clock tree stage read
# -134.4 ps of setup on fill_data[362] through a hold buffer that drove the whole wire (placement of c9fa98a).
set fill_lx [expr {$west_column_ux + 2 * $row_height}]
set fill_ux [expr {$west_column_ux + $channel_width / 2}]
set fill_moved 0
set fill_count 0
foreach bterm [$block getBTerms] {
  if {![string match fill_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Follow the port's buffers to the registers that it feeds
  set nets [list [$bterm getNet]]
  set registers {}
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *DF* $master]} {
          lappend registers $inst
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }

  foreach inst $registers {
    set name [$inst getName]
    if {![string match u_fill_port/* $name] || [string match u_fill_port/west_* $name]
        || [string match u_fill_port/east_* $name]} {
      continue
    }
    incr fill_count
    set box [$inst getBBox]
    set x [um [$box xMin]]
    if {$x >= $fill_lx && $x <= $fill_ux && abs([$box yMin] - $pin_y) < [dbu 10]} {
      continue
    }
    $inst setLocation [dbu $fill_lx] [expr {min($pin_y, [dbu $column_top] - [$box getDY])}]
    incr fill_moved
  }
}
if {$fill_count == 0} {
  utl::error FLW 961 "place: no fill input register of u_fill_port found behind the fill ports"
}
puts "place: $fill_moved of $fill_count fill input registers moved beside their pins"

# Move each staging register into the channel of the column that it writes, at the height where global placement
# left it. The fill input register drives both staging registers, so the placer pulls about a third of the east
# ones to the west channel. There they take the fill bus from a short wire and drive the east SRAMs across the
# region, which needed some 800 hold buffers in the west channel and put the fill bus's crossing after the staging
# register instead of before it. A register that global placement left above the columns goes to the height of
# the input register that loads it: held at the columns' top, 200 of the 1,040 were legalised into the north strip
# (placement of c9fa98a).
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
  set lowered 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_fill_port/${side}_* $name] || ![string match *DF* [[$inst getMaster] getName]]} {
      continue
    }
    incr count
    set box [$inst getBBox]
    set y [$box yMin]
    if {$y > [dbu $column_top] - [$box getDY]} {
      regsub "/${side}_(data|row)" $name {/held_\1} source_name
      if {$source_name ne $name && [set source [$block findInst $source_name]] ne "NULL"} {
        set y [[$source getBBox] yMin]
        incr lowered
      }
      set y [expr {min($y, [dbu $column_top] - [$box getDY])}]
    } elseif {[um [$box xMin]] >= $channel_lx && [um [$box xMax]] <= $channel_ux} {
      continue
    }
    $inst setLocation [expr {$x - [$box getDX] / 2}] $y
    incr moved
  }
  if {$count == 0} {
    utl::error FLW 960 "place: no ${side} staging register of u_fill_port found"
  }
  puts [format "place: %d %s staging registers, %d lowered from above the columns, channel %.3f to %.3f um" \
    $count $side $lowered $channel_lx $channel_ux]
}
puts "place: $moved staging registers moved into their channel"
