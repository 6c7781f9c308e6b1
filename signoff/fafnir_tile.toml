# ------------------------------------------------------------------
# fafnir_tile.toml   Sign-off configuration of the tile
# ------------------------------------------------------------------

include = "signoff/fafnir_tile.limits.toml"
design  = "designs/fafnir_tile.json"

[files]
synth = "build/fafnir_tile/synth.v"
odb   = "build/fafnir_tile/final.odb"
gds   = "build/fafnir_tile/final.gds"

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

# Neighbor inputs across one channel, and the strap from its tie cell
[[timing.port]]
name      = ["north_in_*", "tile_last"]
modes     = ["func"]
input_ns  = [0.0, 0.200]

# Column and wrap inputs, and the per-tile reset register
[[timing.port]]
name      = ["south_in_*", "down_quadrant*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.720]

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
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after synthesis and stitched after placement"
