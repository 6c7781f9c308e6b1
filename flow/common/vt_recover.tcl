# ------------------------------------------------------------------
# vt_recover.tcl   Leakage recovery by threshold flavour and slack
# ------------------------------------------------------------------

# Only data cells are swapped and each swap makes a cell slower, so hold
# can only improve. The input capacitance of the three flavours differs
# slightly, which moves the drivers by a fraction of a picosecond, so the
# check sessions at FF confirm hold on the recovered database.

set vt_tags  {SL SLVT L LVT R RVT}
set vt_order {SL L R}

proc vt_flavour {master_name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> tag]} {
        return $tag
    }
    return ""
}

proc vt_twin {master_name tag} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master_name _ASAP7_75t_$tag
}

proc vt_unit {name} {
    set unit [lindex [split $name ./] 0]
    regsub -all {\\?\[[0-9]+\\?\]} $unit {} unit
    regsub {_reg$} $unit {} unit
    return $unit
}

proc vt_ps {seconds} {
    expr {$seconds * 1e12}
}

# ------------------------------------------------------------------
# Candidate cells
# ------------------------------------------------------------------

# Fills the arrays of the data cells that may change flavour: origin,
# present flavour, ceiling (the fastest-leaking flavour left to try is
# the slowest one allowed), instance object and output pins.
proc vt_find_candidates {} {
    global vt_origin vt_now vt_ceiling vt_inst vt_outputs vt_lib_cell vt_db_name
    array unset vt_db_name
    array unset vt_origin
    array unset vt_now
    array unset vt_ceiling
    array unset vt_inst
    array unset vt_outputs
    set db [ord::get_db]
    set skipped [dict create]

    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        set db_inst [sta::sta_to_db_inst $inst]
        set master [$db_inst getMaster]
        set master_name [$master getName]
        set tag [vt_flavour $master_name]
        if {[$master isBlock] || $tag eq "" || $tag eq "R"} continue
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} continue
        if {[$master isSequential] || [string match ICG* $master_name]} {
            dict incr skipped sequential
            continue
        }
        if {[$db_inst isDoNotTouch]} {
            dict incr skipped dont_touch
            continue
        }

        # Clock tree cells carry a clock on an input or drive a clock net.
        set clocked 0
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[llength [get_property $pin clocks]]} {
                set clocked 1
                break
            }
        }
        foreach iterm [$db_inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {$clocked} {
            dict incr skipped clock_network
            continue
        }

        # Every twin must exist with the same footprint.
        set twins_ok 1
        foreach twin_tag {L R} {
            if {$twin_tag eq $tag} continue
            set twin_name [vt_twin $master_name $twin_tag]
            set twin [$db findMaster $twin_name]
            set lib_cell [get_lib_cells -quiet */$twin_name]
            if {$twin eq "NULL" || ![llength $lib_cell]
                || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
                set twins_ok 0
                break
            }
            set vt_lib_cell($twin_name) $lib_cell
        }
        set vt_lib_cell($master_name) [get_lib_cells */$master_name]
        if {!$twins_ok} {
            dict incr skipped no_twin
            continue
        }

        set vt_db_name($db_inst) $name
        set vt_origin($name)  $tag
        set vt_now($name)     $tag
        set vt_ceiling($name) R
        set vt_inst($name)    $inst
        set vt_outputs($name) [get_pins -of_objects $inst -filter "direction == output"]
    }
    return $skipped
}

# ------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------

proc vt_swap {name tag} {
    global vt_now vt_inst vt_lib_cell
    set master_name [[[sta::sta_to_db_inst $vt_inst($name)] getMaster] getName]
    set twin_name [vt_twin $master_name $tag]
    if {![replace_cell $vt_inst($name) $vt_lib_cell($twin_name)]} {
        error "$name cannot be replaced by $twin_name"
    }
    set vt_now($name) $tag
}

