# Before legalisation: repair buffers of the region join its fence, and the scan chains are stitched

source [file join $::env(FLOW_SETTINGS) vddg.tcl]
vddg_adopt_buffers "detail_place"
source [file join $::env(FLOW_SETTINGS) scan_stitch.tcl]
