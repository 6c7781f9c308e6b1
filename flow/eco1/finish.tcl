# ------------------------------------------------------------------
# finish.tcl   ECO tile fill and final database, DEF and netlist
# ------------------------------------------------------------------

source flow/common/platform.tcl
set out_dir $::env(ECO_BUILD)
set report_dir $out_dir/reports
file mkdir $report_dir

read_db $out_dir/repaired.odb
source flow/common/openroad.tcl

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# The gaps that the sweep and the new cells left get fill of their own
# name, so that no released fill cell is renamed. Plain fillers only,
# as in the release.
set fill_cells {}
foreach suffix {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement -prefix ECO1_FILLER_ $fill_cells
check_placement -verbose
global_connect

tee -quiet -file $report_dir/final_area.txt [list report_design_area]

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
