# Routing settings

# Repair after global routing in POST_GLOBAL_ROUTE_TCL, where new buffers of the region can join its fence before
# legalisation
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)/route_global_post.tcl
export VGU_ROUTED_RC_SCALE = 1.2

# ECO on the routed design: repair what the extracted parasitics show and route the changed nets again
export POST_DETAIL_ROUTE_TCL = $(FLOW_SETTINGS)/route_eco.tcl
export VGU_RCX_RULES = $(RCX_RULES)

# The router's passes on this block took 8 to 20 minutes each at 12 threads, and on the placement of 98e90f9 the
# count still fell by 20% in the seventh pass (6,462 to 5,212). The cap is a guard that brings a run to GDS
# and sign-off within a working day; what is left shows in 5_route_drc.rpt and in sign-off's drc. The router
# counts passes from 0, so 14 gives fifteen passes.
export DETAILED_ROUTE_END_ITERATION ?= 14
