Third pass after placement
==========================

This pass rebuilt both levels after placement from the same synthesized
netlists as the second pass (frozen RTL, commit 9da3149). All figures are at
SS for setup and FF for hold, with the SDC's 5% derates and uncertainty,
from the stage logs under ``build/``. The tile ran on 8 threads (12 in
detailed routing), the top on 4, on one 15-core machine with 47 GB.

Changes ahead of the pass
-------------------------

- The tile places at a density of 0.52 instead of 0.62. Its standard cells
  fill 41% of the free core at global placement, and at 0.62 they had
  crowded the north-west and left the south-east empty.
- Global routing takes the clock tree's non-default rule off the clock nets.
  With overflow left, the router had dropped the rule from a few nets at a
  time and run its extra iterations again, for two hours at the top.
- The top's west region is sized at 45% of the synthesized cells instead of
  55%, and the top places for routability at a density of 0.70. Global
  routing of the second pass's top clock-tree database, run again with the
  rules taken off, finished in 10 minutes with 11,394 overflows, nearly all
  between x = 180 and 200 um and y = 80 and 100 um over the offset
  decoder's ``entry_offsets`` nets.
- The top builds its clock trunk and branches with ``flow/clock_top.tcl``
  (specification, Clock structure).
- The bench turns assertions on only once the first reset has reached the
  registered resets. The gate-level runs of the second pass from the second
  random start had stopped on the fragment FIFO check before any reset, and
  RTL runs from random starts stopped the same way.

Tile
----

- Placement (run smx_tile-da630a42-2c61): WNS -0.185 ns, TNS -161.3 ns,
  75,527 cells, utilization 45.6%. Global placement took 25 minutes, most
  of it in the timing-driven virtual repair.
- Clock tree: 6,848 inputs padded with 10,447 buffers, 385 hold buffers;
  WNS -0.171 ns after setup repair.
- Global route with every layer held back by a tenth: no overflow in
  4.4 minutes, WNS -0.316 ns, hold -0.091 ns. The detailed router's first
  pass on 12 threads took 28 minutes and left 53,389 violations (M2 32,800,
  of them end-of-line keep-outs 16,368 and shorts 7,145), with M5 carrying
  26,178 of 812,913 um of wire. The run was stopped after that pass.
- Global route with M2 held back by half, M3 by 0.3, M4 by 0.2 and M5 by
  0.1: 5,539 overflows (M4 3,169, M2 2,255) in 9.5 minutes. Not used.
- Global route with M2 at 0.30, M3 at 0.20, M4 at 0.10 and M5 at 0.05: 85
  overflows in 9.5 minutes, M2 demand 385,842 (451,760 before), WNS
  -0.337 ns, hold -0.139 ns.
- Detailed route on 12 threads with its last pass set to 3 (about 80
  minutes, peak 31.3 GB): 41,879 violations after pass 0 (28 minutes),
  11,728 after pass 1, 9,766 after pass 2 (M2 4,485, M3 2,646, M4 2,047;
  end-of-line keep-outs 4,506, metal spacing 1,825, shorts 1,463) and 908
  after pass 3. A second make started right after it, without the pass
  setting, ran the stage again for a minute before it was stopped; the
  database and its violation report were kept, but the stage log was
  overwritten, so the figures above come from the log as read while the
  stage ran.
- Final database: fill, GDS and picture. Timed straight after
  ``extract_parasitics``, the stage reported WNS -38.7 ps and hold -28.3 ps;
  the same database with the extraction written and read back as SPEF gives
  WNS -436.6 ps and hold -162.3 ps, as the sign-off run does. The final
  stage, the views and the hold ECO stage now read the SPEF. The views
  written from the final database before that fix gave an insertion delay
  of 295.4 ps at SS (412.3 ps in the clock-tree view), without wire delays.
- The final picture (``runs/smx_tile_final.png``) shows the cells spread
  over the whole core.

Top
---

- Floorplan: core 1,353.024 x 114.210 um, die 1,355.184 x 116.370 um, west
  region 271.46 um (aspect 11.6:1).
- Placement: routability-driven global placement inflated the cells by 36%.
  Setup repair then stopped twice on an assertion in the database's edit
  journal (``commitEco``, ``std::stack::top`` on an empty stack) at its
  first move, once with gate cloning on and once with it off. A copy of the
  stage on 2 threads with threshold-voltage swaps off ran through, and its
  database went on (the flow now skips those swaps at the top). Run
  smx_top-0f0f28c9-fed4: WNS -0.606 ns, own part of the tile buses
  -0.428 ns (-0.576 ns before repair), 89,862 cells, no SLVT cell. Global
  routing of this database before the tree had no overflow (1.5 minutes).
