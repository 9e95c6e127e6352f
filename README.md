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
flow keeps those outlines, and the RTL has changed since the freeze for the
reasons listed there: refills that reach the tiles sooner and a store of the
window's last segments in the statistics sender, shorter paths in the tile's
block buffer, lanes, statistics cache and fragment store and in the top's
decoder, beat builder, lane backlog and statistics sender, a fix for windows
that end on a beat boundary before a run of empty segments, a fix for
backward slices whose five terms need 30 bits, two fixes of the lane
backlog for windows that had made a row late, and runs of empty segments
kept as one entry of the merge's descriptor FIFO, since long runs had
stopped the input. Revision 2 passes every run
of its testbench at both levels. With a wider channel between the fragment
banks, the tile (RTL of 67577d0, unchanged since) is placed at -0.075 ns,
routed globally at -0.109 ns with no overflow, and detailed-routed with no
violation (run smx_tile-b33abca1-e51e). The top at ef89538 is placed at
-0.198 ns on tile views that estimated the tile's clock wires on M5, while
its tree is built on M3 (run record `runs/revision2.rst`), so that figure
is not taken on the tree's own parasitics. No revision-2 layout has a
sign-off run yet, so every layout figure below that names the sixth pass or
earlier is revision 1's (run records in `runs/`).

## Targets and results

| Target | Required | Measured | Run and commit |
|---|---|---|---|
| Statistics and normalize rate | 16 values a cycle | 16.000, 16.000 | bench `+test=workload` (1,024 segments of 4 to 128 rows), f8001fd |
| Backward and gradient rate | 8 pairs a cycle | 8.000, 8.000 | bench `+test=workload`, f8001fd |
| Element latency, every lane | 20 cycles, equal | 20 to 20 in every run | every bench run, f8001fd |
| Bench runs | all pass | 16 of 16 items at the top, 15 of 15 at the tile; review_r3 at 16.000 values and 8.000 pairs a cycle | `signoff run --only bench`, late-row fixes (f8001fd, merged as 3bba922) |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 and 15 of 20; tile 26 of 30 and 14 of 20 | `--only mutants`, 3bba922 |
| Line and branch coverage | 90% | top 99.49% and 98.81%, tile 99.25% and 98.85% | `--only coverage`, 3bba922 |
| Tile cells | 156,000 at most | 109,646 (103,257 at the freeze) | flow synthesis, 67577d0 |
| Top cells | 160,000 at most | 130,299 (120,837 at the freeze) | flow synthesis, ef89538 |
| Tile die area | 37,000 um2 at most | 36,895 um2 (205.794 x 179.280 um) | floorplan of revision 2, ddfba6b |
| Top die area | 195,000 um2 at most | 193,597 um2 (1,030.212 x 187.920 um) | floorplan of revision 2, ddfba6b |
| Strip aspect | about 6:1 | 5.48:1 (revision 1 routed: 11.65:1) | `make targets-aspect` on the revision-2 floorplan |
| Tile placed WNS at SS | -0.045 ns or better | revision 2: -0.075 ns after the place stage (TNS -8.0 ns), -0.109 ns at the end of the global-route stage (TNS -38 ns, no overflow), -0.136 ns extracted after detailed routing (0 violations); -0.081 ns at the 8.1 um bank channel; revision 1: -0.176 ns | run smx_tile-b33abca1-e51e (tile RTL of 67577d0 at dd62ec6); run smx_tile-b33abca1-7a6c; run smx_tile-28f91758-c759 |
| Top placed WNS at SS | -0.045 ns or better | revision 2: -0.198 ns after the place stage (TNS -21.5 ns) on the tile's tree views with its clock wires estimated on M5 instead of the tree's M3, worst from the descriptor emitter into a result bank's address; -0.298 ns at 2623fcc; revision 1: -0.606 ns on clock-tree views | run smx_top-9ca4e532-02ea (ef89538); run smx_top-abb573b9-01d8; run smx_top-0f0f28c9-fed4 |
| Tile routed setup and hold at SS, TT and FF | 0 ns, 0 ns | revision 1: -0.325 ns at SS, -0.075 ns at FF | sixth-pass tile sign-off (`runs/signoff_tile_pass6.txt`) |
| Top routed setup and hold at SS, TT and FF | 0 ns, 0 ns | revision 1: -1.094 ns at SS, -0.193 ns at SS hold, shift hold -0.567 ns | fifth-pass partial sign-off (`runs/backend_pass5.rst`) |
| Flat timing | met | revision 1: -1.377 ns (input bus into u_tile3), output chain -1.045 ns | `make flat-final`, sixth pass |
| Port-register skew | 44.4 ps | revision 2 on global routes: 28.3 ps at SS, 12.1 ps at FF from the mean; revision 1 routed: tile 86.1 ps, top 84.7 ps | run smx_tile-b33abca1-e51e; sixth-pass sign-off |
| Clock slew at TT | 60 ps | revision 1 routed: 74.5 ps on 20 tile pins; new clock structure: 40.6 ps | sixth-pass sign-off; `runs/clock_tile.rst` |
| Hold pads of the tile's tree | a few hundred | revision 2: 1,159 pads on 888 inputs (1,024 on 929 in run smx_tile-b33abca1-7a6c) | run smx_tile-b33abca1-e51e; `runs/clock_tile.rst` |
| Detailed route, DRC, LVS | clean | revision 1: tile 2,058 router leftovers, 78 DRC markers, 170 shorts; top 1,897, 220, 134 | sixth-pass tile and third-pass top sign-off |
| Tile utilization | 48% on M1 to M5 | revision 2: 47.7% after the place stage (routed will be higher); revision 1 routed: 51.9% | run smx_tile-b33abca1-e51e; `make targets`, sixth pass |
| SLVT share | 35% at most | revision 2 placed: tile 24.8%, top 23.7%; revision 1: tile 2.4%, top 0.3% | runs smx_tile-b33abca1-e51e and smx_top-9ca4e532-02ea; `make targets`, sixth pass |
| Top channels | 12 um at most | revision 2: 4 um; revision 1 routed: 8.05 um | floorplan; `make targets` |
| Clock skew, port offset | 88.8 ps, 44.4 ps | revision 1: tile 163 ps, top 236 ps, flat 286 ps; port offset flat 194 ps | `make targets`, sixth pass |
| IR drop split | tile 1%, top 2% | revision 1: tile 0.40% and 0.52%, top 1.06% and 0.92% | `make targets`, sixth and fifth passes |

