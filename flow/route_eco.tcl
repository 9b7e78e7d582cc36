# After detailed routing: ECO repair on extracted parasitics

source [file join $::env(FLOW_SETTINGS) vddg.tcl]
source [file join $::env(FLOW_SETTINGS) repair.tcl]
set block [ord::get_db_block]

# Name the stage's files. A trial of the stage on another routed database sets both names, so that it leaves the
# stage's own files alone.
if {![info exists ::route_eco_prefix]} {
  set ::route_eco_prefix 5_2_route
}
if {![info exists ::route_eco_log]} {
  set ::route_eco_log [file join $::env(LOG_DIR) 5_2_route.tmp.log]
}

# Report a step with its time and the session's peak memory
set ::route_eco_clock [clock seconds]
proc route_eco_step {message} {
  set now [clock seconds]
  set peak 0
  catch {
    set status [open /proc/self/status]
    regexp {VmHWM:\s+(\d+)} [read $status] all peak
    close $status
  }
  puts [format "route_eco: %s (%d s, peak memory %.1f GB)" $message [expr {$now - $::route_eco_clock}] \
    [expr {$peak / 1048576.0}]]
  set ::route_eco_clock $now
}

# Time the routed design in an OpenROAD session of its own, on a copy written for it, and read that session's
# parasitics here at each corner. Extraction rewrites the wires of the database that it runs on and drops the
# router's patches and most non-default rule entries, and this session's database is the one that the stage
# writes as 5_2_route.odb.
proc route_eco_time {name database} {
  set spef [file join $::env(RESULTS_DIR) ${::route_eco_prefix}_eco_$name.spef]
  set log [file join $::env(LOG_DIR) ${::route_eco_prefix}_eco_$name.log]
  set status [catch {
    exec env VGU_ECO_DATABASE=$database VGU_ECO_SPEF=$spef $::env(OPENROAD_EXE) -no_splash \
      -threads $::env(NUM_CORES) -exit [file join $::env(FLOW_SETTINGS) route_eco_timing.tcl] > $log 2>@ stderr
  } message]
  if {$status || ![file exists $spef]} {
    error "route_eco: timing session on $database failed ($message), see $log"
  }
  foreach line [split [exec grep {^route_eco_timing:} $log] \n] {
    puts $line
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# Keep the routed design before any change, so that a failed ECO costs no routing run
set before_eco [file join $::env(RESULTS_DIR) ${::route_eco_prefix}_before_eco.odb]
write_db $before_eco
route_eco_step "routed design saved before the ECO in [file tail $before_eco]"

# An ECO's detailed route reruns the router's passes over every violation that is left, which on a block that did
# not route clean takes as long as the route itself: repair only on a clean routed design. A trial on a route
# with a residue sets VGU_ECO_ON_RESIDUE.
set violations [expr {[info exists ::route_eco_violations] ? $::route_eco_violations : [drt::detailed_route_num_drvs]}]
puts "route_eco: $violations routing violations left by the detailed route"
if {$violations > 0 && ![env_var_equals VGU_ECO_ON_RESIDUE 1]} {
  puts "route_eco: ECO skipped, since the detailed route left $violations violations"
  return
}
route_eco_time before $before_eco
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
route_eco_step [format "routed slack before repair, setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" \
  $setup_before $hold_before [sta::total_negative_slack -max]]
if {$setup_before >= 0 && $hold_before >= 0} {
  puts "route_eco: no violation, nothing to repair"
  return
}

# Note every cell's place and master and every net's pins, so that the nets of moved, resized or new cells and
# of changed connections can be routed again
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
proc route_eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [route_eco_pins $net]
  }
}

# Give the stored global route of every net a path to each of its pins. The detailed router's pin access replaces
# some of the access points that global routing placed its pins by, so that a pin can fall one grid cell beside its
# net's route, and repair then stops with RSZ-0074 when it builds a buffer tree on that net. Each such pin gets
# segments to the nearest point of its net's route on the pin's layer, and the router reads the routes back and
# checks that they reach every pin. The guides that the incremental route writes at its end hold these segments.
global_route -start_incremental
set locations [file join $::env(RESULTS_DIR) ${::route_eco_prefix}_eco_pins.txt]
set segments [file join $::env(RESULTS_DIR) ${::route_eco_prefix}_eco_segments.txt]
grt::write_pin_locations $locations
grt::write_segments $segments
proc route_eco_read_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  file delete $path
  return $lines
}

# Read the pins' grid points, net by net
set pin_points [dict create]
set lines [route_eco_read_lines $locations]
for {set index 0} {$index < [llength $lines]} {incr index} {
  if {![regexp {^(\S+) (\d+)$} [lindex $lines $index] all name count]} {
    continue
  }
  for {set pin 1} {$pin <= $count} {incr pin} {
    if {![regexp {^(\S+) (-?\d+) (-?\d+)$} [lindex $lines [expr {$index + $pin}]] all pin_name x y]} {
      error "route_eco: line [expr {$index + $pin + 1}] of the pin locations not understood"
    }
    dict lappend pin_points $name [list $pin_name $x $y]
  }
  incr index $count
}

