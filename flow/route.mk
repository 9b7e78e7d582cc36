# Routing settings

# Repair after global routing in POST_GLOBAL_ROUTE_TCL, where new buffers of the region can join its fence before
# legalisation
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)/route_global_post.tcl

# ECO on the routed design: repair what the extracted parasitics show and route the changed nets again
export POST_DETAIL_ROUTE_TCL = $(FLOW_SETTINGS)/route_eco.tcl
export VGU_RCX_RULES = $(RCX_RULES)