Placement and global-route timing use estimated parasitics, so they are
estimates. The SRAM models are typical-only, so figures that rest on them are
estimates too.

## What is open

Every miss stands in `signoff/pending` with its figure and cause:

- Timing of revision 2. The tile reads -0.075 ns after the place stage
  (TNS -8.0 ns), -0.109 ns at the end of the global-route stage (TNS
  -38 ns, no overflow) and -0.136 ns on the extraction of its detailed routes before the ECO (hold
  +2.0 ps)
  (run smx_tile-b33abca1-e51e). Its worst paths spread over the block
  buffer, the lanes' S1 and the fragment store, and many drivers are small
  for their routed loads. The detailed route is clean after nine passes
  (1 h 57 min on 12 threads) but needs 40.8 GB, so it must run alone on a
  47 GB machine. A partial sign-off run on its final layout reads setup
  -0.136 ns at SS (met at TT and FF) and hold -0.2 ps at FF, passes drc
  and lvs, and finds 20 block-buffer registers that no longer pair with
  the RTL (`runs/revision2.rst`). The
  placed top reads -0.198 ns (TNS -21.5 ns) on tile views whose clock
  wires were estimated on M5 instead of the tree's M3, worst from the descriptor
  emitter into a result bank's address, and the lane backlog is its slowest
  own logic (970 ps on the synthesized netlist before the two late-row
  fixes, which lengthen its count updates).
- The tile's cells (109,646, 115,241 after placement) hold 47.7% of the
  frozen core after placement, so the routed tile will be above 48%;
  the core that the derivation gives for them would break the 37,000 um2
  die limit. The top's west region is frozen at 172.64 um for 130,299 cells.
- The tile's mutant draw at 3bba922 catches 26 of 30 faults over all and 14
  of 20 in control logic, exactly at both bars; survivor 21 of the last
  draw (a bit of the dot refill count) still has no test, and the
  verification document gives the reasons read from the RTL for the others.
- The decoder's lane-backlog model is not proven; the tile's late-row check
  in every bench run is its test. It fired on three one-block windows found
  by random search (ones_then_long, mixed_ones and full_queue, now in the
  bench's runs), and the model was fixed for each; the rule added for
  full_queue covers normalize only, and no gradient window that fills the
  prefetch queue behind a slowly draining slice has been built. Two compares of
  the decoder have corners that no run reaches, and the sender's fast-path
  partial load is not reached (verification, Known misses).
- The tile's tree pads 929 inputs with 1,024 buffers, nearly all on the
  input stations' and the lanes' bus inputs.
- Everything after global routing (detailed routing, ECO, sign-off, flat
  timing, targets, hand-off views) is still to be done on revision 2. The
  hand-off flow (`make handoff`) has run only on revision 1's databases,
  where its cross-check failed on the tile's shapes outside its outline and
  on a tile outline that differs between the routed top and the routed tile.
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
