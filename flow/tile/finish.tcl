# ------------------------------------------------------------------
# finish.tcl   Tile fill and final database, DEF and netlist
# ------------------------------------------------------------------

source flow/common/platform.tcl
set out_dir $::env(TILE_BUILD)
set report_dir $out_dir/reports
file mkdir $report_dir

read_db $out_dir/recovered.odb
source flow/common/openroad.tcl

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break the
# spacing to the wires. Each flavour has its own, so a gap takes the
# implant of its neighbours. The taps stay where the floorplan put them.
set fill_cells {}
foreach suffix {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fill_cells
check_placement -verbose
global_connect

tee -quiet -file $report_dir/final_area.txt [list report_design_area]

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
