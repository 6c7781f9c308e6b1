# ------------------------------------------------------------------
# view_conditions.tcl   Clock and data pin slews of the tile timing views
# ------------------------------------------------------------------

# The model's setup, hold and clock tree figures are scalars taken at
# the clock pin's slew, so the pin gets the mean slew that the top's
# leaf buffers give the sixteen tile pins, in ps.
set clock_pin_slew {SS 23 TT 19 FF 17}

# The data pins take the mean slew that the top's drivers give the
# tiles' input pins (27.5, 18.7 and 14.3 ps at SS, TT and FF on the top
# of run top-route-14). With none, the views' setup times at the column
# inputs came out 17 ps larger than flat timing gives.
set data_pin_slew {SS 28 TT 19 FF 14}
