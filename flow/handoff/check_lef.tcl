# ------------------------------------------------------------------
# check_lef.tcl   Top LEF pins against the netlist's ports
# ------------------------------------------------------------------

source flow/common/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $::env(TILE_LEF)
read_verilog $::env(TOP_NETLIST)
link_design fafnir_cpr

set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
}

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

read_lef $::env(TOP_LEF)
set master [[ord::get_db] findMaster fafnir_cpr]
if {$master eq "NULL"} {
    puts "FAIL  $::env(TOP_LEF) has no macro fafnir_cpr"
    exit 1
}

set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        dict set pins [$mterm getName] [$mterm getIoType]
    }
}

set missing {}
set extra {}
set turned {}
dict for {port direction} $ports {
    if {![dict exists $pins $port]} {
        lappend missing $port
    } elseif {[dict get $pins $port] ne $direction} {
        lappend turned $port
    }
}
dict for {pin direction} $pins {
    if {![dict exists $ports $pin]} { lappend extra $pin }
}

set verdict pass
if {[llength $missing] || [llength $extra] || [llength $turned] || ![llength $supplies]} {
    set verdict FAIL
}
puts [format "%-4s  %s: %d signal pins against %d ports, supplies {%s}, %.3f x %.3f um" $verdict \
    [file tail $::env(TOP_LEF)] [dict size $pins] [dict size $ports] [lsort $supplies] \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
foreach {label list} [list missing $missing extra $extra "other direction" $turned] {
    if {[llength $list]} { puts "      $label: [lrange $list 0 9]" }
}
if {$verdict ne "pass"} { exit 1 }
