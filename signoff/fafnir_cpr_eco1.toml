# ------------------------------------------------------------------
# fafnir_cpr_eco1.toml   Sign-off configuration of the ECO 1 top
# ------------------------------------------------------------------

include = "signoff/fafnir_cpr.limits.toml"
name    = "fafnir_cpr-eco1"
design  = "eco/eco1/design.json"

# The top is the release 1.1 database. Its synthesis keeps the tile a
# black box, so the release's synthesized top is the patched RTL's too.
# Its GDS is the same layout streamed with the ECO tile's GDS.
[files]
synth = "build/fafnir_cpr/synth.v"
odb   = "build/fafnir_cpr/final.odb"
gds   = "build/fafnir_cpr_eco1/final.gds"

# ------------------------------------------------------------------
# Tile views
# ------------------------------------------------------------------
# The ECO tile's views and GDS. A top built from a copy of them
# names its folder and GDS with -D tile_views=... -D tile_gds=...
[vars]
tile_views = "build/fafnir_tile_eco1/views"
tile_gds   = "build/fafnir_tile_eco1/final.gds"

[[macro]]
name = "fafnir_tile"
lef  = "$tile_views/fafnir_tile_final.lef"
gds  = "$tile_gds"
lib  = { slow = "$tile_views/fafnir_tile_final_SS.lib", typical = "$tile_views/fafnir_tile_final_TT.lib", fast = "$tile_views/fafnir_tile_final_FF.lib" }
report = "build/signoff/fafnir_tile_eco1/report.json"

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

# They carry nothing in this mode. A nominal 50 ps outside leaves the
# scan inputs nearly the whole core period inside the block.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.050]

# The chip samples scan_out only in the shift mode; in this mode the
# outputs keep a nominal 20 ps outside, for the chain's way from tile
# 15 back to the north edge.
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.020]

# ------------------------------------------------------------------
# Register port bits without a register
# ------------------------------------------------------------------

