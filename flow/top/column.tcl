# ------------------------------------------------------------------
# column.tcl   Tile order in the column by data flow
# ------------------------------------------------------------------

# Tile k is the one that lane 4k feeds, traced back through the port
# buffer and any hold buffers. Instance names are not trusted for the
# order.
proc column_tiles {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fafnir_tile"} continue
        set net [[$inst findITerm {sym_in[0]}] getNet]
        for {set hop 0} {$hop < 16 && ![llength [$net getBTerms]]} {incr hop} {
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet] }
            }
        }
        set port [lindex [$net getBTerms] 0]
        if {$port eq "" || ![regexp {^eq_data\[(\d+)\]$} [$port getName] -> bit]} {
            error "tile [$inst getName] is not fed by an equalizer lane"
        }
        dict set found [expr {$bit / 64}] $inst
    }
    if {[dict size $found] != 16} { error "found [dict size $found] tiles, not 16" }
    set tiles {}
    for {set k 0} {$k < 16} {incr k} {
        if {![dict exists $found $k]} { error "no tile takes lanes [expr {4 * $k}] to [expr {4 * $k + 3}]" }
        lappend tiles [dict get $found $k]
    }
    return $tiles
}
