First placement of both levels
==============================

This run took the RTL of both levels through synthesis, scan, floorplan,
power grid, global placement, repair and detailed placement. The tile was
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

Not run or not checked
----------------------

The clock tree, routing, extraction and sign-off were not run, so no DRC
count exists. Hold was read with ideal clocks only. The tile's views for the
top were written from this placed database, one corner per session, from the
constraint file without ``set_driving_cell``.
