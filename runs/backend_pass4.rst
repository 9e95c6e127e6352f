Fourth pass: the top routed, the tile's clock balance
=====================================================

This pass routed the third pass's top to a GDS and ran its full sign-off,
and started the tile again from synthesis with the RTL's register-name
change (specification, RTL freeze) and new clock and repair steps after the
tree and after global routing. Figures are at SS for setup and FF for hold,
with the SDC's 5% derates and uncertainty, from the stage logs under
``build/``, on one 15-core machine with 47 GB.

Top of the third pass: detailed route, GDS and sign-off
-------------------------------------------------------

The top's third-pass global-route database (tile views of the tile's clock
tree, ``build/smx_tile/views_cts``) went through the committed detailed
route stage alone on the machine, 8 threads, four router passes.

- Detailed route: 48,698 violations after pass 0 (55 minutes), 13,915 after
  pass 1, 11,468 after pass 2 and 1,897 after pass 3, in 2 h 37 min of
  elapsed time, peak 34.8 GB. Wire 999,540 um, 1,334,037 vias. Of the
  1,897 violations 889 are end-of-line keep-outs, 442 shorts, 219 metal
  spacing, 191 end-of-line spacing and 126 cut spacing; about 1,800 of them
  lie between x = 255 and 267 um, just west of ``u_tile0``'s west edge at
  272.54 um, where the west region's nets reach the first tile's bus pins.
  That strip is the next pass's routing problem at the top.
- Final stage: fill, extraction read back as SPEF, GDS with 0 errors in the
  merge (383 MB) and the picture ``runs/smx_top_final.png``. The stage's own
  timing, on the tile views of the clock tree, read WNS -637.6 ps, TNS
  -714.3 ns and hold -162.4 ps.
- Sign-off (``signoff run signoff/smx_top.toml --record -j 6``, 08:51 to
  11:59, excerpt ``runs/signoff_top_pass3.txt``, 22 figures in
  ``runs/signoff.csv``): SIGNOFF FAIL. Passed: lock, design, bench (16 of
  16), coverage, mutants, exceptions, constrained, sdc, goals; placement,
  grid, antenna and corners passed every item of their own and failed only
  on open-item rows that no longer apply, which are now removed. Open:

  - slack: setup -1.035 ns at SS from ``u_input_stage.port_data[5]`` to
    ``u_tile3/ibus_w[5]``, the input bus across four tiles (4,088
    endpoints), -0.688 ns at TT, -0.470 ns at FF; hold -0.145 ns at SS and
    -0.095 ns at FF at the input port registers, output hold -0.050 ns at
    FF at ``scan_out[4]``, shift-mode hold -0.516 ns at SS from
    ``scan_in[7]`` into the configuration bridge;
  - clocks: port-register skew 105.1 ps at SS, 114.2 ps at TT, 121.8 ps at
    FF against 44.4 ps (278 of 571 port registers), clock slew 82.0 ps at
    TT on 35 of 14,234 pins;
  - electrical: 33 pins over the slew limit at SS (worst 0.424 ns), 329
    ports that meet logic without a buffer;
  - routing: the router's leftovers; drc: 220 markers on 8 rules, all in
    the strip west of ``u_tile0``; lvs: 134 shorts;
  - parasitics: 66 of 96,643 loaded nets, all of them the clock trunk's,
    without full parasitics;
  - rtl, structure, crossings, equiv, power, ir and the gate-level build of
    the final netlist stopped: Yosys refuses the final netlist, since the
    trunk net ``clk_top_branch_east`` and its buffer share a name. The same
    clash is behind the parasitics item (the timer read the trunk nets'
    internal nodes as pins of the buffers, STA-1652 in its log);
  - macros: the top was built on the abstract of the tile's clock-tree
    views, whose implant-layer obstructions differ slightly from the routed
    tile's abstract that the sign-off compares;
  - size: 73,526 counted cells against 54,000;
  - levels: the tile's GDS was written again by its final stage after the
    tile's own sign-off run had read it.

Flat timing of the third pass's final levels
--------------------------------------------

