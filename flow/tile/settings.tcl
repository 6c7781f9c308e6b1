# ------------------------------------------------------------------
# settings.tcl   Tile sizes, grid and pin plan figures
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set core_utilization  0.58
set core_aspect       5.0
set row_height        0.27
set site_width        0.054
set core_margin       0.54
set tap_distance      25

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# Strap pairs every 2.7 um. The drop along the M1 and M2 rails grows
# with the square of the strap pitch and that in the via stacks with
# the pitch; at 10.8 um the tile dropped 1.35% against its 0.3% share.
set rail_width        0.018
set strap_width       0.12
set strap_spacing     0.072
set strap_pitch       2.7
set strap_offset      1.35

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# North and south pins take every fourth M5 track, west and east pins
# are spread over the core height on M4.
set edge_layer        M5
set side_layer        M4
set pin_width         0.024
set pin_length        0.216
set pin_pitch         0.192
set strap_clearance   0.12

# Targets along the north edge, as a share of the core width, in
# pipeline order. The south partners of these pins share their x.
set north_pin_targets {
    valid_in            0.03
    {north_out_re north_out_im north_in_re north_in_im} 0.25
    tile_last           0.33
    rst_n               0.47
    scan_en             0.53
    north_in_phi        0.62
    {up_delta up_slip}  0.68
    down_quadrant       0.80
    north_in_sign       0.88
}
set south_partners {
    south_in_re   north_out_re
    south_in_im   north_out_im
    south_out_re  north_in_re
    south_out_im  north_in_im
    south_out_phi north_in_phi
    south_out_sign north_in_sign
    scan_out      scan_in
}
