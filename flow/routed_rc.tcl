# Wire parasitics for repair after global routing

# Scale the platform's resistance and capacitance of M2 to M7 by VGU_ROUTED_RC_SCALE, for timing repair. On the
# routed run of 98e90f9, sign-off's extraction read 17 to 26% more wire capacitance than the global route's
# estimate on nets over 10 fF and 24% on the crossbar's nets, and the worst read-data path lost 114 ps between
# the two.
proc vgu_scaled_rc {} {
  set scale $::env(VGU_ROUTED_RC_SCALE)
  set scaled 0
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $stream] \n] {
    if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
      set_layer_rc -layer $layer -resistance [expr {$ohms * $scale}] -capacitance [expr {$farads * $scale}]
      incr scaled
    }
  }
  close $stream
  if {$scaled != 6} {
    utl::error FLW 961 "routed_rc: found $scaled of the six signal layers M2 to M7 in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  puts "routed_rc: wire resistance and capacitance of M2 to M7 scaled by $scale"
}

# Return to the platform's own values, for slew and capacitance repair, whose margins cover the routed wire
proc vgu_plain_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  puts "routed_rc: the platform's wire resistance and capacitance"
}
