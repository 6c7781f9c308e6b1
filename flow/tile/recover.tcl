# ------------------------------------------------------------------
# recover.tcl   Tile leakage recovery by threshold flavour
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/common/vt_recover.tcl
set out_dir $::env(TILE_BUILD)
set report_dir $out_dir/reports
file mkdir $report_dir

# TT leakage of the routed tile, in a session of its own
set leakage_before [vt_leakage_tt tile $out_dir/routed.odb]

read_db $out_dir/routed.odb
source flow/common/openroad.tcl
source flow/common/design_setup.tcl
read_spef $out_dir/routed_${corner}.spef
set clock_tree_built 1
read_checked_sdc $::env(CLOCK_SDC)

# ------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------

# The 3 ps kept above zero covers the spread between the incremental
# timer and the slack of the check session on a fresh extraction.
set setup_margin 3.0
set thresholds {200 100 60 30 15 8}
set lines [vt_recover $setup_margin $thresholds]

write_db $out_dir/recovered.odb

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set leakage_after [vt_leakage_tt tile $out_dir/recovered.odb]
lappend lines "" [format "standard-cell leakage at TT: %.3f uW before, %.3f uW after" $leakage_before $leakage_after]
set report [open $report_dir/recover_$corner.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
