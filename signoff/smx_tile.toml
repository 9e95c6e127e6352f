# Corer-SMX tile partition
include = "signoff/smx_tile.limits.toml"
design = "designs/smx_tile.json"
patience = 3

[files]
synth = "build/smx_tile/1_synth.v"
odb = "build/smx_tile/final.odb"
gds = "build/smx_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smx_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smx_tile.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Bus bits that the stations' tag shift leaves constant or unread: the input
# bus and the statistics bus shift their slot tags down by one bit at each
# tile, so the top tag bit leaves each tile as 0, and the fragment bus, which
# runs west, drops the top bit of its shared slot's tag on the way in.
[[allow]]
what = "constant_output"
names = ["ibus_e[284]", "sbus_e[143]"]
reason = "the top bit of the input bus's tag and of the statistics bus's shared-slot tag is 0 after each station, which shifts the tag down by one bit"

[[allow]]
what = "unread_input"
names = ["fbus_e[167]"]
reason = "the top bit of the fragment bus's shared-slot tag shifts out at each station, which passes the tag on down by one bit"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and the chains are stitched after global placement"

# Port budgets of the tile, derived from the revision 2 floorplan in the
# Integration document under Tile port budgets; one set holds in all four
# places. They repeat the delays of constraints/smx_tile.sdc.
[[timing.port]]
name = "ibus_w*"
input_ns = [0.04, 0.60]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "sbus_w*"
input_ns = [0.04, 0.60]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "fbus_e*"
input_ns = [0.04, 0.60]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ibus_e*"
output_ns = [-0.08, 0.32]
load_ff = 10

[[timing.port]]
name = "sbus_e*"
output_ns = [-0.08, 0.32]
load_ff = 10

[[timing.port]]
name = "fbus_w*"
output_ns = [-0.08, 0.32]
load_ff = 10

[[timing.port]]
name = "obus_w*"
input_ns = [-0.04, 0.32]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "obus_e*"
output_ns = [0.0, 0.60]
load_ff = 10

[[timing.port]]
name = "rst"
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.02, 0.60]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.02, 0.32]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.02, 5.02]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.02, 5.02]
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

# Coverage exclusions, for code that no input of the tile reaches
[[coverage.exclude]]
module = "smx_clock_mux"
text = ["select_test ? clk_test"]
reason = "the tile does not instantiate the test clock mux, which comes with the shared files for the top's reset and clock unit"
