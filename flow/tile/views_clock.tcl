# ------------------------------------------------------------------
# views_clock.tcl   Clock arrival at the tile's port registers
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/tile/view_conditions.tcl
set corner $::env(CORNER)
set views_dir $::env(TILE_BUILD)/views
foreach file [dict get $liberty $corner] {
    read_liberty $file
}
read_verilog $views_dir/fafnir_tile_final.v
link_design fafnir_tile
read_spef $views_dir/fafnir_tile_final_$corner.spef

# The conditions of the timing view
set clock_tree_built 1
set ::tile_abstract_view 1
read_sdc $::env(CLOCK_SDC)
set_input_transition [dict get $clock_pin_slew $corner] [get_ports clk]
read_spef $views_dir/fafnir_tile_final_$corner.spef

# Flat timing reads the same registers below the inputs that the clk
# port drives, since hierarchical pins carry no arrival there. Clock
# and scan enable reach every flop.
set port_registers {}
foreach port [get_ports *] {
    if {[get_full_name $port] in {clk scan_en}} continue
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
        set cell [get_cells -quiet -of_objects $end]
        if {[llength $cell] && [regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
            dict set port_registers [get_full_name $cell] [get_pins -of_objects $cell -filter "direction == input && is_clock"]
        }
    }
}
if {![dict size $port_registers]} {
    puts "FAIL  no port registers found"
    exit 1
}
set clock_inputs [get_pins -of_objects [get_nets clk] -filter "direction == input"]
set input_early [tcl::mathfunc::min {*}[lmap pin $clock_inputs { get_property $pin arrival_min_rise }]]
set input_late  [tcl::mathfunc::max {*}[lmap pin $clock_inputs { get_property $pin arrival_max_rise }]]
set early [lmap pin [dict values $port_registers] { expr {[get_property $pin arrival_min_rise] - $input_early} }]
set late  [lmap pin [dict values $port_registers] { expr {[get_property $pin arrival_max_rise] - $input_late} }]
set means [lmap pin [dict values $port_registers] {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}]
set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]

# The top balances its own registers to each tile's clock pin plus the
# mean clock arrival at the port registers below the tile's clk port,
# which this file gives it beside the timing view.
set handle [open $views_dir/fafnir_tile_final_$corner.port_clock w]
puts $handle [format "mean clock arrival at the port registers %.1f ps" $mean]
close $handle

set report [open $::env(TILE_BUILD)/reports/views_clock_$corner.txt w]
puts $report [format "port registers %d, clock pin slew %s ps" [dict size $port_registers] [dict get $clock_pin_slew $corner]]
puts $report [format "clock inputs at %.1f to %.1f ps" $input_early $input_late]
puts $report [format "clock inputs to port registers, early %.1f ps, late %.1f ps" \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
puts $report [format "port registers' mean clock arrival %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $mean]
close $report
