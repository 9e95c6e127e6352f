First pass after placement
==========================

This pass took both levels from placement through clock trees and global
routing with the flow's new stages (``flow/cts.tcl``,
``flow/global_route.tcl``, ``flow/detail_route.tcl``, ``flow/final.tcl`` and
``flow/gds.py``). Detailed routing stopped at both levels before its first
iteration, so neither level has a GDS yet and no full sign-off run was made.

The tile's RTL is that of commit 0f53e84, the top's that of commit 3be65d0,
and the flow scripts those of commit b1bfa58. All stages ran on 8 threads
(the top's last stages on 6) on a machine shared with other jobs.

Tile
----

The tile was placed in run smx_tile-bbdb5c6d (WNS -0.298 ns, TNS -299.5 ns at
SS, 70,329 cells).

Clock tree
~~~~~~~~~~

``scan_en`` reached 11,301 pins as one net, because repair skips a net that
func mode holds constant. Hold repair then rebuilt that net's Steiner tree
after each change and made no progress in 25 minutes. The stage now buffers
``scan_en`` first (513 buffers).

The tree builder put the five memories on a macro tree of their own, 275 ps
ahead of the flops. The stage takes their clock pins off before the tree and
hangs each memory on the nearest register leaf of the same clock afterwards,
2.8 to 8.2 um away.

Hold repair timed the whole design after each buffer and made no progress in
35 minutes on 5,902 endpoints, nearly all of them scan links from one flop to
the next. The stage now pads every input that misses hold by the 10 ps margin
with a chain of buffers where its setup slack leaves room (5,728 inputs,
7,527 buffers), and then runs hold repair on what is left (178 endpoints,
398 buffers). Hold at FF was then met with the margin on placement
parasitics.

With placement parasitics the flops' clock arrives after 386 ps at SS and
257 ps at FF, with a skew of 107 ps and 69 ps (``flow/targets/clock_tree.tcl``
on ``6_cts.odb``). Setup after the tree is -0.312 ns, and utilization rose to
49.4%, mostly from the hold buffers.

Global route
~~~~~~~~~~~~

With a quarter of each layer held back, the router had not cleared its
overflow after 21 extra iterations in 20 minutes. The tile's horizontal
layers inside M1 to M5 are M2 and M4 alone, and the bus band carries about
1,000 wires from edge to edge on them. M5 was 2.4% used. With a tenth held
back and eight extra iterations, the route ended with 244 overflows (M2 84,
M3 104, M4 47, M5 9) and 984 mm of wire.

Repair on global-route parasitics was left out. Each buffer made the router
reroute the nets around it in the congested band, and repair_design had not
finished its first iteration after 12 minutes. Setup on global-route
parasitics is -0.691 ns and hold -0.066 ns.

Top
---

The top was placed against the tile views written from the tile's clock-tree
database (``make views TILE_VIEW_SOURCE=6_cts``) in run smx_top-b61ea48a: WNS
-0.965 ns, TNS -417.4 ns at SS, and -0.329 ns for the top's own part of the
tile buses, with 88,209 cells.

The tree reaches the top's flops after 1.28 ns and the tiles' clk pins after
0.62 ns. With 5% derates on the unshared branches, 9,066 inputs missed hold,
and the 37,142 pad buffers that they called for did not fit the west region
(DPL-0036). The top's hold is left unrepaired for now. Global routing needed
no extra iterations and ended without overflow (1,025 mm of wire). On
global-route parasitics setup is -1.047 ns (the input bus into u_tile3) and
hold -0.547 ns.

The clock path to a flop of the merge shows where the top's latency goes
(SS, placement parasitics, from ``6_cts.odb``). The root net runs from the
west port to the tree's root near the middle of the strip on seven repeaters
and seven delay buffers (808 ps). An unbranched chain of eight buffers in the
register tree, probably placed to balance the registers against the tiles' insertion and
the gated branches, adds 280 ps, and two more repeaters bring the clock back
west to the flop's leaf, which it reaches after 1.66 ns. The root belongs at
the west port, next to the region that holds most of the flops, with the
trunk to the tiles and the east region built as its own branch.

Detailed route
~~~~~~~~~~~~~~

Detailed routing stopped at both levels during pin access with DRT-0073, no
access point, on pin 0 of every memory (``rdata_out[0]`` of both fragment
banks, ``rd_out[0]`` of the statistics cache and of the four result banks).

The kit's ``fakeram_256x64`` and ``fakeregfile_128x64`` have all their pins as
24 nm squares on M4 along the west edge, inside an obstruction that covers M1
to M4 over the whole macro. The floorplan turns the macros (R270 and MXR90) so
that their pins face north. Each pin then lies on a horizontal edge, where an
M4 wire, which runs horizontally, cannot leave it, and where the M4 enclosure
of a via up to M5 runs into the obstruction. Moving the M5 tracks onto the
pins, tried on the tile, did not give an access point either. Unturned
macros, with their pins on a vertical edge, are reached along an M4 track.

The floorplans of both levels therefore stand the macros upright (R0 or MY,
commit f02f95b), which makes the tile's macro row 42 um tall instead of
24.8 um. The tile becomes 246.02 x 107.73 um and the top 1,253.6 x 116.4 um.
On the tile's legalized global placement in that floorplan, the router's pin
access found an access point for all 559 memory pins. At the top the same
step passed the point where the first pass failed without an error, but it
was stopped after 57 minutes before it ended. The tile placed in the upright
floorplan at -0.329 ns (TNS -251.2 ns) on the RTL of this pass, and a global
route of that placement, before any clock tree, ended without overflow.

Early sign-off
--------------

``signoff run signoff/smx_tile.toml --early build/smx_tile/7_1_global_route.odb``
passed lock, placement (taps), exceptions, constrained and sdc.

``signoff run signoff/smx_top.toml --early build/smx_top/7_1_global_route.odb``,
with the tile views written from the tile's clock-tree database, passed lock,
placement, exceptions and sdc, and failed constrained. In the shift and
capture modes, ``sbus_w[178]`` of u_tile1 to u_tile3 is an unconstrained
endpoint. That pin is driven by bit 143 of the western tile's ``sbus_e``,
which has no timing arc in the tile's view, so the tile drives it with a
constant. Why the func mode does not report the same endpoints is not traced
yet. The early run of CI, which takes the tile as its RTL ports, does not see
this.

Stage times
-----------

============================= ============ ============
Stage                         Tile         Top
============================= ============ ============
Placement with repair         45 min       16 min
Clock tree with hold padding  24 min       14 min
Global route                  15 min       4 min
============================= ============ ============
