# Timing repair shared by the clock tree, global routing and the routing ECO

# Repair setup, then hold with the platform's hold cells freed. The platform bars every cell named *xp*, the hold
# cells HB1xp67 to HB4xp67 among them, so hold repair strings BUFx2 cells of about 14 ps at FF. An HB4xp67 gives
# about 30 ps at FF for 1.4 times the area of a BUFx2. On the placement of 3968117 the clock tree stage put in
# 3,118 BUFx2 hold buffers, 1,880 of them on the fill data inputs and 730 on the request elements, most in the
# west channel's gap rows; with the hold cells freed it put in 1,045, 467 and 224. The hold cells are barred
# again afterwards, so that no other repair uses them.
proc vgu_repair_timing {} {
  repair_timing_helper -setup
  set hold_cells [get_lib_cells $::env(VGU_HOLD_CELLS)]
  if {![llength $hold_cells]} {
    error "vgu_repair_timing: no library cell matches VGU_HOLD_CELLS '$::env(VGU_HOLD_CELLS)'"
  }
  unset_dont_use $hold_cells
  repair_timing_helper -hold
  set_dont_use $hold_cells
}
