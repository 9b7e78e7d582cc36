# Spread of the crossbar slices and select registers in a database, and its placed wire. A diagnostic for the
# run records, not a check.
#
#   VGU_DATABASE=3_place.odb openroad -no_splash -exit scripts/crossbar_spread.tcl
#
# Wire is the half-perimeter of each signal net's pins, summed by the module of the net's driver.

set database [expr {[info exists ::env(VGU_DATABASE)] ? $::env(VGU_DATABASE) : ""}]
if {$database eq "" || ![file readable $database]} {
  error "crossbar_spread: set VGU_DATABASE to a readable database (got '$database')"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "crossbar_spread: $database"

# Count each slice's cells by 10 um column and by macro height, which is a quarter of the column
set sram_master [[ord::get_db] findMaster fakeram7_64x256]
if {$sram_master eq "NULL"} {
  error "crossbar_spread: no fakeram7_64x256 master in $database"
}
set sram_height [$sram_master getHeight]
set columns {50 60 70 80 90 100 110}
set slices [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set column [expr {int($x / $dbu / 10) * 10}]
  if {[regexp {u_xbar/g_bank\\\[(\d)\\\]\.g_half\\\[(\d)\\\]\.u_slice/} $name -> bank half]} {
    dict incr slices "$bank$half x$column"
    dict incr slices "$bank$half q[expr {$y / $sram_height}]"
  } elseif {[regexp {u_read_reg/(word_select|bank_select|slot_select)} $name -> kind]
            && [string match *DF* [[$inst getMaster] getName]]} {
    dict incr registers "$kind x$column y[expr {int($y / $dbu / 20) * 20}]"
  }
}
if {[dict size $slices] == 0} {
  error "crossbar_spread: no crossbar slice cell found"
}
puts "crossbar_spread: cells of each slice (bank, half) by column from x 50 um, and by quarter of the column height"
foreach slice {00 01 10 11 20 21 30 31} {
  set line "  slice $slice x:"
  foreach column $columns {
    append line [format " %5d" [expr {[dict exists $slices "$slice x$column"] ? [dict get $slices "$slice x$column"] : 0}]]
  }
  append line "   quarter:"
  foreach quarter {0 1 2 3} {
    append line [format " %5d" [expr {[dict exists $slices "$slice q$quarter"] ? [dict get $slices "$slice q$quarter"] : 0}]]
  }
  puts $line
}
puts "crossbar_spread: select registers by 10 um column and 20 um row"
foreach key [lsort -dictionary [dict keys $registers]] {
  puts "  $key: [dict get $registers $key]"
}

# Sum each signal net's half-perimeter by its driver's module
set wire [dict create]
set total 0.0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set xs {}
  set ys {}
  set driver "(port)"
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [file dirname [[$iterm getInst] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  regsub -all {\\\[[0-9]+\\\]} $driver {[]} driver
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  dict set wire $driver [expr {[dict exists $wire $driver] ? [dict get $wire $driver] + $length : $length}]
  set total [expr {$total + $length}]
}
puts [format "crossbar_spread: placed wire %.0f um, the largest modules:" $total]
set ranked [lsort -real -decreasing -stride 2 -index 1 [dict get $wire]]
foreach {module length} [lrange $ranked 0 29] {
  puts [format "  %10.0f um  %s" $length $module]
}
