# ------------------------------------------------------------------
# view_conditions.tcl   Clock pin slew of the tile timing views
# ------------------------------------------------------------------

# The model's setup, hold and clock tree figures are scalars taken at
# the clock pin's slew, so the pin gets the mean slew that the top's
# leaf buffers give the sixteen tile pins, in ps.
set clock_pin_slew {SS 23 TT 19 FF 17}
