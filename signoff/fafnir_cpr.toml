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
# Tile views
# ------------------------------------------------------------------
[[macro]]
name = "fafnir_tile"
lef  = "build/fafnir_tile/views/fafnir_tile.lef"
gds  = "build/fafnir_tile/final.gds"
lib  = { slow = "build/fafnir_tile/views/fafnir_tile_SS.lib", typical = "build/fafnir_tile/views/fafnir_tile_TT.lib", fast = "build/fafnir_tile/views/fafnir_tile_FF.lib" }

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fafnir_cpr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fafnir_cpr.shift.sdc"]

# ------------------------------------------------------------------
# Scan ports in the functional mode
# ------------------------------------------------------------------

# They carry nothing in this mode. A nominal 50 ps leaves the block
# nearly the whole core period for the chain's way from tile 15 back to
# the north edge.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.050]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.050]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "core reset port, synchronized on clk before it acts"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
reason = "control reset port, synchronized on cfg_clk before it acts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.command_request"]
reason = "command request of the four-phase handshake, into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_slip_counters.command_acknowledge"]
reason = "command acknowledge of the four-phase handshake, into cfg_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["core_reset_n"]
reason = "core reset state for the STATUS register, into cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_control.command_snapshot", "u_control.command_clear"]
reason = "command bits held while the request is high, read in clk only when the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from   = ["u_slip_counters.hold_count"]
reason = "holding registers change only before the acknowledge rises, copied in cfg_clk when the synchronized acknowledge arrives"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after synthesis and stitched after placement"
