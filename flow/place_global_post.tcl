# After global placement: fill staging registers beside their columns

source [file join $::env(FLOW_SETTINGS) geometry.tcl]

# Move each staging register into the channel of the column that it writes, at the height where global placement
# left it, or spread over the column's height by its bit when global placement left it above the columns' top.
# On 02da322 global placement left 858 of them above the top, and clamped to the top they stood on one point,
# where legalisation had not ended after an hour. The fill input register drives both staging registers, so the placer pulls about a third of the east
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
  set width [llength [lmap inst [$block getInsts] {expr {[string match u_fill_port/${side}_data* [$inst getName]] ? 1 : [continue]}}]]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match u_fill_port/${side}_* [$inst getName]] || ![string match *DF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    if {$y > [dbu $column_top] - [$box getDY]} {
      set share 0.5
      if {[regexp {_data\\\[(\d+)\\\]} [$inst getName] -> bit]} {
        set share [expr {($bit + 0.5) / $width}]
      }
      set y [expr {[dbu $core_ly] + round($share * ([dbu $column_top] - [dbu $core_ly] - [$box getDY]))}]
    }
    if {[um [$box xMin]] < $channel_lx || [um [$box xMax]] > $channel_ux || $y != [$box yMin]} {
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

# Put each fill input register in the west channel at the height of its port's pin, on the channel's west side.
# Global placement spread them over the channel and the north strip, up to 110 um from their pins, where they
# missed setup from the port by up to 31.6 ps and were the slowest clock pins (run 2d4fee9). Legalisation then
# moves those in front of a pin group to the nearest free row.
set channel_x [dbu [expr {$west_column_ux + 0.5}]]
set placed 0
foreach inst [$block getInsts] {
  if {![regexp {^u_fill_port/held_data\\\[(\d+)\\\]} [$inst getName] -> bit] || ![string match *DF* [[$inst getMaster] getName]]} {
    continue
  }
  set bterm [$block findBTerm "fill_data\[$bit\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 961 "place: no port fill_data\[$bit\] for [$inst getName]"
  }
  set pin [$bterm getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [[$inst getMaster] getHeight] / 2}]
  $inst setLocation $channel_x [expr {min(max($y, [dbu $core_ly]), [dbu $column_top] - [[$inst getMaster] getHeight])}]
  incr placed
}
set ports [llength [lmap bterm [$block getBTerms] {expr {[string match {fill_data\[*} [$bterm getName]] ? 1 : [continue]}}]]
if {$placed == 0 || $placed != $ports} {
  utl::error FLW 962 "place: found $placed fill input registers for $ports fill_data ports"
}
puts "place: $placed fill input registers beside their pins in the west channel"

# Buffer test_mode beside its pin. buffer_ports leaves it out, since the flow's constraints hold it by case
# analysis, and unbuffered its 120 um net to the reset synchronisers and the power controller reached 426 ps of
# slew at the global route of b8ec91a, against the limit of 320 ps. Repair then serves the buffer's net.
set bterm [$block findBTerm test_mode]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  utl::error FLW 964 "place: no test_mode port with a net"
}
set pin [$bterm getBBox]
set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [dbu $core_lx]), [dbu $core_ux] - [dbu 2.0])}]
set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [dbu $core_ly]), [dbu $core_uy] - [dbu 2.0])}]
insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L -location [list [um $x] [um $y]] \
  -buffer_name test_mode_buffer
puts [format "place: test_mode buffered at %.1f %.1f um" [um $x] [um $y]]
