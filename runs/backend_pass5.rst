Fifth pass: the fourth-pass tile routed, the third-pass top re-signed
====================================================================

This pass routed the fourth pass's tile to a GDS and ran its full sign-off,
tried the hold ECO on it twice, wrote the third-pass top's final stage again
with its trunk nets named apart from their buffers, and ran the top's
sign-off checks of the final netlist and of timing on it, then flat timing
across both levels of the third pass. Figures are at SS for setup and FF
for hold where no corner is named, with the SDC's 5% derates and uncertainty, on one 15-core machine
with 47 GB.

Top of the third pass: final stage again, and its netlist checks
-----------------------------------------------------------------

The final stage (``flow/final.tcl``) now renames each net that shares its
name with an instance before it writes the database and the netlist. On the
third pass's routed top (``build/smx_top/7_2_route.odb``, the same routing
as the fourth pass's record) it renamed 67 nets, the clock trunk's among
them, and wrote the GDS again with 0 merge errors. The stage's own timing on
the tile's clock-tree views now reads WNS -696.8 ps, TNS -755.7 ns and hold
-211.2 ps, against -637.6 ps and -162.4 ps before: the trunk's nets now carry
their extracted parasitics, where the timer had read them as pins before.

``signoff run signoff/smx_top.toml -j 3 --only
logic,timing,power,ir,gatesim,levels`` on that database (run started 12:58,
output ``build/signoff_p3r/smx_top``; a partial run, so not a sign-off):

- Now read and passing: gatesim (25 items: the bench on the final netlist
  from random starts), power, IR, parasitics (every loaded net annotated),
  corners (14 of 14). These had stopped on the name clash before.
- structure, crossings and equiv ran, and failed on configuration that the
  top's sign-off file lacked: 30 write-data bits that no register reads
  (only CLEAR is writable, and it takes bits 1 and 2), the control bridge's
  crossings (630 unlisted in func mode, 4 in capture), and the first tile's
  scan inputs, which the stitched chains drive from the west region's last
  scan flip-flops. With the entries added to ``signoff/smx_top.toml``,
  ``--only crossings,structure,equiv`` (output
  ``/var/cache/corer-smx/s6/xcheck_top``) passed structure (7 of 7 own items)
  and crossings (9 of 9; shift mode is not searched), and ``--only equiv``
  passed 6 of 6 own items, each failing only on its open-item row, which
  is now removed.
- rtl: 11,868 of 13,097 registers' next states differ from the RTL, 981 RTL
  registers and 975 final registers have no partner. equiv, which compares
  the final netlist with the synthesised one, passes every register, so
  these come from synthesis's renaming, as in the tile's third pass: the
  unpacked arrays (``u_finalize.dot_pipe [3:7]`` becomes
  ``dot_pipe[0][100]`` and the like), the control port's state machine
  recoded one-hot, and the merge FIFOs' words (5,128 of the unmatched
  registers are in ``u_merge.g_fifo``). The fix is the tile's: keep the
  names through synthesis, which needs a new synthesis and layout of the
  top.
- slack: setup -1.094 ns at SS (u_input_stage.port_data[5] to
  u_tile3/ibus_w[5], 4,070 endpoints), -0.745 ns at TT, -0.525 ns at FF;
  hold -0.193 ns at SS, -0.157 ns at TT, -0.136 ns at FF at the input port
  registers; output hold -0.045 ns at FF and -0.008 ns at TT; shift-mode
  hold -0.567 ns at SS (scan_in[7] into the configuration bridge). The
  trunk's parasitics make setup 59 ps and hold 48 ps worse than the fourth
  pass's run read them.
- electrical: 33 pins over the slew limit at SS (worst 0.424 ns) and 329
  ports that meet logic without a buffer, as before.
- clocks: port-register skew 84.7 ps at SS (278 of 571 over 44.4 ps),
  102.7 ps at TT, 117.4 ps at FF; clock slew 82.0 ps at TT on 35 pins.
  exceptions, constrained and sdc pass.
- levels: the top still uses the third pass's tile, whose GDS its final
  stage wrote again after the tile's own run.

The figures above are on the third pass's tile views and GDS, which the
top was built with.

Tile: fourth pass, routed
-------------------------

The fourth pass's global-route database (``runs/backend_pass4.rst``) went
through the committed detailed route stage on 12 threads, beside the top's
partial sign-off run (3 cores), four router passes, then the final stage.

- Detailed route: 46,307 violations after pass 0 (25 minutes), 14,619
  after pass 1, 13,448 after pass 2 and 1,658 after pass 3, in 1 h 23 min,
  peak 31.9 GB; wire 863,918 um, 1,169,686 vias. Of the 1,658, 734 are
  end-of-line keep-outs, 374 shorts, 267 metal spacing, 170 end-of-line
  spacing and 77 cut spacing. The third pass's tile left 908: this tile
  carries the 12,331 hold pads of the tree stage and 562 more buffers from
  the repair and the clock balance on the global routes.
