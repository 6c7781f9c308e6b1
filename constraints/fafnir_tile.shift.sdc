# ------------------------------------------------------------------
# fafnir_tile.shift.sdc   Tile constraints, scan shift
# ------------------------------------------------------------------

set clock_period 10000

# ------------------------------------------------------------------
# Shift clock
# ------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# Transition limits
# ------------------------------------------------------------------

# Data pins keep the Liberty limit. The clock tree is built to 60 ps at
# the slow corner, and make signoff reads every clock pin against it.
set_max_transition 320 [current_design]
set_max_transition 60 -clock_path [all_clocks]

# scan_en is left free, so its edges into the scan flops and clock
# gates are timed at the shift period along with the shift paths.

# ------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------

# The timing views are written without the driver, because
# write_timing_model would add its delay to every arc of the view.
if {![info exists ::tile_abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ------------------------------------------------------------------
# Port budgets against the mean register clock arrival
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set timed_inputs [get_ports {tile_last valid_in sym_in* scan_en scan_in*}]
set_input_delay  {*}$outside -max 2000 $timed_inputs
set_input_delay  {*}$outside -min 0    $timed_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# Tile to tile ports, and the reset from the top's per-tile register,
# share the hold window as in the functional mode: each output holds
# its data 40 ps past the mean clock, and each input counts on it.
set tile_inputs  [get_ports {north_in_* south_in_* down_quadrant* rst_n}]
set tile_outputs [get_ports {north_out_* south_out_* up_*}]
set_input_delay  {*}$outside -max 2000 $tile_inputs
set_input_delay  {*}$outside -min 40   $tile_inputs
set_output_delay {*}$outside -min -40  $tile_outputs
