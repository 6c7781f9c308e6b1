# ------------------------------------------------------------------
# recover.tcl   Top leakage recovery by threshold flavour
# ------------------------------------------------------------------

source flow/top/views.tcl
source flow/common/vt_recover.tcl
file mkdir $build/reports

# TT leakage of the routed top, in a session of its own
set leakage_before [vt_leakage_tt top $build/routed.odb]

read_db $build/routed.odb
source flow/common/design_setup.tcl
read_spef $build/routed_${corner}.spef
set clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)

# ------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------

# The tiles are macros here and keep their own flavours. Paths that
# end in a tile are timed on its view, which stands within a few
# picoseconds of flat timing, so the top keeps 10 ps.
set setup_margin 10.0
set thresholds {200 100 60 30 15 8}
set lines [vt_recover $setup_margin $thresholds]

write_db $build/recovered.odb

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set leakage_after [vt_leakage_tt top $build/recovered.odb]
lappend lines "" [format "standard-cell leakage at TT: %.3f uW before, %.3f uW after" $leakage_before $leakage_after]
set report [open $build/reports/recover_$corner.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
