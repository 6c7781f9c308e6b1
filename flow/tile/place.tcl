# ------------------------------------------------------------------
# place.tcl   Scan stitching, repair and legal placement
# ------------------------------------------------------------------

source flow/tile/settings.tcl
set out_dir $::env(TILE_BUILD)
set report_dir $out_dir/reports
file mkdir $report_dir

read_db $out_dir/global.odb
source flow/common/openroad.tcl
source flow/common/design_setup.tcl
read_checked_sdc $::env(CLOCK_SDC)
set_routing_layers -signal M2-M5 -clock M4-M5

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Stitching runs in this session, not after global placement, because
# repair_design crashed on the edited nets when both shared a session.
source flow/tile/scan_stitch.tcl
unset_dont_touch [get_nets scan_en]
source flow/tile/scan_enable_tree.tcl

# ------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair and scan buffers join the supply nets.
global_connect

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
set timing_report $report_dir/place_timing.txt
set checks_report $report_dir/place_checks.txt
tee -file $timing_report [list report_units]
tee -append -file $timing_report [list report_tns -digits 1]
tee -append -file $timing_report [list report_wns -digits 1]
tee -append -file $timing_report [list report_worst_slack -max -digits 1]
tee -append -file $timing_report [list report_worst_slack -min -digits 1]
tee -quiet -append -file $timing_report [list report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1]
tee -quiet -file $checks_report [list check_setup -verbose]
tee -quiet -append -file $checks_report [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -file $report_dir/place_area.txt [list report_design_area]

write_db $out_dir/placed.odb
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v
