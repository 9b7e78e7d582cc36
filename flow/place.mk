# Placement settings

export PLACE_DENSITY = 0.55
export PRE_DETAIL_PLACE_TCL = $(FLOW_SETTINGS)/place_pre_detail.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SETTINGS)/place_post_detail.tcl

# Let legalisation carry a repair buffer into the fence that now holds it, however far global placement put it
export VGU_DETAIL_PLACEMENT_ARGS = -max_displacement {3000 700}
export DETAIL_PLACEMENT_ARGS = $(VGU_DETAIL_PLACEMENT_ARGS)

# Scan chains: stitched by location before legalisation, each of one supply and one clock. At 510 flops a chain
# the region's 4,563 scan flops fit in nine chains, which keeps the 15 scan ports of the plan.
export VGU_SCAN_MAX_LENGTH = 510
