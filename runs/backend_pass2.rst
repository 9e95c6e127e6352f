Second pass after placement
===========================

This pass rebuilt both levels from the frozen RTL (commit 9da3149) on the
upright floorplans. All figures are at SS for setup and FF for hold, with the
SDC's 5% derates and uncertainty, from the stage logs under ``build/``. The
tile ran on 8 threads, the top on 6, on one 15-core machine with 47 GB.

Changes ahead of the pass
-------------------------

- The top reads the tile views of the tile's clock-tree database
  (``build/smx_tile/views_cts``) for its own flow, and sign-off reads those of
  the routed tile (``build/smx_tile/views``). The clock-tree views estimate
  clock wires on M5, as the tree stage does.
- Tile placement repair puts repeaters on nets longer than 100 um (the bus
  crossings had driven the whole tile width from one cell).
- The top ties the top bit of the shared statistics slot's tag between tiles.
  Taken from the tile, it came from a tie cell without a timing arc and left
  ``u_tile1..3/sbus_w[178]`` unconstrained in all three modes of the top's
  early sign-off run of the first pass. The top's bench passed all 12 runs
  after the change (``signoff run --only lock,design,bench``).

Views
-----

The views that the first pass's top had read were written from the placed
tile, before its tree: they gave the tile's clk pin 2,537.7 fF and a clock
insertion (``max_clock_tree_path``) of 841 ps. Written from the tile's tree
with clock wires on M5, the clk pin has 15.6 fF and the insertion is 274 ps
(min) to 406 ps (max), on the first pass's tile.

Tile
----

- Synthesis 69,983 cells (11,641 flops, 3 macros); 70,082 cells of
  10,461 um2 after scan; core 256.176 x 105.570 um, die 258.336 x
  107.730 um; 8 chains of 1,444 and 1,445 flops.
- Placement (run smx_tile-da630a42-966d): WNS -0.166 ns, TNS -134.8 ns,
  75,506 cells, utilization 45.7%. The repeaters took the bus crossings off
  the top of the list (-0.244 ns before).
- Clock tree: 536 buffers on ``scan_en``, five memories hung on register
  leaves, 6,903 inputs padded with 11,174 buffers, 572 hold buffers; WNS
  -0.162 ns, hold +10.0 ps on placement parasitics.
- Global route with every layer held back by a tenth and clocks on M2 and up:
  overflow 2, WNS -0.274 ns, hold -0.101 ns. Hold missed on 2,326 inputs by
  up to 94.7 ps: a scan link from ``u_block_buffer.beat_end[2]`` launched at
  262 ps of clock latency and was captured at 399 ps behind a clock gate.
  The tree and its hold padding had been built on clock wires estimated on
  M5; the router had put them on M2 and M3.
- Global route with the clock on M4 and M5: overflow 4, WNS -0.254 ns, hold
  -0.049 ns (1,180 endpoints).
- Detailed route, first attempt (layers held back by a tenth): the first
  pass took 57 minutes and left 57,739 violations (M2 31,240: end-of-line
  keep-outs 16,833, shorts 7,137); memory 27.6 GB, peak 29.2 GB. The second
  pass reached 10% in 8 minutes and was stopped.
- Global route with M2 held back by half and M3 by 0.3: M2 kept 439,676 of
  921,946 resources; the router was still in extra iterations, disabling the
  clock nets' spacing rules one by one, after 15 minutes, and was stopped.

- Global route back at a tenth on every layer (the 18:42 database): the
  detailed router on 14 threads, with its last pass set to 1
  (``ROUTE_PASSES``), ran passes 0 and 1 in 35 and 48 minutes: 57,739
  violations after the first, 23,859 after the second (M2 11,102, M3 5,977,
  M4 5,372; end-of-line keep-outs 10,872, shorts 5,048, metal spacing
  3,724); peak memory 34.9 GB.
- Fill stopped on DPL-0050 (no LVT filler) with RVT fillers alone; fillers of
  all three threshold voltages fill the rows.
- Final database, on the flow's extraction (OpenRCX, the platform's rules):
  WNS -34.5 ps, TNS -2.97 ns (worst ``g_lane[0].u_lane.s1_same_sign`` to
  ``s2_operand_zeros[0]``), hold -18.0 ps (``u_sbus_station.second_value``),
  far better than the -0.254 ns that global-route parasitics gave. GDS
  written with 0 errors.
- The final layout picture (``runs/smx_tile_final.png``) shows the cells
  packed in the north-west and a large empty area in the south-east: at a
  placement density of 0.62 in a 45.7% tile the placer leaves part of the
  core empty and crowds the rest, which is where the router's violations
  are. A density nearer the utilization is the next change.

Top
---

- Synthesis 79,959 cells (14,275 flops, 4 macros); 79,853 cells of
  11,973 um2 and four banks after scan; core 1,300.698 x 114.210 um, die
  1,302.858 x 116.370 um, west region 219.13 um; 8 chains of 1,778 own flops
  (1,744 west, 34 east).
- Placement (run smx_top-0f0f28c9-32c1): WNS -0.608 ns, own part of the tile
  buses -0.201 ns, TNS -221.1 ns, 89,111 cells.
