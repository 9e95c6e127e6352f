# Corer-SMX

Corer-SMX is a jagged-segment softmax and log-sum-exp engine for ASAP7 at
1.125 GHz (0.888 ns). It takes one 288-bit beat of BF16 values (or
value-gradient pairs) per cycle from the gather engine on its west side, runs
the statistics, normalize, backward and gradient passes of a window of up to
1,024 segments, and sends 272-bit result beats east, each exactly 20 cycles
after its input beat. It is built as one top level, `smx_top`, and four
copies of one hardened tile, `smx_tile`, in a strip.

![Routed tile](runs/smx_tile_final.png)

![Routed top level, third pass](runs/smx_top_final.png)

The design is **not signed off**. The RTL is frozen at commit 9da3149
(specification, section RTL freeze), with one later change that keeps two
registers' names through synthesis: the tile's die is 258.336 x 107.730 um
(core 256.176 x 105.570 um). The top's outline was set again in the third
pass to 1,355.184 x 116.370 um (core 1,353.024 x 114.210 um), because its
global routing had overflowed over the offset decoder. Both levels have a
GDS and a full sign-off run: the tile of the fourth pass, routed to 1,658
router violations in the fifth (record `runs/backend_pass5.rst`, excerpt
`runs/signoff_tile_pass4.txt`), and the top of the third pass, routed to
1,897 in the fourth (record `runs/backend_pass4.rst`, excerpt
`runs/signoff_top_pass3.txt`), whose final stage was written again in the
fifth pass with its clock trunk's nets named apart and whose netlist and
timing checks then ran again. Both sign-off runs fail. The top is built on
the third pass's tile; its next run takes the fourth pass's routed tile.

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
| Tile cells | about 26,000 (limit 78,000 synthesized) | 69,640 (69,983 before the register-name change) | synthesis of the fourth pass |
| Top cells | about 18,000 (limit 54,000 synthesized) | 79,959 | synthesis of the frozen RTL |
| Tile placed WNS at SS | -0.045 ns or better | -0.176 ns (best -0.166 ns, second pass); missed after nine placements, limited by the bus crossings | run smx_tile-28f91758-c759 (smx_tile-da630a42-966d) |
| Top placed WNS at SS | -0.045 ns or better | -0.606 ns (own part -0.428 ns, without threshold-voltage swaps); missed after five placements, limited by the input bus across four tiles | run smx_top-0f0f28c9-fed4 |
| WNS at SS after the tree | -0.045 ns or better | tile -0.171 ns, top -0.968 ns | third pass |
| Hold at FF after the tree | 0 ns or better | tile padded (10,447 buffers, 385 hold buffers); top 84 inputs short of the pad budget | third pass, placement parasitics |
| Global route, tile | no overflow | 133 overflows, WNS -0.321 ns, hold -0.139 ns, 37 pins over the slew limit after repair and the clock balance (third pass: 85 overflows, -0.337 ns, 447 pins over before repair) | fourth pass |
| Tile port-register skew, estimated | within 44.4 ps of the mean | after the tree 43.6 ps at SS, 27.5 ps at FF; on the global routes 56.5 ps at SS (171 of 3,437 over), 43.9 ps at FF | fourth pass |
| Global route, top | no overflow | no overflow, WNS -0.786 ns, hold -0.224 ns | third pass |
| Tile detailed route | no violation | 1,658 violations after four router passes (46,307 after the first; third pass 908) | fourth-pass tile, routed in the fifth pass |
| Top detailed route | no violation | 1,897 violations after four router passes (48,698 after the first), about 1,800 of them just west of u_tile0 | third-pass top, routed in the fourth pass |
| Tile WNS at SS, routed | -0.045 ns or better | -0.444 ns inside (input bus into the block buffer), -0.354 ns at the input-bus crossing; -0.217 ns at TT, -0.090 ns at FF | sign-off run of the fourth-pass tile (`runs/signoff_tile_pass4.txt`) |
| Tile hold at FF, routed | 0 ns or better | -0.121 ns, 2,888 endpoints (-0.151 ns at SS); the hold ECO did not end on this layout | sign-off run of the fourth-pass tile |
| Tile clock, routed | port-register skew within 5% of the period, clock slew 60 ps | skew 134.5 ps at SS (limit 44.4; third pass 156.5), slew 113.1 ps at TT on 712 pins | sign-off run of the fourth-pass tile |
| Tile DRC, LVS | clean | 55 DRC markers on 58 of 286 windows, 167 shorts | sign-off run of the fourth-pass tile |
| Top WNS at SS, routed | -0.045 ns or better | -1.094 ns (input bus into u_tile3, 4,070 endpoints); -0.745 ns at TT, -0.525 ns at FF | partial sign-off run of the routed third-pass top with its trunk annotated (`runs/backend_pass5.rst`; full run `runs/signoff_top_pass3.txt`: -1.035 ns) |
| Top hold, routed | 0 ns or better | -0.193 ns at SS, -0.136 ns at FF (input port registers); shift mode -0.567 ns at SS | partial sign-off run of the fifth pass |
| Top clock, routed | port-register skew within 5% of the period, clock slew 60 ps | skew 84.7 ps at SS (278 of 571 port registers), slew 82.0 ps at TT on 35 pins | partial sign-off run of the fifth pass |
| Top DRC, LVS | clean | 220 DRC markers on 8 rules, all just west of u_tile0; 134 shorts | sign-off run of the routed third-pass top |
| Flat WNS at SS, func | -0.045 ns or better | -1.570 ns (input bus into u_tile3), output chain from u_tile0 -1.027 ns, tiles -0.546 to -0.559 ns, top -0.595 ns; hold at FF -0.191 ns (func), -0.354 ns (shift) | `make flat-final` on the third pass's sign-off netlists and extractions of both levels, fifth pass |
| Tile utilization | 48% on M1 to M5 | 51.1% routed (45.6% placed) | `make targets` on the fourth-pass tile, fifth pass |
| SLVT share | 35% at most | tile 1.5%, top 0.3% routed | `make targets`, fifth pass |
| Top channels | 12 um at most | 8.05 um at most | `make targets` on the routed third-pass top, fifth pass |
| Clock skew, each level and flat | 10% of the period (88.8 ps); port offset 44.4 ps | tile 200 ps at SS, top 251 ps, flat 346 ps; port offset top 247 ps, flat 205 ps | `make targets`, fourth-pass tile and third-pass top, fifth pass |
| IR drop split | tile 1%, top 2% | tile 0.83% (VDD) and 0.93% (VSS), top 1.06% and 0.92% | `make targets` on the sign-off runs of the fifth pass |
| Strip aspect | about 6:1 | 11.6:1 (1,355.2 x 116.4 um) | floorplan of the third pass |

