# ------------------------------------------------------------------
# finish.tcl   Top fill, final database, DEF, netlist and picture
# ------------------------------------------------------------------
source flow/top/views.tcl

read_db $build/recovered.odb
set block [ord::get_db_block]
file mkdir $build/reports

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------
# Plain fillers only, since decap cells placed after routing can break
# the spacing to the wires. Each flavour has its own, so that a gap
# takes the implant of its neighbours. The taps stay where the
# floorplan put them.
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName] [[$iterm getMTerm] getName] has no supply"
        }
    }
}
tee -quiet -file $build/reports/final_area.txt [list report_design_area]

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------
# Tiles, cells and the signal wiring on M6 and M7, where the column
# buses and the clock trunk run
set boxes $build/reports/routed_boxes.txt
set handle [open $boxes w]
proc box_line {handle kind box} {
    puts $handle [format "%-6s %.3f %.3f %.3f %.3f" $kind \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
box_line $handle die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        box_line $handle tile [$inst getBBox]
    } elseif {![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
        box_line $handle cell [$inst getBBox]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "wire"}]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set previous {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
            if {[llength $previous] && [[$decoder getLayer] getName] in {M6 M7}} {
                lassign $previous x0 y0
                lassign $point x1 y1
                puts $handle [format "%-6s %.3f %.3f %.3f %.3f" $kind \
                    [expr {[ord::dbu_to_microns [expr {min($x0, $x1)}]] - 0.2}] [expr {[ord::dbu_to_microns [expr {min($y0, $y1)}]] - 0.2}] \
                    [expr {[ord::dbu_to_microns [expr {max($x0, $x1)}]] + 0.2}] [expr {[ord::dbu_to_microns [expr {max($y0, $y1)}]] + 0.2}]]
            }
            set previous $point
        }
    }
}
close $handle

file delete $build/reports/routed.png
exec klayout -zz -r flow/top/picture.py -rd boxes=$boxes -rd out=$build/reports/routed.png -rd height=900 2>@1
if {![file exists $build/reports/routed.png] || ![file size $build/reports/routed.png]} {
    error "no layout picture"
}
