# Corer-SMX

Corer-SMX is a jagged-segment softmax and log-sum-exp engine for ASAP7 at
1.125 GHz (0.888 ns). It takes one 288-bit beat of BF16 values (or
value-gradient pairs) per cycle from the gather engine on its west side, runs
the statistics, normalize, backward and gradient passes of a window of up to
1,024 segments, and sends 272-bit result beats east, each exactly 20 cycles
after its input beat. It is built as one top level, `smx_top`, and four
copies of one hardened tile, `smx_tile`, in a strip.

![Placed top level](runs/smx_top_place.png)

The design is **not signed off**. This checkout holds the full-size RTL, its
reference model and testbench, constraints by level and mode, and a flow that
takes both levels through placement, clock trees and global routing. Detailed
routing stopped at both levels on the memories' pins, because the floorplans
turned the macros so that their M4 pins faced north, where no wire can reach
them (run record `runs/backend_pass1.rst`). The floorplans now stand the
macros upright, and the router's pin access reaches every memory pin of the
tile, but that floorplan has not been routed yet. No GDS and no full sign-off
run exist yet.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Statistics and normalize rate | 16 values a cycle | 16.000, 16.000 | bench `+test=workload`, commit bec6478 |
| Backward and gradient rate | 8 pairs a cycle | 8.000, 8.000 | bench `+test=workload`, commit bec6478 |
| Element latency, every lane | 20 cycles, equal | 20 to 20 | every bench run, commit bec6478 |
| Bench runs | all pass | 12 of 12 | `signoff run --only bench`, commit bdc3cb8 |
| Mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | `signoff run --only mutants`, commit bdc3cb8 |
| Mutants caught, tile | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `signoff run --only mutants`, commit bdc3cb8 |
| Line and branch coverage | 90% | tile 99.6% and 99.1%, top 99.7% and 99.1% | `signoff run --only coverage`, commit bdc3cb8 |
| Tile cells | about 26,000 (limit 78,000 synthesized) | 65,956 | synthesis at commit 0f53e84 |
| Top cells | about 18,000 (limit 54,000 synthesized) | 79,959 | synthesis at commit 3be65d0 |
| Tile placed WNS at SS | -0.045 ns or better | -0.244 ns (RTL of commit bdc3cb8) | run smx_tile-da630a42 |
| Top placed WNS at SS | -0.045 ns or better | -0.965 ns (own part -0.329 ns) | run smx_top-b61ea48a |
| WNS at SS on global-route parasitics | -0.045 ns or better | tile -0.691 ns, top -1.047 ns | first pass after placement |
| Hold at FF on global-route parasitics | 0 ns or better | tile -0.066 ns, top -0.547 ns (unrepaired) | first pass after placement |
| Global-route overflow | none | tile 244, top 0 | first pass after placement |
| Flat WNS at SS, placed levels | -0.045 ns or better | -8.618 ns (top then placed without repair) | flat timing of the placed levels |
| Tile utilization | 48% on M1 to M5 | 45.4% placed, 49.4% after the clock tree | first pass after placement |
| SLVT share | 35% at most | tile 4.2%, top 2.0% | `flow/targets/slvt_share.py` on the placed and clock-tree databases |
| Top channels | 12 um at most | 2.2 to 8.0 um | `flow/targets/channels.py` on the placed top |
| Strip aspect | about 6:1 | 10.8:1 (1,253.6 x 116.4 um, tile 246.02 x 107.73 um) | upright floorplan, commit f02f95b |

Figures name the run records in `runs/`. Placement and global-route timing
use estimated parasitics, so they are estimates.

## What is open

Everything that is not met stands in `signoff/pending` with its figure:

- The upright floorplans (tile 246.02 x 107.73 um) have not been taken past
  placement. The tile placed there at -0.329 ns on the RTL of the first pass.
- Cell counts are about 2.5 times the plan at the tile and 4 times at the top,
  and the top is over the sign-off size limit.
- Timing misses at both levels. The tile's worst paths are the input-bus and
  output-chain crossings of the 289 um wide tile. The top's tree reaches its flops
  after 1.28 ns, and its hold is unrepaired.
- Windows of more than 31 short segments fall below 16 values a cycle, and
  windows of very short segments can miss the 20-cycle latency.
- GDS, the full sign-off runs, flat timing on extracted parasitics and RTL
  freeze have not been done.

## Test command

```
make ci
```

This runs, for both levels, `signoff run --only lock,design,bench,mutants`
and `--only coverage`, the tile's flow through global placement with its
checks, `signoff run --early` on both levels, and the four-state check in
Icarus. `make place` builds both levels through placement, `make signoff`
builds both levels to GDS and runs the sign-off on each (it stops at
detailed routing today), `make targets` runs the checks of the targets that
the sign-off command does not measure, `make flat-timing` times the placed
levels flat, and `bash tb/scan/run.sh` shifts a pattern through every scan
chain of both levels.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3, GNU make, and OpenROAD-flow-scripts' asap7 platform files in
`$FLOW_HOME`. Nothing is fetched from a package registry.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, verification |
| `rtl/` | SystemVerilog RTL: `common/`, `tile/`, `top/`, and `models/` for the macros |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases |
| `tb/` | top-level testbench, unit benches, four-state check, scan shift bench |
| `constraints/` | SDC by level, with the modes inside |
| `flow/` | OpenROAD and Yosys stages, floorplan, pin and scan scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `runs/` | run table, run records, layout pictures |
