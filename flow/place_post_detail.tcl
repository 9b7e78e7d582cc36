# After legalisation: region buffers, region supply and a strict placement check

source [file join $::env(FLOW_SETTINGS) vddg.tcl]

# Take the region's repair buffers into the fence from the region's edge, and legalise them there
vddg_pull_in_buffers "detail_place"
detailed_placement {*}$::env(VGU_DETAIL_PLACEMENT_ARGS)
vddg_connect_supply "detail_place"

# Stop on any overlap, off-row or off-site cell, or a macro out of place
check_placement -verbose
puts "detail_place: check_placement clean"

# Stop on any supply that does not reach every placed cell
foreach net_name {VDD VDDG VSS} {
  check_power_grid -net $net_name
  puts "detail_place: $net_name passes check_power_grid"
}