# Moves a cell of the batch one flavour back toward its origin and
# lowers its ceiling, so no later pass tries the faster flavour again.
# Returns 1 if the cell moved.
proc vt_step_back {name} {
    global vt_origin vt_now vt_ceiling vt_order
    if {$vt_now($name) eq $vt_origin($name)} {
        return 0
    }
    set back [lindex $vt_order [expr {[lsearch $vt_order $vt_now($name)] - 1}]]
    vt_swap $name $back
    set vt_ceiling($name) $back
    return 1
}

proc vt_revert {name} {
    global vt_origin vt_now vt_ceiling
    if {$vt_now($name) eq $vt_origin($name)} {
        return 0
    }
    vt_swap $name $vt_origin($name)
    set vt_ceiling($name) $vt_origin($name)
    return 1
}

# Worst setup slack through the outputs of a cell, ps. Unconstrained
# cells read as 1e6.
proc vt_cell_slack {name} {
    global vt_outputs
    set worst 1e6
    foreach pin $vt_outputs($name) {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# ------------------------------------------------------------------
# Timing checks
# ------------------------------------------------------------------

proc vt_worst_setup {} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set worst 1e6
    foreach end $ends {
        set worst [expr {min($worst, [vt_ps [$end slack]])}]
    }
    return $worst
}

# Endpoints below the margin, ps, by pin name.
proc vt_endpoints_below {margin} {
    set below [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max $margin] {
        set pin_name [get_full_name [$end pin]]
        set slack [vt_ps [$end slack]]
        if {![dict exists $below $pin_name] || $slack < [dict get $below $pin_name]} {
            dict set below $pin_name $slack
        }
    }
    return $below
}

# Pins of the paths that end below the margin, or below their own slack
# at the start where that was already under the margin. A small
# tolerance absorbs the rounding of the incremental timer. The pins are
# read at once because the next timing query frees the path ends.
proc vt_failing_paths {margin floors} {
    set failing {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max $margin] {
        set pin_name [get_full_name [$end pin]]
        set floor $margin
        if {[dict exists $floors $pin_name]} {
            set floor [expr {min($margin, [dict get $floors $pin_name])}]
        }
        if {[vt_ps [$end slack]] < $floor - 0.01} {
            lappend failing [[$end path] pins]
        }
    }
    return $failing
}

# Pins that break a max slew or max capacitance limit.
proc vt_limit_violators {} {
    if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
        return {}
    }
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators -no_line_splits}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
            lappend pins $pin_name
        }
    }
    if {![llength $pins]} {
        error "limit violations counted but none parsed from report_check_types"
    }
    return [lsort -unique $pins]
}

# Candidate cells on the net of a limit violator (a pin or a port), and
# those that drive the inputs of its driver.
proc vt_limit_neighbours {pin_name} {
    global vt_db_name
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin]} {
        set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set net [[$db_inst findITerm [get_property $pin lib_pin_name]] getNet]
    } else {
        set bterm [[ord::get_db_block] findBTerm $pin_name]
        if {$bterm eq "NULL"} {
            error "limit violator $pin_name not found"
        }
        set net [$bterm getNet]
    }
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    set names {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set key [$iterm getInst]
            if {[info exists vt_db_name($key)]} {
                lappend names $vt_db_name($key)
            }
        }
    }
    return [lsort -unique $names]
}

