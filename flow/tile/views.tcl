# ------------------------------------------------------------------
# views.tcl   Tile abstract and timing model, one corner
# ------------------------------------------------------------------

set out_dir $::env(TILE_BUILD)
set views_dir $out_dir/views
file mkdir $views_dir

read_db $out_dir/placed.odb
source flow/common/openroad.tcl
source flow/common/design_setup.tcl

# The constraints leave out the port driver here. With only this
# corner loaded, the model keeps this corner's clock-to-output.
set ::tile_abstract_view 1
read_checked_sdc $::env(CLOCK_SDC)

# The abstract is written before the session's tree, whose buffers are
# not legalized and would widen its obstructions past the tile's edge.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/fafnir_tile.lef
}

# The model's arcs are taken against the clock tree path to each
# register. The placed tile has no tree yet, and its unbuffered gated
# clock nets would give about 1.2 ns, so a tree is built in this session
# only and not saved.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_timing_model -library_name fafnir_tile_[string tolower $corner] -cell_name fafnir_tile \
    $views_dir/fafnir_tile_$corner.lib

