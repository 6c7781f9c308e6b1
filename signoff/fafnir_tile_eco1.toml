# ------------------------------------------------------------------
# fafnir_tile_eco1.toml   Sign-off configuration of the ECO 1 tile
# ------------------------------------------------------------------

include = "signoff/fafnir_tile.limits.toml"
name    = "fafnir_tile-eco1"
design  = "eco/eco1/fafnir_tile.json"

# The resynthesized netlist of the patched RTL, against which the
# patched layout is proved
[files]
synth = "build/fafnir_tile_eco1/synth.v"
odb   = "build/fafnir_tile_eco1/final.odb"
gds   = "build/fafnir_tile_eco1/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fafnir_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fafnir_tile.shift.sdc"]

# ------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------

# Equalizer lanes from the west port buffers
[[timing.port]]
name      = ["sym_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]

# FEC lanes to the east port buffers
[[timing.port]]
name      = ["sym_out*"]
modes     = ["func"]
output_ns = [0.0, 0.440]

# Tile to tile inputs count on the 40 ps that every tile to tile
# output holds its data past the mean clock (output -min -40 in the
# tile SDC), in both modes.
[[timing.port]]
name      = ["north_in_*"]
modes     = ["func"]
input_ns  = [0.040, 0.200]

[[timing.port]]
name      = ["south_in_*", "down_quadrant*"]
modes     = ["func"]
input_ns  = [0.040, 0.720]

# The per-tile reset register is a top register on the same tree,
# whose output holds its data as long.
[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.040, 0.720]

[[timing.port]]
name      = ["north_in_*", "south_in_*", "down_quadrant*", "rst_n"]
modes     = ["shift"]
input_ns  = [0.040, 2.0]

# The strap from its tie cell
[[timing.port]]
name      = ["tile_last"]
modes     = ["func"]
input_ns  = [0.0, 0.200]

# Column, wrap and neighbor outputs
[[timing.port]]
name      = ["north_out_*", "south_out_*", "up_*"]
modes     = ["func"]
output_ns = [0.0, 0.720]

# Input valid into the first clock gate
[[timing.port]]
name      = ["valid_in"]
modes     = ["func"]
input_ns  = [0.0, 0.600]

# Scan enable and the chain joins between tiles
[[timing.port]]
name      = ["scan_en"]
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.450]

# ------------------------------------------------------------------
# Port budgets, scan shift, and drivers
# ------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------------
# Registers that synthesis removed
# ------------------------------------------------------------------

# Bit 0 of the arctangent's angle is the same in every block: each
# stage adds or subtracts two table angles, and the parity of a sum
# does not depend on the signs. Synthesis replaces these registers,
# which have no reset, by their constant value.
[[retimed]]
registers = ["u_arctan.g_stage[10].z_held[0]", "u_arctan.g_stage[11].z_held[0]",
             "u_arctan.g_stage[12].z_held[0]", "u_arctan.g_stage[13].z_held[0]"]
reason    = "bit 0 of the angle is constant in every arctangent stage, and synthesis removed its registers"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after synthesis and stitched after placement"

# ------------------------------------------------------------------
# Frozen against release 1.1
# ------------------------------------------------------------------

# The gates of the old slip compare that drive nothing once the new cone
# is in are swept (patch report of the ECO). Fill is not compared.
[frozen]
start  = "build/fafnir_tile/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_35455_", "_35456_", "_35457_", "_35458_", "_35459_",
          "_35460_", "_35461_", "_35462_", "_35463_", "_35464_",
          "_35465_", "_35466_", "_35467_", "_35468_", "_35469_",
          "_35470_", "_35471_", "_35472_"]
reason = "the old slip compare's gates drive nothing after the patch and are swept"

# ------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------

# Bounds from the resynthesized cone of up_slip_reg, derived in the
# implementation notes, section on ECO 1
[[goal]]
figure = "cells_added"
max    = 52

[[goal]]
figure = "cells_removed"
max    = 33

[[goal]]
figure = "cells_resized"
max    = 10

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1853