# Cells of the batch that can change the timing of a path: those on it
# and those that load or drive one of its nets.
proc vt_batch_cells_near {pins in_batch} {
    global vt_db_name
    set names {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set iterm [[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            set key [$other getInst]
            if {[info exists vt_db_name($key)] && [dict exists $in_batch $vt_db_name($key)]} {
                lappend names $vt_db_name($key)
            }
        }
    }
    return [lsort -unique $names]
}

# Steps cells of the batch back until every endpoint holds its floor and
# no new limit violator remains. Cells on a failing path move first, then
# the cells beside it. If that does not converge the whole batch goes
# back, which restores the timing checked after the last pass.
proc vt_settle {batch margin floors limit_base} {
    set in_batch [dict create]
    foreach name $batch {
        dict set in_batch $name 1
    }
    set steps 0
    for {set round 1} {$round <= 40} {incr round} {
        set failing [vt_failing_paths $margin $floors]
        set new_violators {}
        foreach pin_name [vt_limit_violators] {
            if {![dict exists $limit_base $pin_name]} {
                lappend new_violators $pin_name
            }
        }
        if {![llength $failing] && ![llength $new_violators]} {
            return [list $round $steps]
        }

        set near {}
        set on_path {}
        foreach pins $failing {
            foreach pin $pins {
                # Port pins of the top have no cell.
                if {[string first / [get_full_name $pin]] < 0} continue
                lappend near $pin
                lappend on_path [get_full_name [get_cells -of_objects $pin]]
            }
        }
        set moved 0
        set stepped [dict create]
        foreach name [lsort -unique $on_path] {
            if {[dict exists $in_batch $name]} {
                incr moved [vt_step_back $name]
                dict set stepped $name 1
            }
        }
        # A new slew or load violator steps back the cells on its net and
        # the fanin of its driver.
        foreach pin_name $new_violators {
            foreach name [vt_limit_neighbours $pin_name] {
                if {[dict exists $in_batch $name] && ![dict exists $stepped $name]} {
                    incr moved [vt_step_back $name]
                    dict set stepped $name 1
                }
            }
        }
        if {!$moved} {
            foreach name [vt_batch_cells_near $near $in_batch] {
                incr moved [vt_revert $name]
            }
        }
        if {!$moved} break
        incr steps $moved
    }

    foreach name $batch {
        incr steps [vt_revert $name]
    }
    if {[llength [vt_failing_paths $margin $floors]]} {
        error "timing below the margin after the batch was reverted"
    }
    return [list batch_reverted $steps]
}

# ------------------------------------------------------------------
# Shares and leakage
# ------------------------------------------------------------------

# Counts the level's own standard cells as scripts/level_targets.tcl
# does: macros, fill, decap and tap cells are left out.
proc vt_counts {} {
    set counts [dict create SL 0 L 0 R 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
        set tag [vt_flavour $name]
        if {$tag ne ""} {
            dict incr counts $tag
        }
    }
    return $counts
}

# Runs scripts/level_targets.tcl on a database in a session of its own,
# which reads the TT Liberty, and returns its leakage figure in uW.
proc vt_leakage_tt {level odb} {
    set ::env(LEVEL) $level
    set ::env(ODB) $odb
    set ::env(JUDGE_UTIL) 0
    # The script exits 1 while a share misses its target, so only the
    # parsed figure decides.
    catch {exec openroad -no_init -exit scripts/level_targets.tcl 2>@1} text
    if {![regexp {standard-cell leakage at TT ([0-9.eE+-]+) uW} $text -> leakage]} {
        error "no TT leakage from scripts/level_targets.tcl on $odb:\n$text"
    }
    return $leakage
}

# ------------------------------------------------------------------
# Recovery
# ------------------------------------------------------------------

# Swaps cells toward RVT in passes of falling slack and keeps a swap only
# while every endpoint keeps its setup floor at this corner. Returns the
# report lines.
proc vt_recover {margin thresholds} {
    global vt_origin vt_now vt_ceiling vt_tags
    set start [clock seconds]
    set lines {}
    set counts_before [vt_counts]
    set wns_before [vt_worst_setup]
    set floors [vt_endpoints_below $margin]
    set limit_base [dict create]
    foreach pin_name [vt_limit_violators] {
        dict set limit_base $pin_name 1
    }
    set skipped [vt_find_candidates]
    set names [array names vt_origin]
    puts [format "recover: %d candidates, worst setup %.1f ps, %d endpoints below %.1f ps" \
              [llength $names] $wns_before [dict size $floors] $margin]

    # Passes
    set pass_lines {}
    foreach threshold $thresholds {
        set pass_start [clock seconds]
        # Slack is read for every cell before the first swap, since a
        # query after a swap updates the timing again.
        set batch {}
        foreach name $names {
            set now $vt_now($name)
            if {$now eq $vt_ceiling($name) || $now eq "R"} continue
            if {[vt_cell_slack $name] >= max($threshold, $margin)} {
                lappend batch $name
            }
        }
        foreach name $batch {
            vt_swap $name $vt_ceiling($name)
        }
        lassign [vt_settle $batch $margin $floors $limit_base] rounds steps
        set line [format "  %6.1f  %6d  %6d  %5s  %7.1f  %4d" $threshold [llength $batch] $steps $rounds \
                      [vt_worst_setup] [expr {[clock seconds] - $pass_start}]]
        puts "recover: pass$line"
        lappend pass_lines $line
    }

    # Swaps by kind and cells left on SLVT
    set kinds [dict create]
    set kept_units [dict create]
    foreach name $names {
        set origin $vt_origin($name)
        set now $vt_now($name)
        if {$origin ne $now} {
            dict incr kinds "[dict get $vt_tags $origin] to [dict get $vt_tags $now]"
        }
        if {$now eq "SL"} {
            set slack [vt_cell_slack $name]
            set end_name $name
            set ends [find_timing_paths -path_delay max -through [lindex $::vt_outputs($name) 0] \
                          -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends]} {
                set end_name [get_full_name [[lindex $ends 0] pin]]
            }
            set unit [vt_unit $end_name]
            if {![dict exists $kept_units $unit]} {
                dict set kept_units $unit [list 0 1e6 {}]
            }
            lassign [dict get $kept_units $unit] count worst slacks
            dict set kept_units $unit [list [incr count] [expr {min($worst, $slack)}] [lappend slacks $slack]]
        }
    }

    set counts_after [vt_counts]
    set wns_after [vt_worst_setup]
    set total [expr {[dict get $counts_after SL] + [dict get $counts_after L] + [dict get $counts_after R]}]
    set total_before [expr {[dict get $counts_before SL] + [dict get $counts_before L] + [dict get $counts_before R]}]
    lappend lines \
        [format "candidates %d, setup margin %.1f ps, run time %d s" [llength $names] $margin [expr {[clock seconds] - $start}]] \
        "not candidates: $skipped" \
        "" \
        [format "%-8s %8s %7s %8s %7s" flavour before share after share]
    foreach tag {SL L R} {
        lappend lines [format "%-8s %8d %6.1f%% %8d %6.1f%%" [dict get $vt_tags $tag] \
            [dict get $counts_before $tag] [expr {100.0 * [dict get $counts_before $tag] / $total_before}] \
            [dict get $counts_after $tag] [expr {100.0 * [dict get $counts_after $tag] / $total}]]
    }
    lappend lines "" [format "worst setup slack at this corner: %.1f ps before, %.1f ps after" $wns_before $wns_after] ""
    lappend lines "passes (threshold ps, swapped, stepped back, settle rounds, worst setup ps, seconds)"
    lappend lines {*}$pass_lines ""
    lappend lines "swaps by kind"
    foreach kind [lsort [dict keys $kinds]] {
        lappend lines [format "  %-14s %6d" $kind [dict get $kinds $kind]]
    }
    set kept 0
    foreach unit [dict keys $kept_units] {
        incr kept [lindex [dict get $kept_units $unit] 0]
    }
    lappend lines "" [format "SLVT cells that were not candidates (clock network): %d" [expr {[dict get $counts_after SL] - $kept}]]
    lappend lines "cells left on SLVT by unit of the worst endpoint (count, worst and median slack ps)"
    foreach unit [lsort [dict keys $kept_units]] {
        lassign [dict get $kept_units $unit] count worst slacks
        set median [lindex [lsort -real $slacks] [expr {[llength $slacks] / 2}]]
        lappend lines [format "  %-24s %6d %8.1f %8.1f" $unit $count $worst $median]
    }
    return $lines
}
