# SRAM placement

source [file join $::env(FLOW_SETTINGS) geometry.tcl]

# Each bank's two macros form a pair flipped against each other (MX), so that their read-data pins meet at the
# pair's middle. Banks 0 and 1 fill the west column, mirrored (MY) so that their pins face east; banks 2 and 3
# fill the east column with their pins facing west.
#
# Every M4 track at a pin group carries a pin, and a flipped macro's pins land half a pitch off the tracks, where
# the router cannot reach them (DRT-0418). Each column is therefore stacked from the bottom, and each macro is
# raised to the next height that puts its pins on the M4 tracks.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_origin [lindex $m4_tracks 0]
set track_step [expr {[lindex $m4_tracks 1] - $track_origin}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [$sram_master getName]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_bank(\d+)/u_sram_(lo|hi)/} $name -> bank half]} {
    utl::error FLW 910 "macros: cannot tell the bank and half of $name"
  }
  lappend macros [list [expr {$bank >= 2}] [expr {2 * ($bank % 2) + ($half eq "hi")}] $inst $bank $half]
}
if {[llength $macros] != 8} {
  utl::error FLW 911 "macros: found [llength $macros] SRAMs, expected 8"
}
set stack_top [dict create 0 [dbu $core_ly] 1 [dbu $core_ly]]
foreach macro [lsort -integer -index 1 $macros] {
  lassign $macro east level inst bank half
  set name [$inst getName]
  set flipped [expr {$half eq "lo"}]
  if {$east} {
    set x $east_column_lx
    set orient [expr {$flipped ? "MX" : "R0"}]
  } else {
    set x $core_lx
    set orient [expr {$flipped ? "R180" : "MY"}]
  }
  set y [um [dict get $stack_top $east]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set pin_box [[$inst findITerm {rd_out[0]}] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set raise [expr {(($track_origin - $pin_y) % $track_step + $track_step) % $track_step}]
  if {$raise} {
    set y [um [expr {[dbu $y] + $raise}]]
    $inst setPlacementStatus PLACED
    $inst setLocation [dbu $x] [dbu $y]
  }
  $inst setPlacementStatus FIRM
  dict set stack_top $east [[$inst getBBox] yMax]
  puts [format "macros: %-28s bank %d %s at (%.3f, %.3f) %s, raised %.3f um onto the M4 tracks" $name $bank $half \
    $x $y $orient [um $raise]]
}
