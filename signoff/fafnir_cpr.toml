# ------------------------------------------------------------------
# fafnir_cpr.toml   Sign-off configuration of the top level
# ------------------------------------------------------------------

include = "signoff/fafnir_cpr.limits.toml"
design  = "design.json"

[files]
synth = "build/fafnir_cpr/synth.v"
odb   = "build/fafnir_cpr/final.odb"
gds   = "build/fafnir_cpr/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fafnir_cpr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fafnir_cpr.shift.sdc"]
