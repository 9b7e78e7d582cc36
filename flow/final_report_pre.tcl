# Before the final report: region supply and the resistance of the supply layers

source [file join $::env(FLOW_SETTINGS) vddg.tcl]

# Connect the filler cells' ground, then put every cell in the region on VDDG by location
set vss [[ord::get_db_block] findNet VSS]
foreach inst [[ord::get_db_block] getInsts] {
  set ground [$inst findITerm VSS]
  if {$ground ne "NULL" && [$ground getNet] eq "NULL"} {
    $ground connect $vss
  }
}
vddg_connect_supply "final"

# Drop the stored connection rules, since the final step's global_connect would put the region's taps, fillers and
# buffers back on VDD
clear_global_connect

# Give M8 and M9 the extraction rules' sheet resistance, which the platform leaves at zero, so that the flow's
# own drop analysis can run (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
