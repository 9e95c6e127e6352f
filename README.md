# Corer-SMX

Corer-SMX is a jagged-segment softmax and log-sum-exp engine for ASAP7 at
1.125 GHz (0.888 ns). It takes one 288-bit beat of BF16 values (or
value-gradient pairs) per cycle from the gather engine on its west side, runs
the statistics, normalize, backward and gradient passes of a window of up to
1,024 segments, and sends 272-bit result beats east, each exactly 20 cycles
after its input beat. It is built as one top level, `smx_top`, and four
copies of one hardened tile, `smx_tile`, in a strip.

![Placed top level](runs/smx_top_place.png)

The design is **not signed off**. This checkout holds the trial netlist:
the full-size RTL, its reference model and testbench, constraints by level
and mode, and a flow that places both levels (the top without timing
repair). Clock trees, routing and the
sign-off runs come next.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Statistics and normalize rate | 16 values a cycle | 16.000, 16.000 | bench `+test=workload`, commit bec6478 |
| Backward and gradient rate | 8 pairs a cycle | 8.000, 8.000 | bench `+test=workload`, commit bec6478 |
| Element latency, every lane | 20 cycles, equal | 20 to 20 | every bench run, commit bec6478 |
| Bench runs | all pass | 11 of 11 | `signoff run --only bench`, commit bec6478 |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `signoff run --only mutants`, commit bec6478 |
| Mutants caught, tile | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `signoff run --only mutants`, commit bec6478 |
| Tile cells | about 26,000 (limit 78,000 synthesized) | 65,881 | synthesis at commit bec6478 |
| Top cells | about 18,000 (limit 54,000 synthesized) | 78,482 | synthesis at commit bec6478 |
| Tile placed WNS at SS | -0.045 ns or better | -0.321 ns | tile timing, second placement |
| Top placed WNS at SS | -0.045 ns or better | -7.80 ns, placed without repair | top placement |
| Flat WNS at SS, placed levels | -0.045 ns or better | -8.618 ns (input bus to u_tile3 -1.52 ns) | flat timing of the placed levels |
| Tile utilization | 48% on M1 to M5 | 45.3% | first placement |
| Strip aspect | about 6:1 | 14.8:1 (1,466.9 x 99.1 um) | first placement |

Figures name the run records in `runs/`. Placement timing uses placement
parasitics, ideal clocks and typical-only SRAM views, so it is an estimate.

## What is open

Everything that is not met stands in `signoff/pending` with its figure:

- Cell counts are about 2.6 times the plan at the tile and 4 times at the top,
  and the top is over the sign-off size limit.
- Placed timing misses at both levels. The tile's worst path is lane S1
  behind the block buffer's row selects (-0.321 ns). The top is placed
  without repair, so its nets across the strip are unbuffered (-7.80 ns), and
  252 shared-slot wires between tiles jog instead of running straight.
- Header beats between data beats take input cycles, so windows of more than
  31 segments do not reach 16 values a cycle (design review item S4).
- Clock trees, routing, GDS, flat timing on extracted parasitics and the full
  sign-off runs have not been done.

## Test command

```
make ci
```

This runs, for both levels, `signoff run --only lock,design,bench,mutants`,
the tile's flow through global placement with its checks, `signoff run
--early` on both levels, and the four-state check in Icarus. `make place`
builds both levels through placement, and `make flat-timing` times the placed
levels flat.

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
| `tb/` | top-level testbench, unit benches, four-state check |
| `constraints/` | SDC by level, with the modes inside |
| `flow/` | OpenROAD and Yosys stages, floorplan, pin and scan scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `runs/` | run table, run records, layout pictures |
