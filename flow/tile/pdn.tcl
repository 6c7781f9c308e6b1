# ------------------------------------------------------------------
# pdn.tcl   Tile rails and M5 supply straps
# ------------------------------------------------------------------

source flow/tile/settings.tcl
set out_dir $::env(TILE_BUILD)

read_db $out_dir/floorplan.odb
source flow/common/openroad.tcl

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Rails and straps
# ------------------------------------------------------------------

# The M5 straps are the tile's supply pins. The top drops M6 onto
# them, so nothing of the grid is above M5.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

write_db $out_dir/pdn.odb
