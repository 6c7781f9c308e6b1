# ------------------------------------------------------------------
# level_targets.tcl   Utilization, Vt shares and leakage of a level
# ------------------------------------------------------------------
# openroad -exit -no_init scripts/level_targets.tcl
# LEVEL is tile or top, ODB the database to judge.

set level $::env(LEVEL)
set odb   $::env(ODB)
if {![file exists $odb]} {
    puts "FAIL  $odb is missing"
    exit 1
}

# Typical corner for leakage
set ::env(CORNER) TT
source flow/common/openroad.tcl
if {$level eq "top"} {
    read_liberty $::env(TILE_LIB_TT)
}
read_db $odb

set misses 0
proc judge {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::misses
    }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc area {box} {
    return [expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}]
}

# ------------------------------------------------------------------
# Cells by kind
# ------------------------------------------------------------------
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set vt_count   [dict create SLVT 0 LVT 0 RVT 0]
set counted    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set size   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    if {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $size}]
        continue
    }
    set cell_area [expr {$cell_area + $size}]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
        puts "FAIL  cell $name has no threshold flavour"
        incr misses
        continue
    }
    dict incr vt_count [dict get {SL SLVT L LVT R RVT} $tag]
    incr counted
}
if {$counted == 0} {
    puts "FAIL  no standard cells in $odb"
    exit 1
}

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------
# The tile is held to the 58% of the plan at placement. The top's core
# is mostly the tile column and its channels, so its figure is printed
# only, and so is the tile's on a later database (JUDGE_UTIL=0).
set core_area [area [$block getCoreArea]]
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * ($cell_area + $tap_area) / $free_area}]
set target    58.0
set tolerance 2.0
if {[info exists ::env(TARGET_UTIL)]} { set target $::env(TARGET_UTIL) }
set line [format "utilization %.1f%% of %.1f um2 outside macros" $utilization $free_area]
set judge_utilization 1
if {[info exists ::env(JUDGE_UTIL)]} { set judge_utilization $::env(JUDGE_UTIL) }
if {$level ne "tile"} {
    puts "note  $line, no target at the top"
} elseif {!$judge_utilization} {
    puts "note  $line, not judged, because the target holds at placement"
} else {
    judge [expr {abs($utilization - $target) <= $tolerance}] "$line, target $target +/- $tolerance"
}

# ------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------
set slvt [expr {100.0 * [dict get $vt_count SLVT] / $counted}]
set lvt  [expr {100.0 * [dict get $vt_count LVT] / $counted}]
set rvt  [expr {100.0 * [dict get $vt_count RVT] / $counted}]
puts [format "note  %d cells: SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $counted $slvt $lvt $rvt]
judge [expr {$slvt <= 25.0}] [format "SLVT share %.1f%%, at most 25%%" $slvt]
judge [expr {$rvt >= 30.0}] [format "RVT share %.1f%%, at least 30%%" $rvt]

# ------------------------------------------------------------------
# Leakage at TT
# ------------------------------------------------------------------
# Leakage does not depend on activity, so the default activity serves.
tee -quiet -variable power_report {report_power -digits 6}
set leakage ""
foreach row [split $power_report \n] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $row -> internal switching leak total]} {
        set leakage $leak
    }
}
if {$leakage eq "" || ![string is double -strict $leakage]} {
    puts "FAIL  no leakage figure in the power report"
    incr misses
} else {
    puts [format "note  standard-cell leakage at TT %.3f uW" [expr {$leakage * 1e6}]]
}

puts "$level targets: $misses misses"
if {$misses} {
    exit 1
}
