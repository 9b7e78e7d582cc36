# Clock tree settings

# Build the tree with the SRAM clocks off it and clock wires costed on M5, then hang the SRAMs on an early tap
export PRE_CTS_TCL = $(FLOW_SETTINGS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SETTINGS)/cts_post.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Trunk from the clk pin to the hub above the region, and chains of these buffers to the branch points, with a
# buffer at most this many um before the next
export VGU_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export VGU_TRUNK_STEP = 60
export VGU_TRUNK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export VGU_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L

# Registers may stand this many ps ahead of the target before their leaf gets delay buffers
export VGU_SKEW_TOLERANCE = 15
# The last delay buffer in front of a leaf's registers is a leaf driver, as the tree builder's leaves have
export VGU_LEAF_DRIVER = BUFx8_ASAP7_75t_L

# Leaf trees under each branch point and clock gate. The branches are balanced after the tree, on their port
# registers, against the latest branch. Leaf clusters span at most 30 um: with the builder's 50 um, a leaf of nine
# fill input registers reached 62 ps of clock slew at TT after routing (run 98e90f9), over the 60 ps limit.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx16f_ASAP7_75t_L \
  -tree_buf BUFx12_ASAP7_75t_L -sink_clustering_buffer BUFx8_ASAP7_75t_L -sink_clustering_max_diameter 30

# Repair after the tree, in POST_CTS_TCL, with the constraints read again under propagated clocks
export SKIP_CTS_REPAIR_TIMING = 1
export VGU_FLOW_SDC = $(VGU_ROOT)/constraints/vgu_flow.sdc

# Clock the SRAMs this far ahead of the registers that feed them, which covers their 50 ps input hold
export VGU_MACRO_CLOCK_LEAD = 50
# Longest step between repeaters from an SRAM clock tap to its clock pin, in um
export VGU_MACRO_CLOCK_STEP = 40

# Repair margins at both corners. The ports get 15 ps more hold margin from the flow's constraints. Inside the block
# a 15 ps margin put a hold buffer on about 2,000 scan paths whose slack at FF lay between 5 and 15 ps (run
# clock-trunk-trial). How far routed hold falls below the flow's estimate with 5 ps is not yet measured.
export HOLD_SLACK_MARGIN = 5

# Hold repair may use the platform's hold cells, which DONT_USE_CELLS bars with every *xp* cell (flow/repair.tcl)
export VGU_HOLD_CELLS = */HB*xp67_ASAP7_75t_*
export SETUP_SLACK_MARGIN = 10
