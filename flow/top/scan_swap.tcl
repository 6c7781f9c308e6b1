# ------------------------------------------------------------------
# scan_swap.tcl   Top's own flops to SDFH scan twins
# ------------------------------------------------------------------

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Drive and flavour are kept. SI stays open until the chains are
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Left-over flops, the tiles aside
set unswapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && ![string match SDFH* [$master getName]]} {
        lappend unswapped "[$inst getName] ([$master getName])"
    }
}
puts "scan swap: $swapped flops to SDFH"
if {[llength $unswapped]} {
    error "scan swap: [llength $unswapped] flops have no scan twin: [lrange $unswapped 0 9]"
}
