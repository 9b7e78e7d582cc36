# After global routing: repair on routed parasitics, with the region's new buffers kept in its fence

source [file join $::env(FLOW_SETTINGS) vddg.tcl]

# Repair slew, capacitance and fanout, then legalise the new buffers
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
vddg_adopt_buffers "global_route"
detailed_placement {*}$::env(VGU_DETAIL_PLACEMENT_ARGS)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup and hold at both corners, then legalise again
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
vddg_adopt_buffers "global_route"
detailed_placement {*}$::env(VGU_DETAIL_PLACEMENT_ARGS)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Check the region's supply and the legal placement
vddg_connect_supply "global_route"
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Write the guides again, since the stock step wrote them before this hook
write_guides $::env(RESULTS_DIR)/route.guide
