# ------------------------------------------------------------------
# scan_stitch.tcl   Scan chains by location, north to south
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} { dict set scan_inputs $index $bterm }
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} { dict set scan_outputs $index $bterm }
}
set chains [dict size $scan_inputs]
if {$chains == 0 || $chains != [dict size $scan_outputs]} { error "scan stitch: scan_in and scan_out differ" }

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------

# Chain j takes the j-th of equal slices of the flops by x, so every
# chain is as long as the others within one flop. Inside a slice the
# chain runs in horizontal bands from the north edge to the south,
# turning at the slice edges; the band count keeps the band runs
# about as long as the steps between bands.
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set by_x [lsort -real -index 1 $flops]
set total [llength $by_x]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set slice [lrange $by_x $first $last]
    set slice_width [expr {max(1.0, [lindex $slice end 1] - [lindex $slice 0 1])}]
    set bands [expr {max(1, round(sqrt([llength $slice] * $core_height / (3.0 * $slice_width))))}]
    set band_height [expr {$core_height / $bands}]

    set keyed {}
    foreach flop $slice {
        lassign $flop inst x y
        set band [expr {min($bands - 1, int(($core_top - $y) / $band_height))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lappend order [lindex $entry 2] }
    dict set orders $chain $order
}

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

# Each SDFH has only QN, so the chain inverts at every flop.
set tie_insts {}
set scan_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
dict for {chain order} $orders {
    set previous [[dict get $scan_inputs $chain] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        [dict get $scan_inputs $chain] connect $previous
    }
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # The port was tied low in the netlist. Its driver gives way to a
    # buffer from the last flop, placed on that flop for legalization.
    set port_net [[dict get $scan_outputs $chain] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend tie_insts [[$iterm getInst] getName]
            $iterm disconnect
        }
    }
    set buffer [odb::dbInst_create $block $scan_buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan stitch: chain $chain has [llength $order] flops"
}

# Tie cells and buffers left driving nothing
while {[llength $tie_insts]} {
    set inst [$block findInst [lindex $tie_insts 0]]
    set tie_insts [lrange $tie_insts 1 end]
    if {$inst eq "NULL"} continue
    set loads 0
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        } else {
            lappend inputs $net
        }
    }
    if {$loads > 0} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend tie_insts [[$iterm getInst] getName] }
        }
    }
}
