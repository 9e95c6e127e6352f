# Corer-SMX top level
include = ["signoff/smx_top.limits.toml", "signoff/smx_top_$tile.toml"]
design = "designs/smx_top.json"
patience = 4

# The tile as built views (placed) or as its RTL ports alone (rtl, for early runs)
[vars]
tile = "placed"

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

# Port budgets in the test modes and of the ports that the specification's
# limits leave out; the test-mode budgets are a fifth of the 10 ns test clock
# for the scan ends and the functional ones elsewhere.
[[timing.port]]
name = "in_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift", "capture"]
output_ns = [0.0, 0.40]
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.35]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 2.0]
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

# Coverage exclusions, for code that no input of the top reaches
[[coverage.exclude]]
module = "smx_clock_mux"
text = ["select_test ? clk_test"]
reason = "test_mode selects the test clock only in the scan modes, and [[inserted]] holds test_mode at 0"

[[coverage.exclude]]
module = "smx_cfg_bridge"
text = ["default: begin"]
reason = "the handshake state uses three of its four codes, and no input leads to the fourth"

[[coverage.exclude]]
module = "smx_stat_convert"
text = ["lse_field > 8'd135"]
reason = "a log-sum-exp of the merge stays below 374 in magnitude (field 135 at most), because scaled inputs saturate at 2^25 - 1 and a segment holds at most 2^27 rows"

[[coverage.exclude]]
module = "smx_stat_convert"
text = ["dot_field == 8'd255"]
reason = "a dot of the merge weights BF16 gradients with probabilities that add up to 1 within about 2^-13, so it stays below 3.40e38 and never rounds to FP32 infinity"
