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