# Read the routes, and find each pin that no segment of its net reaches on the pin's layer
set tech [ord::get_db_tech]
set net_name ""
set route_lines {}
set route_points [dict create]
foreach line [route_eco_read_lines $segments] {
  if {[regexp {^(-?\d+) (-?\d+) (\S+) (-?\d+) (-?\d+) (\S+)$} $line all x1 y1 layer1 x2 y2 layer2]} {
    set level1 [[$tech findLayer $layer1] getRoutingLevel]
    set level2 [[$tech findLayer $layer2] getRoutingLevel]
    dict lappend route_points $net_name [list $x1 $y1 $level1 $x2 $y2 $level2]
  } elseif {[regexp {^\S+$} $line] && $line ne "(" && $line ne ")"} {
    set net_name $line
  }
  lappend route_lines $line
}
set patches [dict create]
set missed_pins 0
dict for {name points} $pin_points {
  if {![dict exists $route_points $name]} {
    continue
  }
  set net_segments [dict get $route_points $name]
  foreach point $points {
    lassign $point pin_name x y
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set level 0
    if {$inst ne "NULL"} {
      foreach access [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getPrefAccessPoints] {
        set level [[$access getLayer] getRoutingLevel]
      }
    }
    if {$level == 0} {
      continue
    }
    set covered 0
    set best ""
    set distance -1
    foreach segment $net_segments {
      lassign $segment x1 y1 level1 x2 y2 level2
      if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)
          && $level >= min($level1, $level2) && $level <= max($level1, $level2)} {
        set covered 1
        break
      }
      foreach {end_x end_y end_level} [list $x1 $y1 $level1 $x2 $y2 $level2] {
        set gap [expr {100 * (abs($end_x - $x) + abs($end_y - $y)) + abs($end_level - $level)}]
        if {$distance < 0 || $gap < $distance} {
          set distance $gap
          set best [list $end_x $end_y $end_level]
        }
      }
    }
    if {$covered} {
      continue
    }
    incr missed_pins
    if {$missed_pins <= 5} {
      puts "route_eco: pin $pin_name at ($x, $y) lies beside the route of net $name"
    }

    # Run along the pin's layer to the nearest end, then up or down to that end's layer
    lassign $best end_x end_y end_level
    set layer [[$tech findRoutingLayer $level] getName]
    if {$end_x != $x} {
      dict lappend patches $name "$x $y $layer $end_x $y $layer"
    }
    if {$end_y != $y} {
      dict lappend patches $name "$end_x $y $layer $end_x $end_y $layer"
    }
    for {set step $level} {$step != $end_level} {incr step [expr {$end_level > $level ? 1 : -1}]} {
      set next [expr {$end_level > $level ? $step + 1 : $step - 1}]
      dict lappend patches $name "$end_x $end_y [[$tech findRoutingLayer $step] getName] $end_x $end_y\
        [[$tech findRoutingLayer $next] getName]"
    }
  }
}
if {$missed_pins} {
  set file [open $segments w]
  set net_name ""
  foreach line $route_lines {
    if {$line eq ")" && [dict exists $patches $net_name]} {
      puts $file [join [dict get $patches $net_name] \n]
    } elseif {[regexp {^\S+$} $line] && $line ne "("} {
      set net_name $line
    }
    puts $file $line
  }
  close $file
  grt::read_segments $segments
  file delete $segments
}
route_eco_step "$missed_pins pins lay beside their nets' global routes, [dict size $patches] routes extended to them"

# Repair, keep the region's new buffers in its fence, and legalise
vgu_repair_timing
route_eco_step "timing repaired"
vddg_pull_in_buffers "route_eco"
detailed_placement {*}$::env(VGU_DETAIL_PLACEMENT_ARGS)
vddg_connect_supply "route_eco"
route_eco_step "legalised"

# Count the changes, and drop the wires of every net on a changed cell or with changed pins
set changed_nets [dict create]
set resized 0
set moved 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] eq $now} {
    continue
  } elseif {[lindex [dict get $cells_before $name] 2] ne [lindex $now 2]} {
    incr resized
  } else {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && ![dict exists $changed_nets $name]
      && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [route_eco_pins $net])} {
    dict set changed_nets $name $net
  }
}
set dropped 0
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "route_eco: $resized cells resized, $added added, $removed removed, $moved moved by legalisation"
route_eco_step "[dict size $changed_nets] nets to route again, wires of $dropped of them dropped"

# Pins that the router could not reach in the last attempt, read from this stage's log
proc route_eco_pins_without_access {} {
  if {![file exists $::route_eco_log]} {
    error "route_eco: log $::route_eco_log not found, cannot read the pins without access"
  }
  set file [open $::route_eco_log]
  set text [read $file]
  close $file
  set pins [dict create]
  foreach pattern {{No access point for (\S+) \(} {Pin (\S+) does not have access point}} {
    foreach {all pin} [regexp -all -inline -- $pattern $text] {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

# Route the changes. The incremental route gets no congestion iterations: with the default 50 it ripped up and
# left without wires about 5,200 nets that the ECO had not changed, which the detailed router then routed again.
# The router can stop with DRT-1231 on pins of nets that were not touched: drop those nets' wires too and route
# again, at most three times
global_route -end_incremental -congestion_iterations 0 -allow_congestion
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
route_eco_step "changed nets routed globally, $unrouted nets without wires for the detailed route"
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$::all_args} message]} {
    break
  }
  puts "route_eco: detailed route attempt $attempt stopped: $message"
  set pins [route_eco_pins_without_access]
  if {$attempt >= 3 || [llength $pins] == 0} {
    error "route_eco: detailed route failed after $attempt attempts ($message); the routed design before the ECO is\
      in [file tail $before_eco]"
  }
  set dropped 0
  foreach pin $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "route_eco: instance of pin $pin not found"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  puts "route_eco: [llength $pins] pins without access, wires of $dropped nets dropped, routing again"
}
route_eco_step "changed nets routed in detail, [drt::detailed_route_num_drvs] violations"
set after_eco [file join $::env(RESULTS_DIR) ${::route_eco_prefix}_after_eco.odb]
write_db $after_eco
route_eco_time after $after_eco
route_eco_step [format "routed slack after repair, setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max]]
