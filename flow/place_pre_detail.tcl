# Before legalisation: the scan chains are stitched

# Leave the region's repair buffers out of the fence here. With them adopted, legalisation of this placement
# found no place for cells of the bank scheduler (DPL-0017 within 50 um); the clock-tree step adopts the
# buffers that stand in the region after its repair.
source [file join $::env(FLOW_SETTINGS) scan_stitch.tcl]