- Final stage: fill, extraction read back as SPEF, GDS with 0 errors, the
  picture ``runs/smx_tile_final.png``. The stage's own timing: WNS -425.2
  ps, TNS -711.8 ns, hold -166.8 ps. Views for the top, one session a
  corner (``make views``).
- Hold ECO, first try (``make smx_tile-eco``, 10 threads): on the routed
  extraction WNS -424.2 ps and hold -167.8 ps, 3,336 endpoints short;
  repair_design fixed 170 slew misses with 140 buffers; BUFx2 chains took
  16,893 cells for 4,407 inputs, and detailed placement found no place for
  34 of them in the block buffer (DPL-0036), so the stage stopped.
- Hold ECO, second try, with the delay cell HB4xp67 (about 36 ps at FF)
  instead: 7,436 cells for 4,393 inputs, placed, but legalization moved
  17,095 cells (HPWL +7%) and left 15,825 nets to route again; the router's
  incremental global route had not ended after 24 minutes and was stopped
  by hand, as its incremental mode had not after repair_design in the
  fourth pass. The tile's final stage therefore takes the detailed route
  (``FINAL_SOURCE_smx_tile = 7_2_route``), and hold stays open.

Tile sign-off
~~~~~~~~~~~~~

``signoff run signoff/smx_tile.toml -j 4 --record`` on that layout (run
started 14:58, in a work tree of the same commit outside the checkout, so
the lock item had no shared lock to compare and read N/A; ``signoff run
--only lock`` passes from the checkout). Excerpt
``runs/signoff_tile_pass4.txt``, figures in ``runs/signoff.csv``.

- Passed: design, size, structure, equiv, placement, crossings, grid, bench
  (15 of 15), coverage, parasitics, corners, power, macros, exceptions,
  constrained, sdc, ir, gatesim; rtl passed every item of its own and
  failed only on its open-item row, now removed: the RTL change of the
  fourth pass keeps the register names through synthesis.
- slack: setup -0.444 ns at SS from ``ibus_w[278]`` to
  ``u_block_buffer.lane_value[51]`` (4,869 endpoints), -0.217 ns at TT,
  -0.090 ns at FF; the input-bus crossing ``ibus_w[126]`` to
  ``ibus_e[126]`` -0.354 ns at SS (558 of 918 outputs); hold -0.151 ns at
  SS (2,288 endpoints), -0.132 ns at TT, -0.121 ns at FF (2,888 endpoints),
  scan links and the input bus into the block buffer.
- clocks: port-register skew 134.5 ps at SS, 110.5 ps at TT, 103.4 ps at FF
  against 44.4 ps (2,157 of 3,438 over at SS); clock slew 113.1 ps at TT
  on 712 of 11,557 clock pins.
- electrical: 386 pins over the slew limit at SS (worst 0.451 ns; third
  pass 867), 30 at TT, 17 at FF; one output over its capacitance.
- routing: the router's leftovers (426 end-of-line keep-outs on M2 and
  others); lvs: 167 shorts; drc: 55 markers on 5 rules in 58 of 286
  windows (M4.AUX.3 18, M4.S.2 14, M4.S.1 12, M5.S.2 6, V4.S.1-2-3 5).

Flat timing of the third pass's final levels
--------------------------------------------

``make flat-final FLAT_FINAL_SOURCE=build/signoff_p3r`` on the tile's
sign-off netlist and extraction of the third pass and the top's of this
pass's partial run (output ``build/flat_final_p3r``), every mode at SS and
FF, one session each. All loaded drivers were annotated (0 against the
limit of 20; 2,297 drivers have no load). The target ended with an error,
as it does when a tile port group misses its budget.

============================ ============ ============ ============ ============
Path group (func mode)       u_tile0      u_tile1      u_tile2      u_tile3
============================ ============ ============ ============ ============
setup, input bus             -0.165 ns    -0.602 ns    -1.163 ns    -1.570 ns
setup, output chain          -1.027 ns    -0.628 ns    -0.085 ns    +0.247 ns
setup, statistics bus        +0.036 ns    +0.117 ns    -0.019 ns    +0.150 ns
setup, fragment bus          +0.285 ns    -0.113 ns    +0.028 ns    -0.142 ns
setup, inside the tile       -0.550 ns    -0.559 ns    -0.546 ns    -0.559 ns
hold at FF, inside the tile  -0.190 ns    -0.191 ns    -0.187 ns    -0.191 ns
============================ ============ ============ ============ ============