- Clock tree (``flow/clock_top.tcl``): trunk of 4 BUFx16f to the centre
  channel, 3 branch buffers, 4 tile drivers, 2 region roots, 273 east
  registers on 14 leaves; tile insertion 412.3 ps from the view. At SS the
  tiles' clk pins see the clock at 1,017.5, 1,035.7, 1,023.0 and 1,035.4 ps
  (u_tile0 to u_tile3), the west region's registers at a mean of 1,448.1 ps
  (1,389.1 to 1,483.2), the east column's at 1,377.1 ps. At FF: clk pins
  739.9 to 780.8 ps, west mean 1,081.2 ps, east 963.7 ps. Worst register
  clock slew 60.3 ps at SS. Setup repair left WNS -0.968 ns
  (``u_control_port.u_cfg_bridge.read_data[22]``); 5,867 inputs padded with
  9,189 buffers within the budget of 9,193, 84 left short of hold.
- Global route: no overflow, WNS -0.786 ns at ``u_output_stage.out_valid``,
  the input bus into u_tile3 -0.668 ns, hold -0.224 ns at the input stage's
  port registers (``u_input_stage.port_data``). The worst path under a
  maximum delay runs from ``scan_in[7]`` to the scan input of a cfg_clk
  register (-0.753 ns).
- Detailed route on 6 threads with its last pass set to 1: pin access took
  about 18 minutes; 10 minutes into the first pass, before it reported 10%,
  the router held 20.8 GB while the tile's sign-off run held about 17 GB of
  the machine's 47 GB, and it was stopped to keep the sign-off run alive.
  The top has no routed layout in this pass.

Sign-off of the tile
--------------------

``signoff run signoff/smx_tile.toml --record --out build/signoff/smx_tile``
on the final database and GDS above, 03:22 to 04:10 (excerpt in
``runs/signoff_tile_pass3.txt``; the run wrote 21 figures to
``runs/signoff.csv``):

- Pass (19): lock, design, size, bench (15 of 15), structure, placement,
  grid, coverage, crossings, equiv, mutants, parasitics, corners, macros,
  power, ir, exceptions, constrained, sdc. The gate-level runs passed all
  items; the check failed only on its stale open-items row, which is gone.
- slack: setup -0.437 ns at SS from ``u_block_buffer.g_word[4].word_entry[1]``
  to ``lane_value[28]`` (5,165 of 23,452 endpoints), along undersized gates
  on long nets (an OR3x1 into 35.6 fF at 350 ps of slew); the output-chain
  crossing ``obus_w[9]`` to ``obus_e[9]`` -0.359 ns; hold -0.131 ns at SS and
  -0.127 ns at FF on up to 2,592 endpoints, scan links into
  ``u_block_buffer``.
- clocks: port-register skew 156.5 ps at SS (1,789 of 3,436 port registers
  over 44.4 ps), clock slew 147.8 ps at TT on 80 pins.
- electrical: 867 pins over the slew limit at SS (worst 0.684 ns), one
  output over its capacitance.
- routing: the router's leftovers by rule (end-of-line keep-outs M2 201,
  M3 60, M4 88; metal spacing M3 131, and more); lvs: 101 shorts; drc: 40
  judged markers on 58 of 286 windows (M4.S.1 16, M4.S.2 12, M4.AUX.3 10,
  V4.S.1-2-3 2), against 991 in the second pass.
- rtl: 1,381 of 11,514 registers and 5 address inputs of the statistics
  cache's memory differ, 42 RTL registers without partner. The cause, found
  in this pass, is two synthesis renamings that are not functional
  differences: Yosys recodes ``u_stats_cache.group_count`` one-hot under the
  same bit names, so its two bits swap meaning against the RTL, and merges
  ``u_output_buffer.due_index`` into memory words whose names collide with
  the RTL's stage numbers. With ``fsm_encoding = "none"`` on the one and the
  other declared packed, a fresh synthesis and scan netlist of the tile
  passed rtl 7 of 7 and equiv 6 of 6 in a sign-off run pointed at that
  netlist; the change waits on branch ``next-pass-register-names`` for the
  next synthesis, since this pass's layout comes from the old netlist.
- Verdict: SIGNOFF FAIL, 19 checks passed.

Flat timing
-----------

``make flat-final`` in func mode on the tile's sign-off netlist and SPEF and
the top's global-route database exported with estimated wires
(``make flat-export``, ``FLAT_EXPORT_TOP_ODB=build/smx_top/7_1_global_route.odb``)
stopped at SS and at FF before timing: 67 drivers of the top's clock trunk,
branches, delay buffers and east leaves (``clk_top_*``) had no parasitics in
the export, against a limit of 20. The cause is not analysed yet, so this
pass has no flat figures; the second pass's stand in ``signoff/pending``.
