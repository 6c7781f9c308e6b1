# ------------------------------------------------------------------
# repair.tcl   Flavour swaps on paths that the ECO made slower
# ------------------------------------------------------------------

source flow/common/platform.tcl
set out_dir $::env(ECO_BUILD)
set report_dir $out_dir/reports

read_db $out_dir/routed.odb
source flow/common/openroad.tcl
source flow/common/design_setup.tcl
read_spef $out_dir/routed_SS.spef
set clock_tree_built 1
read_checked_sdc $::env(CLOCK_SDC)

# A path is broken when its setup slack at SS falls below the worst of
# release 1.1 (+2.947 ps in its sign-off). On each broken path, the cell
# with the longest delay moves one flavour faster, which keeps its
# footprint and its wires. Hold buffers are left alone. The cells are
# chosen on one timing of the routed tile and swapped together, since
# pins read after a swap went stale.
set target $::env(REPAIR_TARGET)
set limit  10
set faster {R L L SL}

set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max [expr {$target - 0.001}]]
set chosen {}
foreach path $paths {
    set best ""
    set best_delay -1
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && $previous ne "" && ![$pin is_top_level_port]} {
            set cell [get_cells -of_objects $pin]
            set inst [sta::sta_to_db_inst $cell]
            set master [[$inst getMaster] getName]
            if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]
                && ![string match hold* [$inst getName]]
                && $arrival - $previous > $best_delay} {
                set best [$inst getName]
                set best_delay [expr {$arrival - $previous}]
                dict set chosen_cell $best $cell
                dict set chosen_swap $best [list $master $stem[dict get $faster $flavour] [get_property $path slack]]
            }
        }
        set previous $arrival
    }
    if {$best eq ""} { error "repair: no cell to swap on a path at [get_property $path slack] ps" }
    dict set chosen $best 1
}
if {[dict size $chosen] > $limit} { error "repair: [dict size $chosen] swaps needed, more than $limit" }

set swaps {}
foreach name [dict keys $chosen] {
    lassign [dict get $chosen_swap $name] master twin slack
    if {![replace_cell [dict get $chosen_cell $name] [get_lib_cells $twin]]} {
        error "repair: $name cannot take $twin"
    }
    lappend swaps "$name $master $twin [format %.1f $slack]"
}
set slack [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
if {$slack < $target} { error "repair: [format %.1f $slack] ps left after [llength $swaps] swaps" }

set channel [open $report_dir/repair.txt w]
puts $channel "target  $target ps at SS"
puts $channel "swaps   [llength $swaps]"
foreach swap $swaps { puts $channel "swap    $swap" }
puts $channel "worst   [format %.1f $slack] ps"
close $channel
puts "repair: [llength $swaps] flavour swaps, worst setup at SS [format %.1f $slack] ps"

write_db $out_dir/repaired.odb