- func mode at SS: WNS -1.570 ns, TNS -8,968 ns; the top's own paths
  -0.595 ns, its input paths -0.672 ns, its output paths +0.215 ns. 26 tile
  port groups miss their budget at SS and 16 at FF.
- Hold at FF: -0.191 ns inside the tiles, -0.123 ns at the top's inputs and
  -0.058 ns at its outputs in func mode; -0.354 ns at the top's inputs in
  shift mode.
- shift and capture modes at SS (10 ns): no setup miss.

The input bus and the output chain cross the four tiles in one cycle; the
input bus loses about 0.45 ns a tile and the output chain about 0.4 ns, so
the far ends miss by over a nanosecond. This is the strip's length at work
(1,355 um, 11.6:1 against the planned 6:1), and the budgets of one tile
cannot hold in all four places.

Flat timing with the fourth pass's tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same target with the fourth pass's tile sign-off netlist and extraction
in place of the third pass's (output ``build/flat_final_p4``; the tile's
pins and outline are the same, and the top's routing was made for the third
pass's tile): func mode at SS WNS -1.390 ns, TNS -8,906 ns; input bus into
u_tile3 -1.390 ns (u_tile0 -0.210, u_tile1 -0.542, u_tile2 -1.030 ns),
output chain from u_tile0 -1.035 ns, inside the tiles -0.468 to -0.481 ns,
the top -0.595 ns; hold at FF -0.186 ns inside the tiles, -0.119 ns at the
top's inputs in func mode and -0.351 ns in shift mode; 26 tile port groups
miss their budget at SS and 16 at FF.

Targets on the final layouts
----------------------------

``make targets`` on the fourth pass's routed tile (its database, sign-off
output and views) and the third pass's routed top (this pass's final stage
and partial sign-off output), output ``build/targets_s6``. Each check has
been seen to fail on a bad input when it was written.

=============================== ============ ============ ======
Target                          Measured     Limit        Result
=============================== ============ ============ ======
tile utilization, M1 to M5      51.13%       47.5 to 48.5 fail
top channels                    0 to 8.05 um 12 um        pass
SLVT share, tile and top        1.53%, 0.25% 35%          pass
tile clock skew, SS and FF      200, 150 ps  88.8 ps      fail
top clock skew, SS and FF       251, 166 ps  88.8 ps      fail
top port offset, SS and FF      247, 161 ps  44.4 ps      fail
flat clock skew, SS and FF      346, 256 ps  88.8 ps      fail
flat port offset, SS and FF     205, 146 ps  44.4 ps      fail
IR drop VDD, tile, top, stack   0.83, 1.06,  1, 2, 3%     pass
                                0.83%
IR drop VSS, tile, top, stack   0.93, 0.92,  1, 2, 3%     pass
                                0.94%
=============================== ============ ============ ======

The tile's insertion delay is 480 ps at SS and 302 ps at FF on its routed
clock; the top's trunk was balanced to the 412 ps of the clock-tree view, so
the tiles' registers sit about 0.25 ns after the top's port registers at SS.
The routed tile's cells (87,261 with 452,603 fill and decap cells left out)
fill 51.1% of the core, against 45.6% at placement: the tree stage's hold
pads and the buffers of the repairs.

The tile's routed clock
-----------------------

The fourth pass's routed tile was read for the length and layers of its
1,640 clock nets (a diagnostic session on ``7_2_route.odb``, not a flow
stage). The clock is routed on M4 and M5 in the global route, yet 62% of its
detailed wire lies on M2 and M3, and 82% of the leaf nets' wire, whose
resistance is about twice M5's. The leaf nets run 1.45 times their
bounding box at the median. Behind the block buffer's clock gates some
leaves of 21 registers span 80 to 107 um, against a clustering diameter of
40 um, since each gate's registers lie along the whole input bus. The tree
is built and balanced on wires estimated on M5, so the routed leaves are
slower than the tree assumed, and most behind the block buffer's gates.
The next pass's tree is to be estimated on M3's resistance and to cluster
its leaves more tightly.

Tried on the fourth pass's placement, to global routing (a build folder of
its own): the tree estimated on M3 and leaves of 10 sinks within 20 um
instead of 20 within 40 um. Against the fourth pass's global route (in
brackets), after repair and the clock balance: port registers within 44.9
ps of their mean at SS, 6 over 44.4 ps (56.5 ps, 171 over), 37.3 ps at FF
(43.9 ps); 75 overflows (133); hold -114.7 ps (-139.3 ps); WNS -331.3 ps
(-320.7 ps); 56 slew misses (37); 13,411 hold pads after the tree (12,331)
and 465 balance buffers (307). The change is in ``flow/cts.tcl`` for the
tile's next pass; whether the routed clock follows is for its detailed
route to show.
