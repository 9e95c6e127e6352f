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
global routing had overflowed over the offset decoder. Both levels of the
third pass now have a GDS and a full sign-off run: the tile routed to 908
router violations (record `runs/backend_pass3.rst`, excerpt
`runs/signoff_tile_pass3.txt`), and the top, routed in the fourth pass, to
1,897 (record `runs/backend_pass4.rst`, excerpt
`runs/signoff_top_pass3.txt`). Both sign-off runs fail. The fourth pass
started the tile again with the register-name change, a balance of the
port registers' clock and repair after global routing; it reached global
routing, and its detailed routing was stopped for memory in its first pass.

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
| Tile placed WNS at SS | -0.045 ns or better | -0.176 ns (third pass -0.185 ns) | run smx_tile-28f91758-c759 (smx_tile-da630a42-2c61) |
| Top placed WNS at SS | -0.045 ns or better | -0.606 ns (own part -0.428 ns, without threshold-voltage swaps) | run smx_top-0f0f28c9-fed4 |
| WNS at SS after the tree | -0.045 ns or better | tile -0.171 ns, top -0.968 ns | third pass |
| Hold at FF after the tree | 0 ns or better | tile padded (10,447 buffers, 385 hold buffers); top 84 inputs short of the pad budget | third pass, placement parasitics |
| Global route, tile | no overflow | 133 overflows, WNS -0.321 ns, hold -0.139 ns, 37 pins over the slew limit after repair and the clock balance (third pass: 85 overflows, -0.337 ns, 447 pins over before repair) | fourth pass |
| Tile port-register skew, estimated | within 44.4 ps of the mean | after the tree 43.6 ps at SS, 27.5 ps at FF; on the global routes 56.5 ps at SS (171 of 3,437 over), 43.9 ps at FF | fourth pass |
| Global route, top | no overflow | no overflow, WNS -0.786 ns, hold -0.224 ns | third pass |
| Tile detailed route | no violation | 908 violations after four router passes (41,879 after the first) | third pass |
| Top detailed route | no violation | 1,897 violations after four router passes (48,698 after the first), about 1,800 of them just west of u_tile0 | third-pass top, routed in the fourth pass |
| Tile WNS at SS, routed | -0.045 ns or better | -0.437 ns inside, -0.359 ns at the output-chain crossing | sign-off run of the third pass (`runs/signoff_tile_pass3.txt`) |
| Tile hold at FF, routed | 0 ns or better | -0.127 ns, 2,592 endpoints (-0.131 ns at SS) | sign-off run of the third pass |
| Tile clock, routed | port-register skew within 5% of the period, clock slew 60 ps | skew 156.5 ps at SS (limit 44.4), slew 147.8 ps at TT on 80 pins | sign-off run of the third pass |
| Tile DRC, LVS | clean | 40 DRC markers on 58 of 286 windows, 101 shorts | sign-off run of the third pass |
| Top WNS at SS, routed | -0.045 ns or better | -1.035 ns (input bus into u_tile3, 4,088 endpoints); -0.688 ns at TT, -0.470 ns at FF | sign-off run of the routed third-pass top (`runs/signoff_top_pass3.txt`) |
| Top hold, routed | 0 ns or better | -0.145 ns at SS, -0.095 ns at FF (input port registers); shift mode -0.516 ns at SS | sign-off run of the routed third-pass top |
| Top clock, routed | port-register skew within 5% of the period, clock slew 60 ps | skew 105.1 ps at SS (278 of 571 port registers), slew 82.0 ps at TT on 35 pins | sign-off run of the routed third-pass top |
| Top DRC, LVS | clean | 220 DRC markers on 8 rules, all just west of u_tile0; 134 shorts | sign-off run of the routed third-pass top |
| Flat WNS at SS, func | -0.045 ns or better | -1.746 ns (input bus into u_tile3); tiles -0.371 to -0.395 ns | `make flat-final` of the second pass, tile sign-off SPEF, top clock-tree estimate; on the third pass's final levels it stopped on 66 trunk drivers without parasitics (`runs/backend_pass4.rst`) |
| Tile utilization | 48% on M1 to M5 | 45.6% placed | third pass |
| SLVT share | 35% at most | tile 0.8%, top 0.0% placed | third pass placement reports |
| Top channels | 12 um at most | 8 um drawn | floorplan |
| Strip aspect | about 6:1 | 11.6:1 (1,355.2 x 116.4 um) | floorplan of the third pass |

Figures name the run records in `runs/`. Placement and global-route timing
use estimated parasitics, so they are estimates.

## What is open

Everything that is not met stands in `signoff/pending` with its figure:

- Routed timing of the tile (third pass): setup -0.437 ns at SS and hold
  -0.131 ns on the sign-off's extraction, with 867 pins over the slew limit.
  The fourth pass repairs slew and load after global routing (447 pins over
  down to 37 on the global routes); setup repair on global-route parasitics
  made no progress in 25 minutes and is left out, and hold padding there
  overflowed the router (50,835 overflows), so hold goes to the routed ECO
  stage (`make smx_tile-eco`), which has not run yet.
- The tile's clock: the port registers are within the limit on placement
  estimates after the balance (43.6 ps at SS), but the routed clock reaches
  the registers behind the block buffer's clock gates up to 150 ps later
  than estimated, because the clock's horizontal wires share M4 with the bus
  band and detour. The balance on the global routes brings the spread to
  56.5 ps at SS and costs hold. Shorter clock routes are the next step.
- Routing: the tile's router leaves 908 violations after four passes (101
  shorts and 40 DRC markers at sign-off); the top's leaves 1,897, about
  1,800 of them in a 12 um strip just west of the first tile, where the west
  region's nets reach its bus pins.
- The top's clock trunk is balanced to the tile's clock-tree view (412 ps
  of insertion at SS), while the routed tile's view gives up to 591 ps. Its
  nets share their drivers' names, and the timer then reads the
  extraction's internal nodes of those nets as instance pins (STA-1652 in
  the sign-off's timing); flat timing on the final levels stops on 66 such
  drivers without parasitics. The next top run names them apart
  (`flow/clock_top.tcl`). The top's setup repair at placement runs without
  threshold-voltage swaps, which stopped it on an OpenROAD assertion.
- The top's sign-off run on the routed third-pass layout: the checks of the
  final netlist (rtl, structure, crossings, equiv, the gate-level runs of
  the final netlist, power, IR) stop, because Yosys cannot read a netlist
  in which a trunk net and its buffer share a name; the fix is in for the
  next top run. The macros check finds the top built on the tile's
  clock-tree abstract, whose implant obstructions differ slightly from the
  routed tile's; 329 ports meet logic without a buffer; setup misses by
  1.035 ns at SS on the input bus into the last tile.
- The tile's rtl check of the third pass fails on two synthesis renamings
  that are not functional differences; the RTL change that keeps the names
  is in, and the fourth pass's synthesis carries it.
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
builds both levels to GDS and runs the sign-off on each (both get there
with routing violations; the top's detailed routing needs about 35 GB and
should run alone on a 47 GB machine; `make signoff` end to end has not been
run), `make smx_tile-eco` runs the hold ECO on the routed tile (not yet part of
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
