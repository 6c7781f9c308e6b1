# ------------------------------------------------------------------
# fafnir_tile.func.sdc   Tile constraints, functional mode
# ------------------------------------------------------------------

set clock_period 888

# ------------------------------------------------------------------
# Core clock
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

# Equalizer lanes, west edge
set_input_delay  {*}$outside -max 400 [get_ports sym_in*]
set_input_delay  {*}$outside -min 0   [get_ports sym_in*]

# FEC lanes, east edge
set_output_delay {*}$outside -max 440 [get_ports sym_out*]
set_output_delay {*}$outside -min 0   [get_ports sym_out*]

# Tile to tile ports share the hold window: every column, wrap and
# neighbor output holds its data at least 40 ps past the mean register
# clock (output -min -40), so every column, wrap and neighbor input may
# count on that much (input -min 40). The channel wire between the two
# pins only adds to it. The top times these hops on the tile views.
set tile_outputs [get_ports {north_out_* south_out_* up_*}]

# Neighbor inputs from the tile or top strip above
set_input_delay  {*}$outside -max 200 [get_ports north_in_*]
set_input_delay  {*}$outside -min 40  [get_ports north_in_*]

# The tile_last strap from its tie cell in the channel
set_input_delay  {*}$outside -max 200 [get_ports tile_last]
set_input_delay  {*}$outside -min 0   [get_ports tile_last]

# Column and wrap inputs
set_input_delay  {*}$outside -max 720 [get_ports {south_in_* down_quadrant*}]
set_input_delay  {*}$outside -min 40  [get_ports {south_in_* down_quadrant*}]

# The per-tile reset register in the channel is a register of the top
# on the same balanced tree, and its output holds 40 ps past the mean
# clock as the tile outputs do. The top's hold check on the tile views
# and the flat timing hold it to that.
set_input_delay  {*}$outside -max 720 [get_ports rst_n]
set_input_delay  {*}$outside -min 40  [get_ports rst_n]

# Column, wrap and neighbor outputs
set_output_delay {*}$outside -max 720 $tile_outputs
set_output_delay {*}$outside -min -40 $tile_outputs

# Scan chain joins between neighbor tiles, split evenly
set_input_delay  {*}$outside -max 450 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# The input valid enables the first clock gate directly, and the gate
# is clocked ahead of the registers, so it takes less of the column.
set_input_delay  {*}$outside -max 600 [get_ports valid_in]
set_input_delay  {*}$outside -min 0   [get_ports valid_in]

# Scan enable, fanned out to every flop
set_input_delay  {*}$outside -max 400 [get_ports scan_en]
set_input_delay  {*}$outside -min 0   [get_ports scan_en]

# scan_en is held low in functional operation. Its edges are timed in
# the shift mode, where it is left free.
set_case_analysis 0 [get_ports scan_en]
