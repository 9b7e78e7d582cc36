# Final report settings

export PRE_FINAL_REPORT_TCL = $(FLOW_SETTINGS)/final_report_pre.tcl

# The kit's SRAM has no layout of its own
export GDS_ALLOW_EMPTY = fakeram7_64x256
