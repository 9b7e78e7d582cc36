# Before legalisation: the scan chains are stitched

# Leave the region's repair buffers out of the fence until the first legalisation. Adopted where global
# placement had left them, beside the bank scheduler's dense cells, they left the legaliser no place for those
# cells (DPL-0017 within 50 um). The step after legalisation takes them in.
source [file join $::env(FLOW_SETTINGS) scan_stitch.tcl]
