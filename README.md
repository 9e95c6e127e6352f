# Corer-SMX

Corer-SMX is a jagged-segment softmax and log-sum-exp engine for ASAP7 at
1.125 GHz (0.888 ns). It takes one 288-bit beat of BF16 values (or
value-gradient pairs) per cycle from the gather engine on its west side, runs
the statistics, normalize, backward and gradient passes of a window of up to
1,024 segments, and sends 272-bit result beats east, each exactly 20 cycles
after its input beat. It is built as one top level, `smx_top`, and four
copies of one hardened tile, `smx_tile`, in a strip. Each tile has five
lanes and a register station on every bus that crosses it.

![Routed top level of revision 1](runs/smx_top_final.png)

The picture is the last routed top, which is still revision 1 (four lanes,
no stations on the input bus and output chain).

The design is **not signed off**, and release 1.0 has not been made. The RTL
is revision 2, frozen at commit ddfba6b with a tile die of 205.794 x 179.280
um and a top die of 1,030.212 x 187.920 um (specification, RTL freeze). The
flow keeps the tile's outline and widens the top's west region by 7.344 um
(die 1,037.556 x 187.920 um, dbf15cf), and the RTL has changed since the freeze for the
reasons listed there: refills that reach the tiles sooner and a store of the
window's last segments in the statistics sender, shorter paths in the tile's
block buffer, lanes, statistics cache and fragment store and in the top's
decoder, beat builder, lane backlog and statistics sender, a fix for windows
that end on a beat boundary before a run of empty segments, a fix for
backward slices whose five terms need 30 bits, two fixes of the lane
backlog for windows that had made a row late, runs of empty segments
kept as one entry of the merge's descriptor FIFO, since long runs had
stopped the input, a view of that FIFO that shows the merge up to four
segments a cycle across entries and runs, since runs after short segments
had overflowed a fragment FIFO, and offsets repaired against the offsets
before them as replaced. Revision 2 passes every run of its testbench at both levels. The
tile (flow netlist of f317c29, whose tile RTL differs from the current one
only in simulation checks) is placed at -0.081 ns, routed globally at -0.080
ns with no overflow and detailed-routed with no violation, and reads -0.117
ns at SS on its extracted routes (run smx_tile-c72b066c-ed3a). Its sign-off
run of the timing, layout, deck and logic groups passes every check but
slack (setup -0.117 ns at SS, hold -0.16 ps at FF at one scan input) and
electrical (three slews, 75 unbuffered ports), and its rtl check passes
against the current RTL (`runs/signoff_tile_rev2.txt`). The tile's gate-level
simulation passes 24 of 24 items (`signoff run --only gatesim` at fd1b584 on
that layout). The top at 1d05516 (run smx_top-ce689c5f-9733, on the routed tile's
views) is placed at -0.244 ns and reads -0.260 ns after its tree, whose stage
now stitches the west region's scan chains along the tree's leaf groups
(3,266 hold pads on 936 inputs; 7,905 on 4,996 with the chains
stitched by location in run smx_top-90bae6b7-e2f7), and -0.264
ns at the end of its global-route stage with 228 overflows. Its detailed
route on those guides held 44.6 GB at 70% of its first pass (137,066
violations) and was stopped by the kernel, so the flow now holds the top's
M2 to M5 back as the tile's: with them the global-route stage of the same
tree ends at -0.256 ns (TNS -114.9 ns) with 73 overflows, 25 of the 28
overflowing grid cells at the output pins in the die's north-east corner.
The top has no detailed routes
and no sign-off run on revision 2, so every top layout figure below that
names the sixth pass or earlier is revision 1's (run records in `runs/`, mainly `runs/revision2.rst`).

## Targets and results