Figures name the run records in `runs/`. Placement and global-route timing
use estimated parasitics, so they are estimates.

## What is open

Everything that is not met stands in `signoff/pending` with its figure:

- Placed timing misses -0.045 ns at both levels after nine tile and five top
  placements (best -0.166 ns and -0.606 ns). The tile is limited by the
  input-bus and output-chain crossings, whose budgets from the strip
  floorplan are shorter than a 258 um tile's repeated wire; the top by the
  input bus across the four tiles, about 1,040 um of tile width in one
  cycle. Both come from the levels being larger than planned (2.7 times the
  tile's cells, 4.4 times the top's), which made the strip 11.6:1.
- Routed timing of the tile (fourth pass): setup -0.444 ns at SS and hold
  -0.151 ns, 386 pins over the slew limit. The hold ECO (`make
  smx_tile-eco`) did not end on this layout: BUFx2 chains (16,893 cells for
  3,336 inputs) found no place in the block buffer, and delay cells (7,436)
  moved 17,095 cells in legalization and left the router's incremental
  global route without an end after 24 minutes. The final stage therefore
  takes the detailed route.
- The tile's clock: the port registers are within the limit on placement
  estimates after the balance (43.6 ps at SS), but the routed clock reaches
  the registers behind the block buffer's clock gates up to 150 ps later
  than estimated: 134.5 ps of port-register skew at SS on the routed tile,
  and 200 ps of skew over all its flops. 82% of the routed leaf wire lies on
  M2 and M3, whose resistance is about twice M5's, and leaves behind the
  block buffer's gates spanned up to 107 um. The
  tree is now estimated on M3 and clusters leaves of 10 sinks within 20 um,
  which at global routing brought the port registers to 44.9 ps at SS (56.5
  before) with fewer overflows; it has not been routed in detail yet.
- Routing: the tile's router leaves 1,658 violations after four passes (167
  shorts and 55 DRC markers at sign-off); the top's leaves 1,897, about
  1,800 of them in a 12 um strip just west of the first tile, where the west
  region's nets reach its bus pins.
- The top's clock trunk is balanced to the tile's clock-tree view, while
  the routed tile's insertion is later: on the fourth-pass tile the tiles'
  registers sit 0.25 ns after the top's port registers at SS. The top's
  setup repair at placement runs without threshold-voltage swaps, which
  stopped it on an OpenROAD assertion.
- The top's rtl check fails on synthesis's register names (unpacked arrays,
  a state machine recoded one-hot, the merge FIFOs' words), while equiv
  passes every register; keeping the names needs a new synthesis and
  layout of the top. The macros check finds the top built on the tile's
  clock-tree abstract; 329 ports meet logic without a buffer.
- Timing misses at both levels; the input bus through the four tiles and the
  output chain miss their budgets, in flat timing by up to 1.57 ns.
- Cell counts are about 2.7 times the plan at the tile and 4.4 times at the
  top, and the top is over the sign-off size limit. The routed tile's
  utilization is 51.1% against 48%.
- Windows of more than 31 short segments fall below 16 values a cycle, and
  windows of very short segments can miss the 20-cycle latency.

## Test command

```
make ci
```

This runs, for both levels, `signoff run --only lock,design,bench,mutants`
and `--only coverage`, the tile's flow through global placement with its
checks, `signoff run --early` on both levels, and the four-state check in
Icarus. `make place` builds both levels through placement. `make signoff`
builds both levels to GDS, runs the sign-off on each, then `make targets`
and `make flat-final`, and fails at the end if any of them failed. Both
levels get there with routing violations, and the top's detailed routing
needs about 35 GB and should run alone on a 47 GB machine. `make signoff`
has not been run end to end: its steps have run one by one, on the runs
named above. `make smx_tile-eco` runs the hold ECO on the routed tile, which
is not part of the chain because it did not end on the fourth pass's tile.
`make targets` runs the checks of the targets that the sign-off command does
not measure, `make flat-final` times both levels flat on the sign-off's
netlists and parasitics (`make flat-export` stands in for a level without
them), and `bash tb/scan/run.sh` shifts a pattern through every scan chain
of both levels. The scan bench passed all 8 chains of both levels in the
second pass.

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
