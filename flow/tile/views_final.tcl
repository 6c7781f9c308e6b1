# ------------------------------------------------------------------
# views_final.tcl   Tile views from the final layout, one corner
# ------------------------------------------------------------------

source flow/common/platform.tcl
set out_dir $::env(TILE_BUILD)
set views_dir $out_dir/views
file mkdir $views_dir

read_db $out_dir/final.odb
source flow/common/openroad.tcl
source flow/common/design_setup.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/fafnir_tile_final_$corner.spef

# The constraints leave out the port driver here. With only this
# corner loaded, the model keeps this corner's clock-to-output.
set clock_tree_built 1
set ::tile_abstract_view 1
read_checked_sdc $::env(CLOCK_SDC)

source flow/tile/view_conditions.tcl
set_input_transition [dict get $clock_pin_slew $corner] [get_ports clk]
set_input_transition [dict get $data_pin_slew $corner] [all_inputs -no_clocks]

# The extraction in memory does not reach the timer, so the written
# SPEF is read back, and after the constraints, since a load set later
# is timed wrongly until the parasitics are read again. A model without
# them left out every wire of the tile (clock tree path at FF 97 ps,
# against 144 to 159 ps in flat timing).
read_spef $views_dir/fafnir_tile_final_$corner.spef

write_timing_model -library_name fafnir_tile_final_[string tolower $corner] -cell_name fafnir_tile \
    $views_dir/fafnir_tile_final_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/fafnir_tile_final.lef
    write_verilog $views_dir/fafnir_tile_final.v
}
