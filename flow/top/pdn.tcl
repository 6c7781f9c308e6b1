# ------------------------------------------------------------------
# pdn.tcl   Top power grid over the tile column
# ------------------------------------------------------------------
source flow/top/views.tcl

read_db $build/floorplan.odb

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails and the M5 straps that lift them, in the top's own rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5

# M6 pairs every 5.4 um cross every tile M5 strap. M7 pairs every 10.8 um
# leave about nine tenths of the M7 tracks to the column buses.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.5 -extend_to_core_ring
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The kit's deck wants wider cut spacing above M6 than pdngen's default
# arrays give, so every via array there gets an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# Tile grid
# ------------------------------------------------------------------
define_pdn_grid -name tile -voltage_domains CORE -macro -cells fafnir_tile \
    -halo {0.0 0.0 0.0 0.0} -grid_over_boundary
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/pdn.odb