| Target | Required | Measured | Run and commit |
|---|---|---|---|
| Statistics and normalize rate | 16 values a cycle | 16.000, 16.000 | bench `+test=workload` (1,024 segments of 4 to 128 rows), CI rehearsal at ffba5b4 |
| Backward and gradient rate | 8 pairs a cycle | 8.000, 8.000 | bench `+test=workload`, ffba5b4 |
| Element latency, every lane | 20 cycles, equal | 20 to 20 in every run | every bench run, ffba5b4 |
| Bench runs | all pass | 16 of 16 items at the top, 15 of 15 at the tile; review_r3 at 16.000 values and 8.000 pairs a cycle; the twelve runs took 61 s at the top and 59 s at the tile beside the other CI jobs, against an aim of 40 s | `signoff run --only bench` in a CI rehearsal at 1d05516 |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 and 15 of 20; tile 26 of 30 and 14 of 20 | `--only mutants`, CI rehearsal at 1d05516 |
| Line and branch coverage | 90% | top 99.56% and 98.91%, tile 99.26% and 98.86% | `--only coverage`, CI rehearsal at 1d05516 |
| Tile cells | 156,000 at most | 109,150 (109,076 at f317c29, whose layout is current; 103,257 at the freeze) | flow synthesis, 254c28d and f317c29 |
| Top cells | 160,000 at most | 153,084 (120,837 at the freeze) | flow synthesis, 1d05516 (run smx_top-ce689c5f-9733) |
| Tile die area | 37,000 um2 at most | 36,895 um2 (205.794 x 179.280 um) | floorplan of revision 2, ddfba6b |
| Top die area | 195,000 um2 at most | 194,977 um2 (1,037.556 x 187.920 um; 193,597 um2 at the freeze) | floorplan, dbf15cf |
| Strip aspect | about 6:1 | 5.48:1 (revision 1 routed: 11.65:1) | `make targets-aspect` on the revision-2 floorplan |
| Tile placed WNS at SS | -0.045 ns or better | revision 2: -0.081 ns after the place stage (TNS -14.0 ns), -0.080 ns at the end of the global-route stage (TNS -34.4 ns, no overflow); -0.075 ns in run smx_tile-b33abca1-e51e; revision 1: -0.176 ns | run smx_tile-c72b066c-ed3a (f317c29); run smx_tile-b33abca1-e51e; run smx_tile-28f91758-c759 |
| Top placed WNS at SS | -0.045 ns or better | revision 2: -0.244 ns after the place stage (TNS -51.6 ns) on the routed tile's views, worst in the lane backlog; -0.241 ns at 254c28d before the descriptor FIFO's view across runs; -0.198 ns at ef89538 on tile views with clock wires estimated on M5; revision 1: -0.606 ns on clock-tree views | run smx_top-ce689c5f-9733 (1d05516); run smx_top-90bae6b7-e2f7; run smx_top-9ca4e532-02ea; run smx_top-0f0f28c9-fed4 |
| Tile routed setup and hold at SS, TT and FF | 0 ns, 0 ns | revision 2: setup -0.117 ns at SS (1,157 endpoints), met at TT and FF; hold -0.16 ps at FF (one scan input); revision 1: -0.325 ns at SS, -0.075 ns at FF | tile sign-off run on smx_tile-c72b066c-ed3a (`runs/signoff_tile_rev2.txt`); sixth pass |
| Top routed setup and hold at SS, TT and FF | 0 ns, 0 ns | revision 2: not detailed-routed; -0.256 ns and hold -0.053 ns at the end of the global-route stage, with 73 overflows; revision 1: -1.094 ns at SS, -0.193 ns at SS hold, shift hold -0.567 ns | global-route stage of run smx_top-ce689c5f-9733 at e880bd3 (`runs/revision2.rst`); fifth-pass partial sign-off (`runs/backend_pass5.rst`) |
| Flat timing | met | revision 1: -1.377 ns (input bus into u_tile3), output chain -1.045 ns | `make flat-final`, sixth pass |
| Port-register skew | 44.4 ps | revision 2 routed tile: 21.2, 16.2 and 17.1 ps from the mean at SS, TT and FF; revision 1 routed top: 84.7 ps | tile sign-off run on smx_tile-c72b066c-ed3a; sixth-pass sign-off |
| Clock slew at TT | 60 ps | revision 2 routed tile: 39.2 ps; revision 1 routed: 74.5 ps on 20 tile pins | tile sign-off run on smx_tile-c72b066c-ed3a; sixth-pass sign-off |
| Hold pads of the tile's tree | a few hundred | revision 2: 935 pads on 829 inputs (1,159 on 888 in run smx_tile-b33abca1-e51e) | run smx_tile-c72b066c-ed3a; `runs/clock_tile.rst` |
| Detailed route, DRC, LVS | clean | revision 2 tile: 0 router violations, drc and lvs pass (drc on 80 of 399 windows); revision 1 top: 1,897 router leftovers, 220 DRC markers, 134 shorts | tile sign-off run on smx_tile-c72b066c-ed3a; third-pass top sign-off |
| Tile utilization | 48% on M1 to M5 | revision 2: 47.8% after the place stage, 50.3% routed (16,793 um2 of cells); revision 1 routed: 51.9% | run smx_tile-c72b066c-ed3a; `make targets`, sixth pass |
| SLVT share | 35% at most | revision 2: tile 26.0% routed, top 23.7% placed; revision 1: tile 2.4%, top 0.3% | runs smx_tile-c72b066c-ed3a and smx_top-ce689c5f-9733; `make targets`, sixth pass |
| Top channels | 12 um at most | revision 2: 4 um; revision 1 routed: 8.05 um | floorplan; `make targets` |
| Clock skew, port offset | 88.8 ps, 44.4 ps | revision 1: tile 163 ps, top 236 ps, flat 286 ps; port offset flat 194 ps | `make targets`, sixth pass |
| IR drop split | tile 1%, top 2% | revision 2 tile: 0.43% on VDD and 0.73% on VSS; revision 1 top: 1.06% and 0.92% | tile sign-off run on smx_tile-c72b066c-ed3a; fifth pass |

Placement and global-route timing use estimated parasitics, so they are
estimates. The SRAM models are typical-only, so figures that rest on them are
estimates too.

## What is open

