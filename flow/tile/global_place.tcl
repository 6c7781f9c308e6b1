# ------------------------------------------------------------------
# global_place.tcl   Timing-driven global placement of the tile
# ------------------------------------------------------------------

source flow/tile/settings.tcl
set out_dir $::env(TILE_BUILD)

read_db $out_dir/pdn.odb
source flow/common/openroad.tcl
source flow/common/design_setup.tcl
read_checked_sdc $::env(CLOCK_SDC)
set_routing_layers -signal M2-M5 -clock M4-M5

# Repair inside the placer would buffer the scan enable as one long
# chain, so the net is left alone here and gets a tree after stitching.
set_dont_touch [get_nets scan_en]

# The target density leaves some room above the starting utilization,
# so the cells spread evenly instead of packing toward their pins.
set place_density [expr {$core_utilization + 0.07}]
global_placement -timing_driven -density $place_density

write_db $out_dir/global.odb
