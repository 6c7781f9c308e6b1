# ------------------------------------------------------------------
# views.tcl   Kit and tile views, column order
# ------------------------------------------------------------------
source flow/common/openroad.tcl
read_liberty $::env(TILE_LIB_$corner)

set build $::env(TOP_BUILD)
source flow/top/column.tcl

proc read_physical_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    read_lef $::env(TILE_LEF)
}


# The tile timing views carry no on-chip variation: write_timing_model
# gives the same hold constraint with the 5% derates as without them,
# and the derated tile needs 11.9 ps more at FF on the equalizer inputs
# (run record "Flat timing on the recovered levels"). The hold repairs
# therefore hold every tile clock pin to 16 ps more hold uncertainty
# than the clock's 8 ps: 12 ps for the derates and 4 ps for hold read
# flat. A pin's uncertainty replaces the clock's, so the figure is the
# sum. The sign-off constraints keep the clock's 8 ps; flat timing
# checks the result with the derates on the tiles' own cells.
set tile_hold_allowance 16
proc allow_tile_hold_variation {} {
    set_clock_uncertainty -hold [expr {8 + $::tile_hold_allowance}] [get_pins {g_tile*/clk}]
}

# For the same derates the tile views lack, every setup repair of the
# top holds the tile clock pins to 16 ps more setup uncertainty than
# the clock's 25 ps: flat timing read the wrap hop 13 ps worse for the
# derates inside the two tiles and 4 ps for the data pins' slew above
# the mean that the views take (run record "Port register clock and
# the flat spread"). The sign-off constraints keep the clock's 25 ps.
set tile_setup_allowance 16
proc allow_tile_setup_variation {} {
    set_clock_uncertainty -setup [expr {25 + $::tile_setup_allowance}] [get_pins {g_tile*/clk}]
}
