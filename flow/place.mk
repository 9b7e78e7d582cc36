# Placement settings

# Target density of global placement outside the VDDG region. The region takes its own utilization as its target
# (flow/macros_post.tcl). At 0.72 outside it, the two-iteration route estimate has 224 of the region's 532 tiles
# over 0.85 on some layer, against 179 at 0.55.
export PLACE_DENSITY = 0.55

# Placement runs at this many threads, whatever the rest of the flow uses, so that it repeats exactly in CI and
# in a full build. Global placement's result depends on the count.
export VGU_PLACE_CORES = 4
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/place_global_post.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SETTINGS)/place_pre_detail.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SETTINGS)/place_post_detail.tcl

# Let legalisation carry a repair buffer into the fence that now holds it, however far global placement put it
export VGU_DETAIL_PLACEMENT_ARGS = -max_displacement {3000 700}
export DETAIL_PLACEMENT_ARGS = $(VGU_DETAIL_PLACEMENT_ARGS)

# Scan chains: stitched by location before legalisation, each of one supply and one clock. At 510 flops a chain
# the region's 4,563 scan flops fit in nine chains, which keeps the 15 scan ports of the plan.
export VGU_SCAN_MAX_LENGTH = 510

# Repair slew and capacitance to 75% and 80% of their limits. The routed read-data nets into the crossbar came out
# up to 28% slower than the placement estimate (408 ps against 320 at the slow corner), so the margin is taken
# where the buffer trees are built.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20

# Take smaller Nesterov steps than the stock 1.05. At 1.05 the group outside the region turned back up near
# overflow 0.2 after a routability step and the placer stopped with GPL-0307; at 1.02 both groups converge to
# the overflow target, in about twice the iterations.
export MAX_PLACE_STEP_COEF = 1.02
