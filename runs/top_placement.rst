Top placement with fences
=========================

This run took ``smx_top`` through placement with ``make smx_top-place
THREADS=4``, after the first top run had failed in detailed placement. The
top read the tile views of 07:39 UTC (``build/smx_tile/views``), and the
top's synthesis gave the same 78,482 cells as before.

Cause
-----

The top's cells could stand anywhere in the core outside the tiles, and the
four tiles cover 79% of the 1,467 um strip. Global placement treated the
tiles as fixed cells inside one bin grid over the whole strip, left 3,925
cells over them and diverged at an overflow of 0.250. Repair then buffered
the long nets that this spread had made, and detailed placement could not
find rows for 5,293 of the cells within its search window.

Fix
---

The flow now keeps the top's own logic where the plan puts it:

* The floorplan fences every top cell except the output stage and its port
  drivers into the west region (an exclusive region and group, 77,830
  cells).
* Global placement of the top runs by wire length at a density of 0.80,
  because the west fence holds 71.6% with the placer's padding.
* After global placement the output stage is fenced into the east column
  with the inverters that drive ``out_data`` and ``out_valid`` (546 cells),
  a soft blockage covers the tile row and its channels, and the tiles get
  keep-outs of 0.54 um. The first run of this fix left the inverters in the
  west fence, 1,200 um from their ports, and read a worst slack of
  -16.76 ns on ``out_data[67]``.
* Before legalizing, the west fence is dissolved, because the legalizer
  anneals the cells of a group and had not finished the 78,103 cells of the
  west fence after four minutes. The cells stay where global placement put
  them, and the legalizer moved none of them into the tile row.
* Repair buffers that stand over a tile are moved to the nearest edge of the
  tile row, and each joins the fence around it.
* The top skips repair in this stage, both ``repair_design`` and
  ``repair_timing``.

The output stage, the blockages and the tile keep-outs are made after global
placement for two reasons. The placer counts every blockage in the core
against each fence. With the channel blockage and an empty top level, it
stopped at once:

.. code-block:: text

   [INFO GPL-0019] Utilization:                   -16.486 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

With the output stage on the top level but the tiles' keep-outs still in the
floorplan, the west fence read a utilization of -18.2%, got a bin grid of 4
by 2, and its overflow stayed at 1.25 for more than 1,000 iterations.

The top no longer places timing-driven, because the placer's virtual repair
ran for eleven minutes without finishing its first pass over the 82,665
nets. Without it, global placement ended in 330 iterations at an overflow
of 0.099 in the west fence:

.. code-block:: text

        329 |   0.0987 |  6.247208e+05 |          |  6.98e-07 |  west

Check after global placement
----------------------------

The three inputs ``sbus_w[178]`` of ``u_tile1`` to ``u_tile3`` are the top
tag bit of the shared slot, which the tile to the west drives with a constant.
The tile's timing view has no arc to that output, so the input has no
arrival. The check now passes an unconstrained endpoint only when it is an
input of a macro and the pin that drives its net has no timing arc, as a tie
cell's output or a block's constant output has. It names every other
unconstrained endpoint as a failure. On this run it printed:

.. code-block:: text

   check: note: u_tile1/sbus_w[178] is driven by u_tile0/sbus_e[143], which has no timing arc
   check: 3 macro inputs on constants, 0 other unconstrained endpoints
   check: 0 failures in 5_1_global_place

The rule was run once on the earlier global placement with the output delays
of ``out_valid`` and ``out_data`` removed from a copy of the constraint file.
The check then failed on the 273 output ports and still passed the three
tile inputs.

Tiles and bus pins
------------------

``check_floorplan.py`` now also checks that each tile stands in ``R0`` and
that every point-to-point wire between neighbouring tiles runs straight. The
four tiles are ``R0`` at the same height with channels of 8.05 um, and
2,385 of the 2,637 wires between neighbours run straight. The shared slots do
not:

.. code-block:: text

   check_floorplan: FAIL 45 wires from u_tile0/fbus_e to u_tile1/fbus_w are not straight, fbus_e[123] to fbus_w[164] among them
   check_floorplan: FAIL 39 wires from u_tile0/sbus_e to u_tile1/sbus_w are not straight, sbus_e[105] to sbus_w[140] among them

The top moves the shared slot up by one private slot from tile to tile
(``sbus_e[143:105]`` to ``sbus_w[178:140]``, ``fbus_w[208:164]`` to
``fbus_e[167:123]``), while the tile's pin plan puts each bit's east pin at
the height of the west pin with the same index. These 84 wires in each
channel therefore need a jog of 35 or 41 pin heights. The pin plan has to
pair these bits by their place on the bus, which changes the tile.

Results
-------

The figures come from placement parasitics at the slow corner with ideal
clocks, and hold from the fast corner. The first run's timing is that of its
hand-legalized copy.

=============================== ======================== ========================
Item                            First run                This run
=============================== ======================== ========================
global placement                timing-driven, 25 min    by wire length, 3.2 min
overflow                        0.250, diverged          0.099 in the west fence
HPWL after global placement     1,993,058 um             624,721 um
repair buffers                  15,156                   none, repair skipped
detailed placement              failed on 5,293 cells    legal, no failure
largest legalizing move         not reached              14.8 um
cells in the tile row           3,925 over the tiles     0
placed cells                    84,287                   84,287
utilization of the core         39.8% outside the tiles  84.2% with the tiles
WNS at SS                       -12.44 ns                -7.80 ns
TNS at SS                       -25,033 ns               -1,247 ns
worst hold at FF                not read                 -0.010 ns
=============================== ======================== ========================

The make run took 8.5 minutes from the floorplan to the picture, of which
the power grid took 1.9, global placement 3.2, the checks 0.6, legalizing 1.3
and the report 1.1. Synthesis was not part of it, because its output had not
changed.

The worst paths now cross the strip on nets that no repair has buffered:

=============================================== ================================= ==========
Startpoint                                      Endpoint                          Slack (ns)
=============================================== ================================= ==========
``u_tile0``                                     ``u_output_stage.out_valid``      -7.80
``u_reset_clock.g_tile_reset[3].tile_reset``    ``u_tile3``                       -2.34
``u_reset_clock.g_tile_reset[3].tile_reset``    ``u_tile2``                       -2.15
=============================================== ================================= ==========

Both kinds run from the west region to the far tiles or to the east column,
so they need the repeaters that the channels are kept for, or registers
near their loads. The register ``g_tile_reset[3]``, which reaches
``u_tile2`` and ``u_tile3``, stands at x = 80.6 um, about 775 and 1,070 um
west of those tiles.

Not run or not checked
----------------------

Repair at the top was not run. ``repair_design`` ran for more than nine
minutes on the placed top without finishing, in two runs with two and four
threads, so the place stage skips it at the top, and the slack above is the
slack of unbuffered nets. Setup repair was skipped on purpose. The step that
moves repair buffers off the tiles was tested on a copy of the floorplan with
two hand-placed buffers, and it has not yet seen real repair buffers. Hold
was read with ideal clocks only. The clock tree, routing, extraction and
sign-off were not run, so no DRC count exists. The top used the tile views of
07:39 UTC while the tile is being reworked, so every figure that crosses a
tile is an estimate. ``check_floorplan.py`` fails on the 252 bent wires of
the shared slots, as described above.
