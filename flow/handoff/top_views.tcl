# ------------------------------------------------------------------
# top_views.tcl   Top Liberty, SPEF and LEF, one corner and mode
# ------------------------------------------------------------------

source flow/top/views.tcl
set out_dir $::env(HANDOFF_DIR)
set mode    $::env(MODE)
set spef    $out_dir/spef/fafnir_cpr_$corner.spef

read_db $::env(TOP_ODB)
source flow/common/design_setup.tcl

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The functional session extracts its corner from the final database
# itself, since the check sessions' SPEF comes from the database before
# fill, and the shift session of the corner reads the same file. The
# extraction in memory does not reach the timer, so the written SPEF is
# read back.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The constraints are read without their port drivers, because
# write_timing_model adds a driver's delay to every arc of the model.
# The functional SDC leaves its driver out under ::top_abstract_view.
# The shift SDC sets it unconditionally, so the session reads a copy
# with every unindented set_driving_cell line removed.
set clock_tree_built 1
set ::top_abstract_view 1

set channel [open $::env(TOP_SDC)]
set text [read $channel]
close $channel
set removed [regsub -all -line {^set_driving_cell\M.*$} $text "" text]
set read_sdc_file $out_dir/logs/top_views_${mode}_$corner.read.sdc
set channel [open $read_sdc_file w]
puts -nonewline $channel $text
close $channel
puts "[file tail $::env(TOP_SDC)]: $removed set_driving_cell lines left out"
read_checked_sdc $read_sdc_file

set written_sdc $out_dir/logs/top_views_${mode}_$corner.sdc
write_sdc -no_timestamp $written_sdc
set channel [open $written_sdc]
set drivers [regexp -all -line {^set_driving_cell\M} [read $channel]]
close $channel
if {$drivers} {
    error "$::env(TOP_SDC) keeps $drivers set_driving_cell commands with ::top_abstract_view set"
}
foreach clock {clk cfg_clk} {
    puts [format "mode %s: %s period %.0f ps" $mode $clock [get_property [get_clocks $clock] period]]
}

# The parasitics are read again after the constraints, because a load
# set after them is timed wrongly until they are.
read_spef $spef
report_parasitic_annotation

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

set model $::env(TOP_LIB)
write_timing_model -library_name [string tolower [file rootname [file tail $model]]] \
    -cell_name fafnir_cpr $model

if {[info exists ::env(TOP_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(TOP_LEF)
}