Every miss stands in `signoff/pending` with its figure and cause:

- Timing of revision 2. The routed tile reads setup -0.117 ns at SS on
  its extracted routes (1,157 endpoints, met at TT and FF) and hold -0.16
  ps at FF at one scan input (run smx_tile-c72b066c-ed3a, sign-off run in
  `runs/signoff_tile_rev2.txt`). Its worst paths lie in the block buffer,
  the lanes' S1 and the fragment store. The threshold-voltage ECO gains
  nothing there, and the rerouting ECO, which reached -0.101 ns before its
  route, was killed for memory at 44.3 GB: the tile's detailed route needs
  40.9 GB even alone, on a 47 GB machine. The routed tile also has three
  pins over the slew limit and 75 input ports that reach port registers
  with no buffer. The top is placed at -0.244 ns on the routed tile's views
  (run smx_top-ce689c5f-9733, 1d05516), worst at the input stage's ready and
  the lane backlog's chosen and ahead registers; it
  reads -0.260 ns after its tree and -0.264 ns (TNS -164.2 ns, 4,294
  endpoints) at the end of its global-route stage, where its guides
  overflow 228 times, most at the output pins in the die's north-east
  corner. Its detailed route on those guides was stopped by the kernel at
  44.6 GB in its first pass, with 137,066 violations at 70%; the west
  region's cells and hold pads use 78.2% of its area after the tree, against
  47.8% in the tile. The flow now holds the top's M2 to M5 back as the
  tile's: the same tree's global-route stage then ends at -0.256 ns (TNS
  -114.9 ns, hold -0.053 ns) with 73 overflows, nearly all where the
  floorplan stands the 272 output pins on consecutive M4 tracks in a 38 um
  band of the east edge. A detailed route of that database counted 55,095
  violations and held 30.8 GB at 10% of its first pass on 8 threads (48,304
  and 31.2 GB before the change), so the guides did not lower the
  router's first-pass count; the west region's density is the likely cause,
  not yet tested. The top is not routed in detail.
- The tile's cells hold 47.8% of the frozen core after placement and 50.3%
  routed, above the 48% target; the core that the derivation gives for
  them would break the 37,000 um2 die limit. The top's west region is
  179.984 um wide for 153,084 cells (172.64 um at the freeze, where global
  placement stopped at 105% of the region on the current RTL).
- The tile's mutant draw at ffba5b4 catches 26 of 30 faults over all and 14
  of 20 in control logic, exactly at both bars; survivor 21 (a bit of the
  dot refill count) still has no test, and the verification document gives
  the reasons read from the RTL for the others.
- The decoder's lane-backlog model is not proven; the tile's late-row check
  in every bench run is its test. It fired on three one-block windows found
  by random search (ones_then_long, mixed_ones and full_queue, now in the
  bench's runs), and the model was fixed for each; the rule added for
  full_queue covers normalize only, and no gradient window that fills the
  prefetch queue behind a slowly draining slice has been built. Two compares of
  the decoder have corners that no run reaches, and the sender's fast-path
  partial load is not reached (verification, Known misses).
- The tile's tree pads 829 inputs with 935 buffers, nearly all on the
  input stations' and the lanes' bus inputs (run smx_tile-c72b066c-ed3a).
- The top's detailed routes and sign-off, flat timing, the target scripts
  and the hand-off views are still to be run on revision 2. The hand-off flow (`make handoff`) has run only on
  revision 1's databases, where its cross-check failed on the tile's shapes
  outside its outline and on a tile outline that differs between the routed
  top and the routed tile.
- Refills are not written into the statistics cache at all, rather than as
  half pairs as design review T5's fix first put it, because no pass reads a
  refilled index back from the cache (specification, Statistics cache).

## Test command

```
make ci
```

This runs, for both levels, `signoff run --only lock,design,bench,mutants`
and `--only coverage`, the tile's flow through global placement with its
checks, `signoff run --early` on both levels, and the four-state check in
Icarus. `make place` builds both levels through placement, and `make
signoff` builds both levels to GDS, runs the sign-off on each, then `make
targets` and `make flat-final`, and fails at the end if any of them failed;
it has not been run end to end. `make handoff` writes the hand-off views of
the final databases into one folder with a manifest and checks them against
each other, and `make bus-plan` writes the pin tables of the bus plan.
`bash tb/scan/run.sh` shifts a pattern through every scan chain of both
levels.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3, GNU make, and OpenROAD-flow-scripts' asap7 platform files
in `$FLOW_HOME`. Nothing is fetched from a package registry.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, verification, integration notes, bus plan |
| `rtl/` | SystemVerilog RTL: `common/`, `tile/`, `top/`, and `models/` for the macros |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases |
| `tb/` | top-level testbench, unit benches, four-state check, scan shift bench |
| `constraints/` | SDC by level, with the modes inside |
| `flow/` | OpenROAD and Yosys stages, floorplan, pin, scan, clock and hand-off scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `runs/` | run table, run records, sizing tables, layout pictures |
