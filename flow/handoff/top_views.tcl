# ------------------------------------------------------------------
# top_views.tcl   Top Liberty, SPEF and LEF, one corner
# ------------------------------------------------------------------

source flow/top/views.tcl
set out_dir $::env(HANDOFF_DIR)

read_db $::env(TOP_ODB)
source flow/common/design_setup.tcl

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# Every corner is extracted from the final database itself, since the
# check sessions' SPEF comes from the database before fill. The
# extraction in memory does not reach the timer, so the written SPEF is
# read back.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/spef/fafnir_cpr_$corner.spef
read_spef $out_dir/spef/fafnir_cpr_$corner.spef

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The functional constraints without their port drivers, because
# write_timing_model adds a driver's delay to every arc of the model.
# Any driver left in the constraints stops the view.
set clock_tree_built 1
set ::top_abstract_view 1
read_checked_sdc $::env(TOP_SDC)

set written_sdc $out_dir/logs/top_views_$corner.sdc
write_sdc -no_timestamp $written_sdc
set channel [open $written_sdc]
set drivers [regexp -all -line {^set_driving_cell\M} [read $channel]]
close $channel
if {$drivers} {
    error "$::env(TOP_SDC) keeps $drivers set_driving_cell commands with ::top_abstract_view set"
}

# The parasitics are read again after the constraints, because a load
# set after them is timed wrongly until they are.
read_spef $out_dir/spef/fafnir_cpr_$corner.spef
report_parasitic_annotation

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

write_timing_model -library_name fafnir_cpr_[string tolower $corner] -cell_name fafnir_cpr \
    $out_dir/lib/fafnir_cpr_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/lef/fafnir_cpr.lef
}