``make flat-final`` on the sign-off's netlists and extractions of the third
pass (the tile's sign-off run and this top's) stopped in its first session
(func mode at SS) before timing: 66 loaded drivers were not fully annotated,
against a limit of 20, every one a buffer of the top's clock trunk
(``clk_top_*``). Each of those nets has its driver's name, and the timer
reads the extraction's internal nodes of such a net (NAME:INDEX) as pins of
the instance: the sign-off's own timing of the top logged "pin
clk_top_port:20 not found" and the like (STA-1652). The other sessions were
stopped once the first had shown the cause. ``flow/clock_top.tcl`` now
names each new net apart from its buffer, for the next top run; the second
pass's flat figures stand in the open items until then.

Tile: fourth pass
-----------------

Changes ahead of the pass:

- RTL: the statistics cache's ``group_count`` keeps its binary encoding and
  the output buffer's due indices are one packed vector, so that synthesis
  keeps the RTL's register names (reason: the tile's sign-off rtl check).
- ``flow/clock_balance.tcl``: the port registers (3,437 here) are balanced
  within the specification's 44.4 ps after the tree and again after global
  routing (specification, Clock structure).
- ``flow/global_route.tcl``: repair of slew and load on the global routes,
  and the clock balance, each followed by a new global route.

Figures:

- Synthesis: 69,640 cells (69,983 in the frozen netlist), 11,641 flops.
- Placement (run smx_tile-28f91758-c759): WNS -0.176 ns, TNS -168.5 ns,
  75,198 cells, utilization 45.6%, 683 SLVT cells.
- Clock tree: the port registers at SS from 383.3 to 450.9 ps (mean 401.0,
  worst 49.9 ps from the mean, 2 over 44.4 ps), at FF worst 30.6 ps; after
  the balance (32 buffers) worst 43.6 ps at SS and 27.5 ps at FF, none over.
  6,773 inputs padded for hold with 12,331 buffers.
- First global route: 61 overflows, WNS -314.4 ps, hold -63.2 ps (1,479
  endpoints), 447 pins over the slew limit. The port registers moved to a
  mean of 497.9 ps at SS (454.9 to 598.6 ps, worst 100.6 ps from the mean,
  170 over), worst 88.3 ps at FF (48 over): the routed clock is about 90 ps
  later than the placement estimate, and the gated branches most.
- repair_design on the global routes: 255 buffers and 16 resized cells; a
  new global route gave 52 overflows, WNS -353.2 ps, hold -101.3 ps, 125
  slew misses, port registers worst 78.3 ps at SS (466 over) and 61.7 ps
  at FF (53 over). Routed again, the same tree moves by tens of
  picoseconds.
- Clock balance on the global routes, two rounds, each routed again: 307
  buffers; 133 overflows, WNS -320.7 ps, hold -139.3 ps (2,890 endpoints),
  37 slew misses; port registers at SS 497.2 to 602.4 ps (mean 546.0,
  worst 56.5 ps from the mean, 171 over), at FF worst 43.9 ps, none over.
- Tried and left out: the router's incremental mode after repair_design had
  not ended after 18 minutes (it searched paths around the first route's
  overflow); repair_timing on global-route parasitics had not printed its
  first progress line after 25 minutes; hold padding on the global routes
  (3,784 inputs, 13,437 buffers) took the next route to 50,835 overflows,
  WNS -523.6 ps and the port registers back to 94.2 ps from their mean.
- Detailed route: started on 8 threads beside the top's sign-off run and a
  CI run, and stopped at 70% of its first pass (23,102 violations counted
  so far) when the machine's free memory fell to 2 GB; a watchdog of the
  session stops the tile's router first in that case. Started again on 10
  threads, it was stopped by hand at 30% of its first pass (11,583
  violations counted), because it could not end before this record was
  written and it slowed the top's sign-off run. The fourth pass's tile has
  no routed layout, GDS or sign-off run.

What the pass decided
---------------------

- The top's detailed routing runs alone on this machine (34.8 GB peak at 8
  threads) and converges in four passes; its leftovers sit at the first
  tile's west edge.
- The tile's port-register skew is set by the clock routes, not by the tree:
  on placement estimates the tree is within the limit, and the routed
  estimate moves the registers behind the clock gates by up to 150 ps. The
  balance on the global routes halves the spread at SS but does not close it,
  and its buffers cost hold at the port registers. The next step is to keep
  the clock's routes short (clock gates beside their registers, or the
  clock's horizontal wires off the bus band's M4), not more balancing.
- Hold cannot be padded on the global routes in this tile: the pads overflow
  the router. Hold goes to the routed ECO.
