# ------------------------------------------------------------------
# scan_enable_tree.tcl   Scan enable buffer tree by location
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set enable_net [[$block findBTerm scan_en] getNet]
set enable_leaf_size 40
set enable_trunks 8

# Creates a buffer at the centre of the pins that it takes over from
# their net and returns its input pin.
proc enable_buffer {name cell pins} {
    global block
    set x 0
    set y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

# Leaves: two rows of bins across the tile, about forty enable pins each
set loads {}
foreach iterm [$enable_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
}
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set columns [expr {max(1, int(ceil([llength $loads] / (2.0 * $enable_leaf_size))))}]
set by_x [lsort -integer -index 1 $loads]
set leaf_inputs {}
for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $by_x] / $columns}]
    set last [expr {($column + 1) * [llength $by_x] / $columns - 1}]
    set north {}
    set south {}
    foreach load [lrange $by_x $first $last] {
        if {[lindex $load 2] >= $middle_y} { lappend north [lindex $load 0] } else { lappend south [lindex $load 0] }
    }
    foreach half {north south} {
        set pins [set $half]
        if {![llength $pins]} continue
        lappend leaf_inputs [enable_buffer scan_enable_leaf_${column}_$half BUFx4f_ASAP7_75t_L $pins]
    }
}

# Trunks, each over a run of leaves, and the root at the port
set trunk_inputs {}
set leaves_sorted [lsort -integer -index 1 [lmap pin $leaf_inputs { list $pin [lindex [$pin getAvgXY] 1] }]]
for {set trunk 0} {$trunk < $enable_trunks} {incr trunk} {
    set first [expr {$trunk * [llength $leaves_sorted] / $enable_trunks}]
    set last [expr {($trunk + 1) * [llength $leaves_sorted] / $enable_trunks - 1}]
    set pins [lmap entry [lrange $leaves_sorted $first $last] { lindex $entry 0 }]
    if {![llength $pins]} continue
    lappend trunk_inputs [enable_buffer scan_enable_trunk_$trunk BUFx8_ASAP7_75t_L $pins]
}
set root_input [enable_buffer scan_enable_root BUFx12f_ASAP7_75t_L $trunk_inputs]
$root_input connect $enable_net
puts "scan enable tree: [llength $loads] pins, [llength $leaf_inputs] leaves, [llength $trunk_inputs] trunks"
