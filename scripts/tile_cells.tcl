# Cells in a window of a database, by module and kind, against the row area there. A diagnostic for the run
# records, not a check.
#
#   VGU_DATABASE=5_1_grt.odb VGU_WINDOW="40 60 50 70" openroad -no_splash -exit scripts/tile_cells.tcl
#
# The kind is the instance name's stem (hold, wire, input, place and so on), "reg" for a flip-flop and "logic"
# for a synthesised cell. Tap cells are left out.

set database [expr {[info exists ::env(VGU_DATABASE)] ? $::env(VGU_DATABASE) : ""}]
set window [expr {[info exists ::env(VGU_WINDOW)] ? $::env(VGU_WINDOW) : ""}]
if {$database eq "" || ![file readable $database]} {
  error "tile_cells: set VGU_DATABASE to a readable database (got '$database')"
}
if {[llength $window] != 4 || [lsearch -not [lmap v $window {string is double -strict $v}] 1] >= 0
    || [lindex $window 2] <= [lindex $window 0] || [lindex $window 3] <= [lindex $window 1]} {
  error "tile_cells: VGU_WINDOW must be 'x0 y0 x1 y1' in um with x1 > x0 and y1 > y0 (got '$window')"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $window x0 y0 x1 y1

# Count the cells whose centre lies in the window
set counts [dict create]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
    continue
  }
  set name [$inst getName]
  regsub {[0-9\[\]_$].*$} [file tail $name] {} kind
  if {[string match *DF* [$master getName]]} {
    set kind reg
  } elseif {$kind eq ""} {
    set kind logic
  }
  dict incr counts "[file dirname $name] $kind"
  incr cells
  set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}

# Sum the rows' area inside the window
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set dx [expr {min($x1 * $dbu, [$box xMax]) - max($x0 * $dbu, [$box xMin])}]
  set dy [expr {min($y1 * $dbu, [$box yMax]) - max($y0 * $dbu, [$box yMin])}]
  if {$dx > 0 && $dy > 0} {
    set row_area [expr {$row_area + double($dx) * $dy / $dbu / $dbu}]
  }
}
puts [format "tile_cells: %s, window %s: %d cells, %.1f um2 on %.1f um2 of rows" [file tail $database] $window \
  $cells $area $row_area]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "tile_cells: %6d  %s" $count $key]
}