# No register returns a one in these read bits, because the ID value
# has zeros there and every other register is 16 bits or less wide.
[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "read data bits that every register returns as zero"

# COMMAND takes bits 1 and 0, and no other register can be written.
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "write data bits that no register takes"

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
from   = ["command_request_reg"]
reason = "command request of the four-phase handshake, into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["command_acknowledge_reg"]
reason = "command acknowledge of the four-phase handshake, into cfg_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["core_reset_n_reg"]
reason = "core reset state for the STATUS register, into cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["command_snapshot_reg", "command_clear_reg"]
reason = "command bits held while the request is high, read in clk only when the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from   = ["hold_count*"]
reason = "holding registers change only before the acknowledge rises, copied in cfg_clk when the synchronized acknowledge arrives"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after synthesis and stitched after placement"

# ------------------------------------------------------------------
# Power feed
# ------------------------------------------------------------------

# The chip feeds the block from a bump array on M9. Bumps are 16 um
# pads in rows 50 um apart, 25 um apart along a row with the supplies
# alternating and the rows shifted by one bump, so each supply has a
# bump every 50 um. A bump feeds the M9 straps of its supply under its
# pad, at four points along each strap, one per line below.
[power]
sources.VDD = [
    ["M9", 17.08, 19], ["M9", 17.08, 23], ["M9", 17.08, 27], ["M9", 17.08, 31], ["M9", 27.88, 19], ["M9", 27.88, 23], ["M9", 27.88, 27], ["M9", 27.88, 31],
    ["M9", 71.08, 19], ["M9", 71.08, 23], ["M9", 71.08, 27], ["M9", 71.08, 31],
    ["M9", 125.08, 19], ["M9", 125.08, 23], ["M9", 125.08, 27], ["M9", 125.08, 31],
    ["M9", 168.28, 19], ["M9", 168.28, 23], ["M9", 168.28, 27], ["M9", 168.28, 31], ["M9", 179.08, 19], ["M9", 179.08, 23], ["M9", 179.08, 27], ["M9", 179.08, 31],
    ["M9", 49.48, 69], ["M9", 49.48, 73], ["M9", 49.48, 77], ["M9", 49.48, 81],
    ["M9", 92.68, 69], ["M9", 92.68, 73], ["M9", 92.68, 77], ["M9", 92.68, 81], ["M9", 103.48, 69], ["M9", 103.48, 73], ["M9", 103.48, 77], ["M9", 103.48, 81],
    ["M9", 146.68, 69], ["M9", 146.68, 73], ["M9", 146.68, 77], ["M9", 146.68, 81],
    ["M9", 17.08, 119], ["M9", 17.08, 123], ["M9", 17.08, 127], ["M9", 17.08, 131], ["M9", 27.88, 119], ["M9", 27.88, 123], ["M9", 27.88, 127], ["M9", 27.88, 131],
    ["M9", 71.08, 119], ["M9", 71.08, 123], ["M9", 71.08, 127], ["M9", 71.08, 131],
    ["M9", 125.08, 119], ["M9", 125.08, 123], ["M9", 125.08, 127], ["M9", 125.08, 131],
    ["M9", 168.28, 119], ["M9", 168.28, 123], ["M9", 168.28, 127], ["M9", 168.28, 131], ["M9", 179.08, 119], ["M9", 179.08, 123], ["M9", 179.08, 127], ["M9", 179.08, 131],
    ["M9", 49.48, 169], ["M9", 49.48, 173], ["M9", 49.48, 177], ["M9", 49.48, 181],
    ["M9", 92.68, 169], ["M9", 92.68, 173], ["M9", 92.68, 177], ["M9", 92.68, 181], ["M9", 103.48, 169], ["M9", 103.48, 173], ["M9", 103.48, 177], ["M9", 103.48, 181],
    ["M9", 146.68, 169], ["M9", 146.68, 173], ["M9", 146.68, 177], ["M9", 146.68, 181],
    ["M9", 17.08, 219], ["M9", 17.08, 223], ["M9", 17.08, 227], ["M9", 17.08, 231], ["M9", 27.88, 219], ["M9", 27.88, 223], ["M9", 27.88, 227], ["M9", 27.88, 231],
    ["M9", 71.08, 219], ["M9", 71.08, 223], ["M9", 71.08, 227], ["M9", 71.08, 231],
    ["M9", 125.08, 219], ["M9", 125.08, 223], ["M9", 125.08, 227], ["M9", 125.08, 231],
    ["M9", 168.28, 219], ["M9", 168.28, 223], ["M9", 168.28, 227], ["M9", 168.28, 231], ["M9", 179.08, 219], ["M9", 179.08, 223], ["M9", 179.08, 227], ["M9", 179.08, 231],
    ["M9", 49.48, 269], ["M9", 49.48, 273], ["M9", 49.48, 277], ["M9", 49.48, 281],
    ["M9", 92.68, 269], ["M9", 92.68, 273], ["M9", 92.68, 277], ["M9", 92.68, 281], ["M9", 103.48, 269], ["M9", 103.48, 273], ["M9", 103.48, 277], ["M9", 103.48, 281],
    ["M9", 146.68, 269], ["M9", 146.68, 273], ["M9", 146.68, 277], ["M9", 146.68, 281],
    ["M9", 17.08, 319], ["M9", 17.08, 323], ["M9", 17.08, 327], ["M9", 17.08, 331], ["M9", 27.88, 319], ["M9", 27.88, 323], ["M9", 27.88, 327], ["M9", 27.88, 331],
    ["M9", 71.08, 319], ["M9", 71.08, 323], ["M9", 71.08, 327], ["M9", 71.08, 331],
    ["M9", 125.08, 319], ["M9", 125.08, 323], ["M9", 125.08, 327], ["M9", 125.08, 331],
    ["M9", 168.28, 319], ["M9", 168.28, 323], ["M9", 168.28, 327], ["M9", 168.28, 331], ["M9", 179.08, 319], ["M9", 179.08, 323], ["M9", 179.08, 327], ["M9", 179.08, 331],
    ["M9", 49.48, 369], ["M9", 49.48, 373], ["M9", 49.48, 377], ["M9", 49.48, 381],
    ["M9", 92.68, 369], ["M9", 92.68, 373], ["M9", 92.68, 377], ["M9", 92.68, 381], ["M9", 103.48, 369], ["M9", 103.48, 373], ["M9", 103.48, 377], ["M9", 103.48, 381],
    ["M9", 146.68, 369], ["M9", 146.68, 373], ["M9", 146.68, 377], ["M9", 146.68, 381],
    ["M9", 17.08, 419], ["M9", 17.08, 423], ["M9", 17.08, 427], ["M9", 17.08, 431], ["M9", 27.88, 419], ["M9", 27.88, 423], ["M9", 27.88, 427], ["M9", 27.88, 431],
    ["M9", 71.08, 419], ["M9", 71.08, 423], ["M9", 71.08, 427], ["M9", 71.08, 431],
    ["M9", 125.08, 419], ["M9", 125.08, 423], ["M9", 125.08, 427], ["M9", 125.08, 431],
    ["M9", 168.28, 419], ["M9", 168.28, 423], ["M9", 168.28, 427], ["M9", 168.28, 431], ["M9", 179.08, 419], ["M9", 179.08, 423], ["M9", 179.08, 427], ["M9", 179.08, 431],
    ["M9", 49.48, 469], ["M9", 49.48, 473], ["M9", 49.48, 477], ["M9", 49.48, 481],
    ["M9", 92.68, 469], ["M9", 92.68, 473], ["M9", 92.68, 477], ["M9", 92.68, 481], ["M9", 103.48, 469], ["M9", 103.48, 473], ["M9", 103.48, 477], ["M9", 103.48, 481],
    ["M9", 146.68, 469], ["M9", 146.68, 473], ["M9", 146.68, 477], ["M9", 146.68, 481],
    ["M9", 17.08, 519], ["M9", 17.08, 523], ["M9", 17.08, 527], ["M9", 17.08, 531], ["M9", 27.88, 519], ["M9", 27.88, 523], ["M9", 27.88, 527], ["M9", 27.88, 531],
    ["M9", 71.08, 519], ["M9", 71.08, 523], ["M9", 71.08, 527], ["M9", 71.08, 531],
    ["M9", 125.08, 519], ["M9", 125.08, 523], ["M9", 125.08, 527], ["M9", 125.08, 531],
    ["M9", 168.28, 519], ["M9", 168.28, 523], ["M9", 168.28, 527], ["M9", 168.28, 531], ["M9", 179.08, 519], ["M9", 179.08, 523], ["M9", 179.08, 527], ["M9", 179.08, 531],
    ["M9", 49.48, 569], ["M9", 49.48, 573], ["M9", 49.48, 577], ["M9", 49.48, 581],
    ["M9", 92.68, 569], ["M9", 92.68, 573], ["M9", 92.68, 577], ["M9", 92.68, 581], ["M9", 103.48, 569], ["M9", 103.48, 573], ["M9", 103.48, 577], ["M9", 103.48, 581],
    ["M9", 146.68, 569], ["M9", 146.68, 573], ["M9", 146.68, 577], ["M9", 146.68, 581],
    ["M9", 17.08, 619], ["M9", 17.08, 623], ["M9", 17.08, 627], ["M9", 17.08, 631], ["M9", 27.88, 619], ["M9", 27.88, 623], ["M9", 27.88, 627], ["M9", 27.88, 631],
    ["M9", 71.08, 619], ["M9", 71.08, 623], ["M9", 71.08, 627], ["M9", 71.08, 631],
    ["M9", 125.08, 619], ["M9", 125.08, 623], ["M9", 125.08, 627], ["M9", 125.08, 631],
    ["M9", 168.28, 619], ["M9", 168.28, 623], ["M9", 168.28, 627], ["M9", 168.28, 631], ["M9", 179.08, 619], ["M9", 179.08, 623], ["M9", 179.08, 627], ["M9", 179.08, 631],
    ["M9", 49.48, 669], ["M9", 49.48, 673], ["M9", 49.48, 677], ["M9", 49.48, 681],
    ["M9", 92.68, 669], ["M9", 92.68, 673], ["M9", 92.68, 677], ["M9", 92.68, 681], ["M9", 103.48, 669], ["M9", 103.48, 673], ["M9", 103.48, 677], ["M9", 103.48, 681],
    ["M9", 146.68, 669], ["M9", 146.68, 673], ["M9", 146.68, 677], ["M9", 146.68, 681],
    ["M9", 17.08, 719], ["M9", 17.08, 723], ["M9", 17.08, 727], ["M9", 17.08, 731], ["M9", 27.88, 719], ["M9", 27.88, 723], ["M9", 27.88, 727], ["M9", 27.88, 731],
    ["M9", 71.08, 719], ["M9", 71.08, 723], ["M9", 71.08, 727], ["M9", 71.08, 731],
    ["M9", 125.08, 719], ["M9", 125.08, 723], ["M9", 125.08, 727], ["M9", 125.08, 731],
    ["M9", 168.28, 719], ["M9", 168.28, 723], ["M9", 168.28, 727], ["M9", 168.28, 731], ["M9", 179.08, 719], ["M9", 179.08, 723], ["M9", 179.08, 727], ["M9", 179.08, 731],
]
sources.VSS = [
    ["M9", 46.28, 19], ["M9", 46.28, 23], ["M9", 46.28, 27], ["M9", 46.28, 31],
    ["M9", 100.28, 19], ["M9", 100.28, 23], ["M9", 100.28, 27], ["M9", 100.28, 31],
    ["M9", 143.48, 19], ["M9", 143.48, 23], ["M9", 143.48, 27], ["M9", 143.48, 31], ["M9", 154.28, 19], ["M9", 154.28, 23], ["M9", 154.28, 27], ["M9", 154.28, 31],
    ["M9", 24.68, 69], ["M9", 24.68, 73], ["M9", 24.68, 77], ["M9", 24.68, 81],
    ["M9", 67.88, 69], ["M9", 67.88, 73], ["M9", 67.88, 77], ["M9", 67.88, 81], ["M9", 78.68, 69], ["M9", 78.68, 73], ["M9", 78.68, 77], ["M9", 78.68, 81],
    ["M9", 121.88, 69], ["M9", 121.88, 73], ["M9", 121.88, 77], ["M9", 121.88, 81],
    ["M9", 175.88, 69], ["M9", 175.88, 73], ["M9", 175.88, 77], ["M9", 175.88, 81],
    ["M9", 46.28, 119], ["M9", 46.28, 123], ["M9", 46.28, 127], ["M9", 46.28, 131],
    ["M9", 100.28, 119], ["M9", 100.28, 123], ["M9", 100.28, 127], ["M9", 100.28, 131],
    ["M9", 143.48, 119], ["M9", 143.48, 123], ["M9", 143.48, 127], ["M9", 143.48, 131], ["M9", 154.28, 119], ["M9", 154.28, 123], ["M9", 154.28, 127], ["M9", 154.28, 131],
    ["M9", 24.68, 169], ["M9", 24.68, 173], ["M9", 24.68, 177], ["M9", 24.68, 181],
    ["M9", 67.88, 169], ["M9", 67.88, 173], ["M9", 67.88, 177], ["M9", 67.88, 181], ["M9", 78.68, 169], ["M9", 78.68, 173], ["M9", 78.68, 177], ["M9", 78.68, 181],
    ["M9", 121.88, 169], ["M9", 121.88, 173], ["M9", 121.88, 177], ["M9", 121.88, 181],
    ["M9", 175.88, 169], ["M9", 175.88, 173], ["M9", 175.88, 177], ["M9", 175.88, 181],
    ["M9", 46.28, 219], ["M9", 46.28, 223], ["M9", 46.28, 227], ["M9", 46.28, 231],
    ["M9", 100.28, 219], ["M9", 100.28, 223], ["M9", 100.28, 227], ["M9", 100.28, 231],
    ["M9", 143.48, 219], ["M9", 143.48, 223], ["M9", 143.48, 227], ["M9", 143.48, 231], ["M9", 154.28, 219], ["M9", 154.28, 223], ["M9", 154.28, 227], ["M9", 154.28, 231],
    ["M9", 24.68, 269], ["M9", 24.68, 273], ["M9", 24.68, 277], ["M9", 24.68, 281],
    ["M9", 67.88, 269], ["M9", 67.88, 273], ["M9", 67.88, 277], ["M9", 67.88, 281], ["M9", 78.68, 269], ["M9", 78.68, 273], ["M9", 78.68, 277], ["M9", 78.68, 281],
    ["M9", 121.88, 269], ["M9", 121.88, 273], ["M9", 121.88, 277], ["M9", 121.88, 281],
    ["M9", 175.88, 269], ["M9", 175.88, 273], ["M9", 175.88, 277], ["M9", 175.88, 281],
    ["M9", 46.28, 319], ["M9", 46.28, 323], ["M9", 46.28, 327], ["M9", 46.28, 331],
    ["M9", 100.28, 319], ["M9", 100.28, 323], ["M9", 100.28, 327], ["M9", 100.28, 331],
    ["M9", 143.48, 319], ["M9", 143.48, 323], ["M9", 143.48, 327], ["M9", 143.48, 331], ["M9", 154.28, 319], ["M9", 154.28, 323], ["M9", 154.28, 327], ["M9", 154.28, 331],
    ["M9", 24.68, 369], ["M9", 24.68, 373], ["M9", 24.68, 377], ["M9", 24.68, 381],
    ["M9", 67.88, 369], ["M9", 67.88, 373], ["M9", 67.88, 377], ["M9", 67.88, 381], ["M9", 78.68, 369], ["M9", 78.68, 373], ["M9", 78.68, 377], ["M9", 78.68, 381],
    ["M9", 121.88, 369], ["M9", 121.88, 373], ["M9", 121.88, 377], ["M9", 121.88, 381],
    ["M9", 175.88, 369], ["M9", 175.88, 373], ["M9", 175.88, 377], ["M9", 175.88, 381],
    ["M9", 46.28, 419], ["M9", 46.28, 423], ["M9", 46.28, 427], ["M9", 46.28, 431],
    ["M9", 100.28, 419], ["M9", 100.28, 423], ["M9", 100.28, 427], ["M9", 100.28, 431],
    ["M9", 143.48, 419], ["M9", 143.48, 423], ["M9", 143.48, 427], ["M9", 143.48, 431], ["M9", 154.28, 419], ["M9", 154.28, 423], ["M9", 154.28, 427], ["M9", 154.28, 431],
    ["M9", 24.68, 469], ["M9", 24.68, 473], ["M9", 24.68, 477], ["M9", 24.68, 481],
    ["M9", 67.88, 469], ["M9", 67.88, 473], ["M9", 67.88, 477], ["M9", 67.88, 481], ["M9", 78.68, 469], ["M9", 78.68, 473], ["M9", 78.68, 477], ["M9", 78.68, 481],
    ["M9", 121.88, 469], ["M9", 121.88, 473], ["M9", 121.88, 477], ["M9", 121.88, 481],
    ["M9", 175.88, 469], ["M9", 175.88, 473], ["M9", 175.88, 477], ["M9", 175.88, 481],
    ["M9", 46.28, 519], ["M9", 46.28, 523], ["M9", 46.28, 527], ["M9", 46.28, 531],
    ["M9", 100.28, 519], ["M9", 100.28, 523], ["M9", 100.28, 527], ["M9", 100.28, 531],
    ["M9", 143.48, 519], ["M9", 143.48, 523], ["M9", 143.48, 527], ["M9", 143.48, 531], ["M9", 154.28, 519], ["M9", 154.28, 523], ["M9", 154.28, 527], ["M9", 154.28, 531],
    ["M9", 24.68, 569], ["M9", 24.68, 573], ["M9", 24.68, 577], ["M9", 24.68, 581],
    ["M9", 67.88, 569], ["M9", 67.88, 573], ["M9", 67.88, 577], ["M9", 67.88, 581], ["M9", 78.68, 569], ["M9", 78.68, 573], ["M9", 78.68, 577], ["M9", 78.68, 581],
    ["M9", 121.88, 569], ["M9", 121.88, 573], ["M9", 121.88, 577], ["M9", 121.88, 581],
    ["M9", 175.88, 569], ["M9", 175.88, 573], ["M9", 175.88, 577], ["M9", 175.88, 581],
    ["M9", 46.28, 619], ["M9", 46.28, 623], ["M9", 46.28, 627], ["M9", 46.28, 631],
    ["M9", 100.28, 619], ["M9", 100.28, 623], ["M9", 100.28, 627], ["M9", 100.28, 631],
    ["M9", 143.48, 619], ["M9", 143.48, 623], ["M9", 143.48, 627], ["M9", 143.48, 631], ["M9", 154.28, 619], ["M9", 154.28, 623], ["M9", 154.28, 627], ["M9", 154.28, 631],
    ["M9", 24.68, 669], ["M9", 24.68, 673], ["M9", 24.68, 677], ["M9", 24.68, 681],
    ["M9", 67.88, 669], ["M9", 67.88, 673], ["M9", 67.88, 677], ["M9", 67.88, 681], ["M9", 78.68, 669], ["M9", 78.68, 673], ["M9", 78.68, 677], ["M9", 78.68, 681],
    ["M9", 121.88, 669], ["M9", 121.88, 673], ["M9", 121.88, 677], ["M9", 121.88, 681],
    ["M9", 175.88, 669], ["M9", 175.88, 673], ["M9", 175.88, 677], ["M9", 175.88, 681],
    ["M9", 46.28, 719], ["M9", 46.28, 723], ["M9", 46.28, 727], ["M9", 46.28, 731],
    ["M9", 100.28, 719], ["M9", 100.28, 723], ["M9", 100.28, 727], ["M9", 100.28, 731],
    ["M9", 143.48, 719], ["M9", 143.48, 723], ["M9", 143.48, 727], ["M9", 143.48, 731], ["M9", 154.28, 719], ["M9", 154.28, 723], ["M9", 154.28, 727], ["M9", 154.28, 731],
]

# ------------------------------------------------------------------
# Frozen against release 1.1
# ------------------------------------------------------------------

# Nothing of the top changes: its cells, tree, pins and own wiring on M1
# to M7 are those of release 1.1. The start is the release's DEF, which
# the finish step wrote from the same database, because the sign-off
# takes no start that is the final layout itself.
[frozen]
start  = "build/fafnir_cpr/final.def"
keep   = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline", "base_layers"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "ECO 1 changes only the tile, whose views and GDS the top takes"

# ------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