- Clock tree: the tree builder puts the tiles' clk pins and the 197 clock
  gates on a macro tree (202 sinks) and balances the register tree against
  it. The top's flops see the clock after up to 1,408 ps, the tiles' clk pins
  after 610 ps: 800.6 ps of setup skew. WNS after the tree -0.937 ns at
  ``u_tile3/ibus_w[276]``. Within a budget of 9,151 buffers (a tenth of the
  cells; the west region was 62.5% used) 5,853 inputs were padded and 4,081
  were left short of hold.

Top clock trunk (not used)
--------------------------

A trunk with one buffer in front of each tile's west edge (in the west
region and the channels) and one in the east region, and the tree builder
only over the west region's registers, was tried on the first pass's placed
top with these views. A BUFx12f drives about 300 um of wire to the next
tile, and the tile clk pins saw the clock at 268 to 1,131 ps: 290 ps from
one tile to the next, which the bus crossings between neighbours cannot
take. The stage was not committed; a trunk needs repeaters over the tile
row, which the floorplan keeps for them, or a higher layer.

Scan shift
----------

``tb/scan/run.sh`` on the tile's global-routed database and the top's
clock-tree database (``SCAN_TILE_ODB``, ``SCAN_TOP_ODB``) passed at both
levels: the tile's 8 chains of 1,444 and 1,445 flops (1,509 bits compared
each), and the top's 8 chains of 7,554 to 7,558 flops through the four tiles
(7,622 bits compared each), with no mismatch and no unknown bit. This is the
first run of the top after the fix of its scan-out nets.

Sign-off of the tile
--------------------

``signoff run signoff/smx_tile.toml --out build/signoff/smx_tile`` on the
final database and GDS above (excerpt in ``runs/signoff_tile_pass2.txt``):

- Pass: lock, design, size, bench (15 of 15), coverage, mutants, and under
  rows of the open-items list that named both levels and so failed as stale
  for the tile: antenna (the kit has no antenna rules), placement, grid,
  crossings, equiv, macros, parasitics, corners, power, ir. Those rows now
  name the top alone.
- slack: setup -0.242 ns at SS inside ``u_block_buffer`` (3,517 of 23,452
  endpoints), the input-bus crossing ``ibus_w[104]`` to ``ibus_e[104]``
  -0.305 ns (558 of 918 output endpoints); hold -0.031 ns at FF on 506
  endpoints, -0.028 ns at SS on 135. The flow's own extraction had read
  -34.5 ps and -18.0 ps on the same database; the cause of the difference
  was not analysed, and the sign-off's figures are the ones that count.
- electrical: 395 pins over the 0.32 ns slew limit at SS (worst 0.565 ns),
  one output over its capacitance (25.4 fF of 23.04 fF).
- lvs: 996 shorts; drc: M4.AUX.3 290, M4.S.2 366, M4.S.1 244,
  V4.S.1-2-3 58, M5.S.2 24, V3.S.2 7, M3.W.1 2 on 58 of 286 windows; both
  from the router's leftover violations.
- structure: the constant outputs ``ibus_e[284]`` and ``sbus_e[143]`` and
  the unread input ``fbus_e[167]`` are the stations' tag shift; they are now
  listed under ``[[allow]]`` with that reason.
- rtl: 312 of 11,533 registers' next states differ from the RTL
  (``u_stats_cache.fetch_count``, ``fetch_local`` and others), and 42 RTL
  registers (``u_output_buffer.due_index``) have no partner in the netlist.
- gatesim: every run of the synthesized tile inside the top's bench stops on
  the fragment FIFO overflow assertion in ``u_merge.g_fifo[0]``. With the
  rtl check's result this points at a mismatch between the tile's RTL and
  its synthesized netlist, which is the first thing to analyse next; it is
  not analysed yet.

- routing: the router's leftover violations, by rule (end-of-line keep-outs
  on M2 6,006, M3 1,918, M4 2,804; cut spacing on V3 534 and V4 305, and
  more); clocks: port-register skew 46.6 ps at SS against 44.4 ps (6 of
  3,433), clock slew 144.5 ps at TT against 60 ps on 124 clock pins; record:
  the run was made without ``--record``. Power 46.751 mW; static drop within
  its limit. Verdict: SIGNOFF FAIL, 9 checks passed.

Flat timing
-----------

``make flat-final`` with the tile's sign-off netlist and SPEF and the top's
clock-tree database exported with estimated wires (``make flat-export``,
``FLAT_EXPORT_TOP_ODB=build/smx_top/6_cts.odb``), each tile copy's SPEF read
by ``read_spef -path``. In func mode at SS: WNS -1.746 ns, TNS -10,864 ns;
input bus -0.816 (u_tile0), -1.121, -1.445 and -1.746 ns (u_tile3); output
chain -0.377 ns at u_tile0 and met further east; statistics bus -0.205 ns at
u_tile0; fragment bus -0.121 to -0.174 ns at u_tiles 1 to 3; inside the
tiles -0.371 to -0.395 ns; the top's own part -0.858 ns. The tiles' registers
see the clock after 1.135 ns (u_tile0) to 1.338 ns (u_tile3). Most tile port
budgets are missed in all four places (the input bus arrives 1.07 to
2.07 ns after the edge against 0.40 ns). In func mode at FF: worst hold -0.772 ns in the
top's own part (its hold is short on 4,081 inputs beyond the pad budget);
output chain -0.319 to -0.513 ns and fragment bus -0.389 ns at u_tile0,
inside the tiles -0.095 to -0.143 ns. The shift and capture sessions had not
ended when this record was written.
