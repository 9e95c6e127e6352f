# Corer-SMX top level
include = "signoff/smx_top.limits.toml"
design = "designs/smx_top.json"
patience = 4

[files]
synth = "build/smx_top/1_synth.v"
odb = "build/smx_top/final.odb"
gds = "build/smx_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smx_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smx_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/smx_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "smx_tile"
lef = "build/smx_tile/views/smx_tile.lef"
gds = "build/smx_tile/final.gds"
lib = { slow = "build/smx_tile/views/smx_tile_slow.lib", typical = "build/smx_tile/views/smx_tile_typical.lib", fast = "build/smx_tile/views/smx_tile_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously at the pins and release through two-flop synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and the chains are stitched after global placement"
