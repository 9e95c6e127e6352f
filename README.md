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
um and a top die of 1,030.212 x 187.920 um (specification, RTL freeze).
Revision 2 passes its testbench except two full-rate checks, and has been
synthesized and floorplanned; its first placement trial showed the tile's
paths from the input station at -2.0 ns, which the block buffer's rework has
brought to -1.066 ns at global placement before repair and -0.235 ns on the synthesized netlist. No revision-2 layout has a
clock tree, routes or a sign-off run yet, so every layout figure below that
names the sixth pass or earlier is revision 1's (run records in `runs/`).

## Targets and results

| Target | Required | Measured | Run and commit |
|---|---|---|---|
| Statistics and normalize rate | 16 values a cycle | 16.000, 16.000 | bench `+test=workload` (1,024 segments of 4 to 128 rows), ddfba6b |
| Backward and gradient rate | 8 pairs a cycle | 8.000, 8.000 | bench `+test=workload`, ddfba6b |
| Element latency, every lane | 20 cycles, equal | 20 to 20 in every run | every bench run, ddfba6b |
| Bench runs | all pass | 14 of 16 items at the top, 13 of 15 at the tile; the latency and refill runs fail their full-rate check (review_r3 15.401 values and 7.817 pairs a cycle) | `signoff run --only bench`, ddfba6b |
| Mutants caught | 26 of 30, 14 of 20 | not judged on revision 2, because two runs fail; revision 1: top 27/30 and 20/20, tile 27/30 and 17/20 | `--only mutants`, a9cb086 |
| Line and branch coverage | 90% | not counted on revision 2, for the same reason; revision 1: tile 99.6% and 99.2%, top 99.7% and 99.1% | sixth-pass tile sign-off; bdc3cb8 |
| Tile cells | 156,000 at most | 103,257 | synthesis of revision 2, ddfba6b |
| Top cells | 160,000 at most | 120,837 | synthesis of revision 2, ddfba6b |
| Tile die area | 37,000 um2 at most | 36,895 um2 (205.794 x 179.280 um) | floorplan of revision 2, ddfba6b |
| Top die area | 195,000 um2 at most | 193,597 um2 (1,030.212 x 187.920 um) | floorplan of revision 2, ddfba6b |
| Strip aspect | about 6:1 | 5.5:1 (revision 1 routed: 11.6:1) | floorplan of revision 2 |
| Tile placed WNS at SS | -0.045 ns or better | revision 2: -1.066 ns at global placement before repair (-2.005 ns before the block buffer's rework); -0.235 ns on the synthesized netlist with an ideal clock; not yet through the place stage; revision 1: -0.176 ns | `runs/revision2.rst`, ddfba6b; run smx_tile-28f91758-c759 |
| Top placed WNS at SS | -0.045 ns or better | revision 1 only: -0.606 ns on clock-tree views, -0.962 ns on routed views | runs smx_top-0f0f28c9-fed4, smx_top-3adf02ad-8817 |
| Tile routed setup and hold | -0.045 ns, 0 ns | revision 1: -0.325 ns at SS, -0.075 ns at FF | sixth-pass tile sign-off (`runs/signoff_tile_pass6.txt`) |
| Top routed setup and hold | -0.045 ns, 0 ns | revision 1: -1.094 ns at SS, -0.193 ns at SS hold, shift hold -0.567 ns | fifth-pass partial sign-off (`runs/backend_pass5.rst`) |
| Flat timing | met | revision 1: -1.377 ns (input bus into u_tile3), output chain -1.045 ns | `make flat-final`, sixth pass |
| Port-register skew | 44.4 ps | revision 1 routed: tile 86.1 ps, top 84.7 ps; new clock structure on the sixth-pass placed tile: 22.3 ps at SS | sixth-pass sign-off; `runs/clock_tile.rst` |
| Clock slew at TT | 60 ps | revision 1 routed: 74.5 ps on 20 tile pins; new clock structure: 40.6 ps | sixth-pass sign-off; `runs/clock_tile.rst` |
| Hold pads of the tile's tree | a few hundred | 4,842 with the new clock structure (13,411 before) | `runs/clock_tile.rst` |
| Detailed route, DRC, LVS | clean | revision 1: tile 2,058 router leftovers, 78 DRC markers, 170 shorts; top 1,897, 220, 134 | sixth-pass tile and third-pass top sign-off |
| Tile utilization | 48% on M1 to M5 | revision 1 routed: 51.9% | `make targets`, sixth pass |
| SLVT share | 35% at most | revision 1: tile 2.4%, top 0.3% | `make targets`, sixth pass |
| Top channels | 12 um at most | revision 2: 4 um; revision 1 routed: 8.05 um | floorplan; `make targets` |
| Clock skew, port offset | 88.8 ps, 44.4 ps | revision 1: tile 163 ps, top 236 ps, flat 286 ps; port offset flat 194 ps | `make targets`, sixth pass |
| IR drop split | tile 1%, top 2% | revision 1: tile 0.40% and 0.52%, top 1.06% and 0.92% | `make targets`, sixth and fifth passes |

Placement and global-route timing use estimated parasitics, so they are
estimates. The SRAM models are typical-only, so figures that rest on them are
estimates too.

## What is open

Every miss stands in `signoff/pending` with its figure and cause:

- Two bench runs fail their full-rate check: the review_r3 window (one
  six-row segment, then 1,023 of four rows) holds `in_ready` 10 times in
  normalize and 12 times in gradient, and the refill cases up to 5 times a
  pass. Refills of local indices 256 and up reach the bus 5 cycles after
  their header beat and must lead the data by 7 more, while headers sent at
  the four-entry limit lead by about 9 to 10 cycles. Design review T4 asks
  for review_r3 at full rate in gradient, so this is a miss, not an allowed
  hold. With these runs failing, mutants and coverage are not judged.
- The decoder's lane-backlog model is not proven; the tile's late-row check
  in every bench run is its test, and it has never fired.
- Timing of revision 2: the tile's paths from the input station into S1
  still read -0.235 ns on the synthesized netlist at SS, and the band above
  the tile's macros overflowed 1,360 times at global routing in a trial of
  an earlier revision-2 netlist. The tile's die is within 105 um2 of its
  limit and the top's within 1,403 um2, so neither can grow much.
- The revision-2 top's west region holds its cells at 55%, which overflowed
  in the second pass at a lower height; its global route is untried.
- Everything after placement (clock tree, routing, ECO, sign-off, flat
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
