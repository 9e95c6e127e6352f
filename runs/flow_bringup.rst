Flow bring-up
=============

The flow was first run on a small scratch tile with the real port list, one
statistics cache and two fragment banks, and then on the RTL of both levels
as it stood in the work tree. This record keeps the faults that the first
runs showed and what was changed for each.

Synthesis stalled in ABC
------------------------

Yosys's own ``abc -D`` script stopped the first tile synthesis for more than
eight minutes in one module, the 55-bit constant product of
``smx_stat_convert``:

.. code-block:: text

   27.7. Extracting gate netlist of module `\smx_stat_convert$smx_tile.u_stats_cache.g_convert[1].u_convert'

That script runs ``&fraig -x`` and ``scorr`` before mapping, and both are
slow on wide XOR trees. ``flow/abc.script`` maps with ``&dch`` and ``&nf``
only, then buffers and sizes. The whole tile then took 84 s in ABC.

Global placement repaired the whole tile twice
----------------------------------------------

With ``-timing_driven`` alone, the placer kept its repairs (``keep resizer
changes at: 1``) and rebuffered every net at two overflow points. On the
80,000-cell tile the first of them ran for more than ten minutes:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0038] Inserted 2378 buffers in 1043 nets.
        29200 |     +2.7% |    2033 |     5930 |     44148

The placer's repairs are now virtual (``-keep_resize_below_overflow 0``) and
it reweights nets once, at an overflow of 0.30. The place stage repairs the
design once, after global placement.

Cells in repair went unpowered
------------------------------

The first check after global placement failed on 21,550 items, every one a
buffer that the timing-driven placer had added:

.. code-block:: text

   check: supply: place19754/VDD is not on a POWER net
   check: 21550 failures in 5_1_global_place

Global placement now ends with ``global_connect``. Because cells are not yet
on rows at that point, the grid check there uses ``-floorplanning``.

Turned macros had no supply vias
--------------------------------

The statistics cache and the fragment banks are turned by 90 degrees, so
their M4 supply bars run parallel to the M5 straps, and pdngen found nothing
to join:

.. code-block:: text

   [WARNING PDN-0232] The grid "macros - u_cache.u_macro" (Instance) does not contain any shapes or vias.
   [ERROR PDN-0233] Failed to generate full power grid.

The bars repeat every 0.768 um, VSS at 0.048 um and VDD at 0.432 um from
the turned macro's west edge. The straps now use a pitch of seven bar periods
(5.376 um) with the VSS strap 0.384 um before the VDD strap, and the
floorplan moves each macro east until its bars lie under the straps. The
upper fragment bank and the north result banks use ``MXR90`` rather than
``R90``, because only that turn keeps the bars at the same phase. After the
change both nets pass ``check_power_grid``.

Tile parameters in the top netlist
----------------------------------

Yosys wrote the blackboxed tile with its parameter values, which OpenROAD's
Verilog reader does not take:

.. code-block:: text

   [ERROR STA-0171] build/smx_top/1_synth.v line 744468, syntax error

The netlist is now written with ``-defparam`` and the ``defparam`` lines are
removed, so the tiles are plain instances of the hardened view.

Checks of the flow
------------------

The check after global placement was run once on a constraint file with the
output delays of ``obus_e`` removed and one exception on a missing port. It
failed as it should:

.. code-block:: text

   check: constraint: [WARNING STA-0366] port 'no_such_port' not found.
   check: constraint: [WARNING STA-0471] no valid objects specified for -from.
   check: timing: Warning: There are 273 unconstrained endpoints.
   check: 3 failures in 5_1_global_place

``flow/check_floorplan.py`` was run once on a copy of the globally placed
tile with the statistics cache turned to ``R90`` and the east pin of
``ibus_e[7]`` moved up by 0.48 um. It exited with status 1:

.. code-block:: text

   check_floorplan: FAIL statistics cache u_stats_cache.u_ram.u_macro has its pins south
   check_floorplan: FAIL ibus_w[7] and ibus_e[7] lie at different heights
   check_floorplan: smx_tile FAILED with 2 failures

On the unchanged database it passes.

CI target
---------

``make BUILD_DIR=build/ci ci-flow`` ran once from an empty build folder on
the tile's RTL of 08:24 UTC and passed in about 17 minutes. Synthesis took
1.7 minutes, the power grid 1.3, global placement 12.2, and the checks about
one. The tile had 66,601 cells after synthesis and a 288.47 x 90.45 um
outline, and ``check_floorplan.py`` found eight chains of 1,315 flops.
