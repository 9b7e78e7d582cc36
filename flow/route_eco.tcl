# After detailed routing: ECO repair on extracted parasitics

source [file join $::env(FLOW_SETTINGS) vddg.tcl]
set block [ord::get_db_block]

# Extract the routed wires and give them to the timer at each corner: extraction alone annotates nothing, and one
# read_spef without a corner leaves the fast corner on the wrong parasitics
proc route_eco_extract {name} {
  extract_parasitics -ext_model_file $::env(VGU_RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) route_eco_$name.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
}
define_process_corner -ext_model_index 0 X
route_eco_extract before
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "route_eco: routed slack before repair, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
if {$setup_before >= 0 && $hold_before >= 0} {
  puts "route_eco: no violation, nothing to repair"
  return
}

# Note every cell's place and master, so that the nets of moved, resized or new cells can be routed again
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Repair, keep the region's new buffers in its fence, and legalise
global_route -start_incremental
repair_timing_helper
vddg_adopt_buffers "route_eco"
detailed_placement {*}$::env(VGU_DETAIL_PLACEMENT_ARGS)
vddg_connect_supply "route_eco"

# Drop the wires of every net on a changed cell
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route_eco: [dict size $changed_nets] nets to route again"

# Route the changes
global_route -end_incremental
detailed_route {*}$::all_args
route_eco_extract after
puts [format "route_eco: routed slack after repair, setup %.1f ps, hold %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
