# Corer-SMX

Corer-SMX is a jagged-segment softmax and log-sum-exp engine for ASAP7 at
1.125 GHz (0.888 ns). It takes one 288-bit beat of BF16 values (or
value-gradient pairs) per cycle from the gather engine on its west side, runs
the statistics, normalize, backward and gradient passes of a window of up to
1,024 segments, and sends 272-bit result beats east, each exactly 20 cycles
after its input beat. It is built as one top level, `smx_top`, and four
copies of one hardened tile, `smx_tile`, in a strip.

![Routed tile](runs/smx_tile_final.png)

![Placed top level](runs/smx_top_place.png)

The design is **not signed off**. The RTL is frozen at commit 9da3149
(specification, section RTL freeze): the tile's die is 258.336 x 107.730 um
(core 256.176 x 105.570 um). The top's outline was set again in the third
pass to 1,355.184 x 116.370 um (core 1,353.024 x 114.210 um), because its
global routing had overflowed over the offset decoder. The third pass (run
record `runs/backend_pass3.rst`) took the tile, placed evenly over its core,
through four passes of the detailed router, which leave 908 violations, to a
GDS and a full sign-off run, and took the top through placement, its own
clock trunk and balanced tree, and global routing without overflow. The
tile's sign-off run fails (excerpt in `runs/signoff_tile_pass3.txt`).

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Statistics and normalize rate | 16 values a cycle | 16.000, 16.000 | bench `+test=workload`, commit bec6478 |
| Backward and gradient rate | 8 pairs a cycle | 8.000, 8.000 | bench `+test=workload`, commit bec6478 |
| Element latency, every lane | 20 cycles, equal | 20 to 20 | every bench run, commit 9da3149 |
| Bench runs | all pass | 12 of 12 | `signoff run --only bench`, commit 9da3149 (top), bdc3cb8 (tile) |
| Mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | `signoff run --only mutants`, commit bdc3cb8 |
| Mutants caught, tile | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `signoff run --only mutants`, commit bdc3cb8 |
| Line and branch coverage | 90% | tile 99.6% and 99.1%, top 99.7% and 99.1% | `signoff run --only coverage`, commit bdc3cb8 |
| Tile cells | about 26,000 (limit 78,000 synthesized) | 69,983 | synthesis of the frozen RTL |
| Top cells | about 18,000 (limit 54,000 synthesized) | 79,959 | synthesis of the frozen RTL |
| Tile placed WNS at SS | -0.045 ns or better | -0.166 ns | run smx_tile-da630a42-966d |
| Top placed WNS at SS | -0.045 ns or better | -0.608 ns (own part -0.201 ns) | run smx_top-0f0f28c9-32c1 |
| WNS at SS after the tree | -0.045 ns or better | tile -0.162 ns, top -0.937 ns | second pass |
| Hold at FF after the tree | 0 ns or better | tile +0.010 ns; top 4,081 inputs short (pad budget) | second pass, placement parasitics |
| Global route, tile | no overflow | 4 overflows, WNS -0.254 ns, hold -0.049 ns | second pass |
| Global route, top | no overflow | not converged after two hours | second pass |
| Tile detailed route | no violation | 23,859 violations after two router passes (57,739 after the first) | second pass |
| Tile WNS at SS, routed | -0.045 ns or better | -0.242 ns inside, -0.305 ns at the input-bus crossing | sign-off run of the second pass (`runs/signoff_tile_pass2.txt`) |
| Tile hold at FF, routed | 0 ns or better | -0.031 ns, 506 endpoints | sign-off run of the second pass |
| Tile clock, routed | port-register skew within 5% of the period, clock slew 60 ps | skew 46.6 ps at SS (limit 44.4), slew 144.5 ps at TT on 124 pins | sign-off run of the second pass |
| Tile DRC, LVS | clean | 991 DRC markers on 58 of 286 windows, 996 shorts | sign-off run of the second pass |
| Flat WNS at SS, func | -0.045 ns or better | -1.746 ns (input bus into u_tile3); tiles -0.371 to -0.395 ns | `make flat-final`, tile sign-off SPEF, top clock-tree estimate |
| Tile utilization | 48% on M1 to M5 | 45.7% placed | second pass |
| SLVT share | 35% at most | tile 1.0%, top 2.3% placed | second pass placement reports |
| Top channels | 12 um at most | 8 um drawn | floorplan |
| Strip aspect | about 6:1 | 11.2:1 (1,302.9 x 116.4 um) | floorplan of the frozen RTL |

Figures name the run records in `runs/`. Placement and global-route timing
use estimated parasitics, so they are estimates.

## What is open

Everything that is not met stands in `signoff/pending` with its figure:

- The tile's synthesized netlist does not match its RTL: the sign-off's rtl
  check finds 312 registers whose next states differ, and every gate-level
  run of the tile in the top's bench stops on the fragment FIFO overflow
  assertion. This is not analysed yet and comes first.
- Routing: the tile's detailed router left 23,859 violations after two
  passes (57,739 after the first, most on M2 next to the cells' M1 pins),
  which the sign-off sees as 996 shorts and 991 DRC markers; the flow stops
  the router there (`ROUTE_PASSES`). The top's global routing did not
  converge. The final picture shows the tile's cells crowded into its
  north-west with the south-east empty: the placement density of 0.62 in a
  45.7% tile, and the clusters of hold pads, are the first things to change.
- Hold at the tile (-0.031 ns on 506 endpoints) waits for the hold ECO
  stage, which needs a converged routing.
- Timing misses at both levels, and the top's clock tree reaches its flops
  after up to 1.41 ns, 0.8 ns after the tiles' clk pins; the planned trunk
  is not built (specification, Clock structure).
- Cell counts are about 2.7 times the plan at the tile and 4.4 times at the
  top, and the top is over the sign-off size limit.
- Windows of more than 31 short segments fall below 16 values a cycle, and
  windows of very short segments can miss the 20-cycle latency.
- The top has no GDS, so its full sign-off run, the flat timing on extracted
  parasitics of both levels and the top's target checks are still to run.

## Test command

```
make ci
```

This runs, for both levels, `signoff run --only lock,design,bench,mutants`
and `--only coverage`, the tile's flow through global placement with its
checks, `signoff run --early` on both levels, and the four-state check in
Icarus. `make place` builds both levels through placement, `make signoff`
builds both levels to GDS and runs the sign-off on each (the tile gets there
with routing violations; the top stops in global routing today),
`make smx_tile-eco` runs the hold ECO on the routed tile (not yet part of
the chain), `make targets` runs the checks of the targets that the sign-off
command does not measure, `make flat-final` times both levels flat on the
sign-off's netlists and parasitics (`make flat-export` stands in for a level
without them), and `bash tb/scan/run.sh` shifts a pattern through every scan
chain of both levels. The scan bench passed all 8 chains of both levels in
the second pass.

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
