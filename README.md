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
| Tile placed WNS at SS | -0.045 ns or better | -0.185 ns (-0.166 ns at a density of 0.62) | run smx_tile-da630a42-2c61 (smx_tile-da630a42-966d) |
| Top placed WNS at SS | -0.045 ns or better | -0.606 ns (own part -0.428 ns, without threshold-voltage swaps) | run smx_top-0f0f28c9-fed4 |
| WNS at SS after the tree | -0.045 ns or better | tile -0.171 ns, top -0.968 ns | third pass |
| Hold at FF after the tree | 0 ns or better | tile padded (10,447 buffers, 385 hold buffers); top 84 inputs short of the pad budget | third pass, placement parasitics |
| Global route, tile | no overflow | 85 overflows, WNS -0.337 ns, hold -0.139 ns | third pass |
| Global route, top | no overflow | no overflow, WNS -0.786 ns, hold -0.224 ns | third pass |
| Tile detailed route | no violation | 908 violations after four router passes (41,879 after the first) | third pass |
| Tile WNS at SS, routed | -0.045 ns or better | -0.437 ns inside, -0.359 ns at the output-chain crossing | sign-off run of the third pass (`runs/signoff_tile_pass3.txt`) |
| Tile hold at FF, routed | 0 ns or better | -0.127 ns, 2,592 endpoints (-0.131 ns at SS) | sign-off run of the third pass |
| Tile clock, routed | port-register skew within 5% of the period, clock slew 60 ps | skew 156.5 ps at SS (limit 44.4), slew 147.8 ps at TT on 80 pins | sign-off run of the third pass |
| Tile DRC, LVS | clean | 40 DRC markers on 58 of 286 windows, 101 shorts | sign-off run of the third pass |
| Flat WNS at SS, func | -0.045 ns or better | -1.746 ns (input bus into u_tile3); tiles -0.371 to -0.395 ns | `make flat-final` of the second pass, tile sign-off SPEF, top clock-tree estimate |
| Tile utilization | 48% on M1 to M5 | 45.6% placed | third pass |
| SLVT share | 35% at most | tile 0.8%, top 0.0% placed | third pass placement reports |
| Top channels | 12 um at most | 8 um drawn | floorplan |
| Strip aspect | about 6:1 | 11.6:1 (1,355.2 x 116.4 um) | floorplan of the third pass |

Figures name the run records in `runs/`. Placement and global-route timing
use estimated parasitics, so they are estimates.

## What is open

Everything that is not met stands in `signoff/pending` with its figure:

- Routed timing of the tile: setup -0.437 ns at SS and hold -0.131 ns on the
  sign-off's extraction, with 867 pins over the slew limit. Undersized gates
  drive long nets, and the flow repairs nothing after global routing; the
  hold ECO stage (`make smx_tile-eco`) has not run yet. The flow's own final
  report had read -38.7 ps, because it timed before reading the extraction
  back; the final stage, the views and the ECO stage now read it as SPEF.
- Routing: the tile's router leaves 908 violations after four passes, which
  the sign-off sees as 101 shorts and 40 DRC markers. The tile's horizontal
  layers carry the bus band and the cells' pins; a taller tile is the next
  step if more passes do not clear them. The top's global routing now
  converges without overflow, but its detailed routing has not run to its
  end, so the top has no routed layout, no GDS and no full sign-off run.
- The tile's sign-off rtl check fails on two synthesis renamings that are
  not functional differences (a two-value register recoded one-hot under the
  same bit names, and a pipeline of indices merged into memory words). The
  RTL fix waits on branch `next-pass-register-names` for the next synthesis.
- The top's clock trunk and balanced branches are built to the plan, but
  they are balanced to the tile's clock-tree view, whose insertion delay is
  higher than the routed tile's; the top's setup repair at placement runs
  without threshold-voltage swaps, which stopped it on an OpenROAD assertion.
- Timing misses at both levels; the input bus through the four tiles and the
  output chain miss their budgets.
- Cell counts are about 2.7 times the plan at the tile and 4.4 times at the
  top, and the top is over the sign-off size limit.
- Windows of more than 31 short segments fall below 16 values a cycle, and
  windows of very short segments can miss the 20-cycle latency.

## Test command

```
make ci
```

This runs, for both levels, `signoff run --only lock,design,bench,mutants`
and `--only coverage`, the tile's flow through global placement with its
checks, `signoff run --early` on both levels, and the four-state check in
Icarus. `make place` builds both levels through placement, `make signoff`
builds both levels to GDS and runs the sign-off on each (the tile gets there
with routing violations; the top's detailed routing has not been run to its
end),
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
