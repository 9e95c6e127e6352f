First placement of both levels
==============================

This run took the RTL of both levels through synthesis, scan, floorplan,
power grid, global placement, repair and detailed placement. The tile
completed every stage. The top failed in detailed placement after repair, and
its figures below come from its global placement, legalized by hand without
repair. The tile was
synthesized from the work tree at 07:05 UTC and the top at 07:40 UTC, both
with edits of the RTL owners still in progress, so the figures describe the
flow and the size of the design at that time, not a frozen netlist. Timing
comes from placement parasitics at the slow corner, with the 30 ps setup
uncertainty and the 5% derates of the constraint files, and with ideal
clocks. The SRAM views are typical only, so every figure that crosses a macro
is an estimate.

Cell counts per unit
--------------------

Synthesis keeps the hierarchy until the counts are written, so each unit is
counted on its own. The full tables are ``sizing_smx_tile.csv`` and
``sizing_smx_top.csv``.

==================== ===== ======= ======= ==================
Unit                 Count Cells   Flops   Cell area (um2)
==================== ===== ======= ======= ==================
lanes                4     19,202  1,556   2,421
statistics cache     1     13,127  3,380   1,865
block buffer         1     8,129   2,334   1,228
fragment store       1     7,354   1,125   995
output buffer        1     6,590   1,409   899
segmented reduction  1     3,928   260     483
LSE/dot conversion   2     3,772   0       464
exp2 of a fraction   4     3,123   0       350
stations and top     3     1,742   520     240
tile total                 66,972  10,584  8,944
==================== ===== ======= ======= ==================

The tile has 2.6 times the planned 26,000 cells and is above the 52,000 of
the locked limits. The top has 78,482 cells (14,275 flops), against 18,000
planned, with the statistics sender, the fragment FIFOs and the finalizers as
its largest units.

Tile
----

The outline follows from the cell area after scan (9,740 um2), a growth of
12% in placement, the macros (1,264 um2) and a utilization of 48%. The height
is set by the pin band: 958 pin heights at 0.064 um above a macro row of
24.8 um give 88.3 um of core, so the core is 287.3 um wide.

============================ ===================================
Item                         Value
============================ ===================================
outline                      289.44 x 90.45 um
placed cells                 71,139 (taps and repair included)
cell area                    10,216 um2
utilization                  45.3% (cells, taps and macros)
scan chains                  8, of 1,312 or 1,313 flops
SLVT cells                   1.8%
global placement overflow    0.100
WNS at SS                    -0.653 ns
TNS at SS                    -563.4 ns
worst hold at FF             +0.003 ns (ideal clocks)
============================ ===================================

The growth in placement was 4.9%, not 12%, so the tile came out at 45.3%
rather than 48%. The next floorplan should use the measured figure.

The worst paths, by kind:

=========================== =========================================== =========
Kind                        Worst endpoint                              Slack (ns)
=========================== =========================================== =========
register to register        statistics queue entry, from ``raw_lse``    -0.653
input bus crossing          ``ibus_w[21]`` to ``ibus_e[21]``            -0.269
input to register           ``ibus_w[276]`` to the block buffer          -0.241
register to output          ``sbus_e[140]``                             +0.024
=========================== =========================================== =========

The register path runs through about 33 cells of the 55-bit constant product
and shift of ``smx_stat_convert`` in one cycle, beyond the 20 to 25 levels
that the clock allows. The input bus crossing misses because the tile is
nearly three times as wide as planned, while the constraint file budgets
100 ps for the crossing of one tile. Repair stopped with these lines:

.. code-block:: text

   final |  7 | 2656 | 47 | 3 | 36 | +0.2% | -655.301 | -967612.3 | -566773.1 | 2345 | u_stats_cache.g_queue_bank\[1\].g_entry\[3\].value\[56\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The check after global placement found no failures, and
``check_floorplan.py`` passes on the placed tile. The report step of this run
was interrupted, and make removed the placed database with it. The database
was read back from the placed DEF of the same run, and the report, the
picture and the views were made from that copy.

Top
---

The top reads the tile's abstract and its two timing views. Its west region
is sized for the top's cells and the four result banks at 55%, and the east
column holds the output stage.

============================ ===================================
Item                         Value
============================ ===================================
outline                      1,466.86 x 99.09 um (14.8:1)
west region                  258.7 um
tiles                        289.44 um wide, channels of 8.0 um
result banks                 two south (``R270``), two north (``MXR90``)
pins                         302 west, 281 east, 85 north
placed cells                 84,287 (no repair)
cell area                    12,018 um2
utilization                  39.8% of the core outside the tiles
global placement overflow    0.250 (reverted after divergence)
WNS at SS                    -12.44 ns (no repair)
TNS at SS                    -25,033 ns (no repair)
============================ ===================================

Global placement diverged and went back to its best snapshot, with 3,925
cells still over the tiles:

.. code-block:: text

   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  379 overflow: 0.250 HPWL: 1993057871

Repair then added 15,156 buffers on the long nets along the strip, and
detailed placement could not place them within its search window:

.. code-block:: text

   [INFO RSZ-0038] Inserted 15156 buffers in 2523 nets.
   [INFO DPL-0034] Detailed placement failed on the following 5293 instances:
   [ERROR DPL-0036] Detailed placement failed.

To see whether the cells fit at all, the global placement was legalized by
hand with a search window of 4,000 sites and 400 rows, and no repair. That
placement is legal and is the one in ``smx_top_place.png``. Its slack has no
buffering and says only that the strip's long nets need it.

The check after global placement failed on three inputs that the top ties
off, ``sbus_w[178]`` of ``u_tile1`` to ``u_tile3``, which are unconstrained
endpoints:

.. code-block:: text

   Warning: There are 3 unconstrained endpoints.
     u_tile1/sbus_w[178]

The chains of this run were 1,777 to 1,779 flops long, because the west and
east parts were balanced apart. The stitching now balances them together;
on a copy of this global placement it gave eight chains of 1,778 flops and
``check_floorplan.py`` passed.

Not run or not checked
----------------------

The clock tree, routing, extraction and sign-off were not run, so no DRC
count exists. The top's repair and detailed placement in the flow did not
complete, and the top's hold was not read. Hold was read with ideal clocks only. The tile's views for the
top were written from this placed database, one corner per session, from the
constraint file without ``set_driving_cell``.
