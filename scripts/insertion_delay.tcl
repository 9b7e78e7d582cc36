# Clock insertion delay by register group

foreach lib $::env(VGU_LIBS) {
  read_liberty $lib
}
read_db $::env(VGU_DATABASE)
if {![file exists $::env(VGU_SPEF)]} {
  error "insertion_delay: no parasitics at $::env(VGU_SPEF)"
}
# Read the parasitics with the divider that the file declares, as sign-off does
set spef_file [open $::env(VGU_SPEF)]
set divider ""
while {[gets $spef_file line] >= 0 && $divider eq ""} {
  regexp {^\*DIVIDER\s+(\S+)} $line all divider
}
close $spef_file
if {$divider eq ""} {
  error "insertion_delay: no DIVIDER line in $::env(VGU_SPEF)"
}
sta::set_path_divider $divider
read_spef $::env(VGU_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1

# Drop the driving cell of the clock pins for an ideal edge at the pin
set ideal [expr {[info exists ::env(VGU_IDEAL)] && $::env(VGU_IDEAL)}]
if {$ideal} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set kept {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni {clk fclk}} {
        lappend kept $port
      }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
read_sdc $::env(VGU_SDC_FILE)
if {$ideal} {
  set_input_transition 0 [get_ports {clk fclk}]
}
unset_timing_derate
source [file join [file dirname [info script]] arrival_spread.tcl]
set block [ord::get_db_block]
puts "insertion_delay: [file tail $::env(VGU_DATABASE)], $::env(VGU_CORNER) corner, [file tail $::env(VGU_SPEF)],\
  [expr {$ideal ? "ideal edge at the clock pins" : "clock pins driven as the SDC sets"}]"

proc supply_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  error "insertion_delay: [$inst getName] has no supply connection"
}

proc clock_arrival {cell} {
  set pin [get_pins -quiet "[get_full_name $cell]/CLK"]
  if {$pin eq ""} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

# Collect the flip-flops of each clock by supply, and the SRAM clock pins
set groups [dict create]
foreach clock {clk fclk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    if {![string match *DF* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [clock_arrival $cell]
    if {$arrival eq ""} {
      error "insertion_delay: no clock pin on [get_full_name $cell]"
    }
    dict lappend groups "$clock all" $arrival
    dict lappend groups "$clock [supply_of [sta::sta_to_db_inst $cell]]" $arrival
  }
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  dict lappend groups "sram clk" [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
}
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  lassign [spread $values] low mean high
  set count [llength $values]
  puts [format "insertion_delay: %-10s %5d pins, min %6.1f, mean %6.1f, max %6.1f ps" $key $count $low $mean $high]
}

# Report each macro's clock lead over the flip-flops that drive its address and control
foreach inst $macros {
  set name [$inst getName]
  set pins {}
  foreach pattern {addr_in* ce_in we_in w_mask_in*} {
    lappend pins {*}[get_pins -quiet $name/$pattern]
  }
  set arrivals {}
  foreach cell [get_fanin -to $pins -flat -startpoints_only -only_cells] {
    set arrival [clock_arrival $cell]
    if {$arrival ne "" && [string match *DF* [get_property $cell ref_name]]} {
      lappend arrivals $arrival
    }
  }
  set clock [get_property [get_pins $name/clk] arrival_max_rise]
  lassign [spread $arrivals] low mean high
  set count [llength $arrivals]
  puts [format "insertion_delay: %s clock %.1f ps, %d address and control flip-flops at %.1f ps, lead %.1f ps" \
    $name $clock $count $mean [expr {$mean - $clock}]]
}
