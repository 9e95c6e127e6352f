Top placement with repair
=========================

The top had been placed without repair, because ``repair_design`` ran for more
than nine minutes without finishing. This run took ``smx_top`` through
placement with repair, ``make smx_top-place THREADS=4`` at commit 4c03139
(run ``smx_top-04755c6a`` in ``runs/runs.csv``). It started from the same
synthesis, floorplan and power grid as the run record Top placement, read the
tile views of 07:39 UTC and placed globally again with the change below.

Why the repair was slow
-----------------------

A copy of the global placement was repaired in an OpenROAD session of its own
with two threads. ``repair_design`` finished after 673 s with 960 buffers and
404 resized cells. It passed the first 82,000 drivers in about a minute and
spent about ten minutes on the last 665, whose nets are short. With a debug
trace of every net, single drivers of that group took 7 to 8 s each, all of
them outputs of the input stage's scan flops, such as
``u_input_stage.port_data[248]``. A
stack sample showed the repair of such a net inside the parasitics estimator,
building a Steiner tree:

.. code-block:: text

   pdr::primDijkstra
   stt::SteinerTreeBuilder::makeSteinerTree
   est::EstimateParasitics::estimateWireParasiticSteiner
   est::EstimateParasitics::updateParasitics
   rsz::RepairDesign::repairNet

The net behind it is ``scan_en``, with 14,426 pins along the whole strip.
``repair_design`` skips it, because func mode holds it at a constant, but the
scan enable pin of every flop that it resizes lies on that net, and the trace
fits the estimator rebuilding that tree after each resize. After the session had buffered ``scan_en``
alone (743 buffers in 11 s), ``repair_design`` on the same placement took
145 s and made the same 960 buffers and 404 resizes.

Besides the clock, four other nets crossed the strip, all of them unbuffered:

======================================== ====== ==========
Net                                      Pins   Length
======================================== ====== ==========
tie-low net of the tile ports            547    1,244 um
tile reset, from ``g_tile_reset[3]``     31     1,154 um
``obus[272]`` to the ``out_valid`` gate  2      1,187 um
``out_valid`` gate to its register       2      1,193 um
======================================== ====== ==========

``repair_design`` skips the tie net, which is constant. The two nets of the
``out_valid`` gate run west and back because the gate was fenced west. The
tile reset net kept a slew of 5 ns at ``u_tile3/rst`` after the repair,
because the tile views set no slew limit on their inputs.

Changes
-------

* Global placement puts the gates that the east tile's output chain drives
  into the east column with the output stage. Synthesis had named the reset
  gate of ``out_valid`` outside ``u_output_stage``, so the floorplan had
  fenced it west. The worst slack after global placement went from -7.78 to
  -6.57 ns.
* The place stage gives each tie load of the top its own tie cell (642 tie-low
  and 6 tie-high cells).
* It buffers ``scan_en`` before ``repair_design``.
* It sets the design's slew limit to the cell libraries' 320 ps. The tile
  views carry no slew limit on their inputs, so ``repair_design`` had left the
  tile reset net with a slew of 5 ns at ``u_tile3/rst``.
* ``repair_design`` then runs at the top as at the tile, before the west fence
  is dissolved.
* Setup repair runs at the top with the bus outputs ``ibus_e`` and ``obus_e``
  of ``u_tile0`` to ``u_tile2`` cut, on the worst 30% of the failing endpoints,
  without buffer removal. Once 1,000 moves are made, each further endpoint
  gets one. The repair buffers are then moved off the tiles again and
  legalized.
* The report adds the worst and total slack of the top's own part of the tile
  buses, timed with the same cut.

The cut keeps the repair on the top's own logic. The input bus crosses three
tiles to reach ``u_tile3`` and misses there by up to 0.9 ns whatever the top
does, because each crossing takes 312 ps in the tile view. With the cut, the
input bus is timed from the top's register to ``u_tile0/ibus_w`` and the
output chain from ``u_tile3`` to the east port register.

Results
-------

The figures come from placement parasitics at the slow corner with ideal
clocks, and hold from the fast corner. "Own part" is the slack with the cut
described above.

=============================== ============= ============= ============= =============
Item                            No repair     Design rules  Full setup    This run
                                (main)        only          repair
=============================== ============= ============= ============= =============
commit                          0e0891f       59a4467       none          4c03139
setup repair                    none          none          all 1,613     worst 30%
                                                            endpoints
WNS at SS                       -7.80 ns      -1.33 ns      -0.86 ns      -0.91 ns
TNS at SS                       -1,247 ns     -576 ns       -324 ns       -364 ns
own part, WNS                   -6.93 ns      -1.33 ns      -0.27 ns      -0.33 ns
own part, TNS                   -805 ns       -287 ns       -41 ns        -73 ns
worst hold at FF                -0.010 ns     -0.010 ns     -0.010 ns     -0.010 ns
placed cells                    84,287        86,601        86,777        86,675
utilization of the core         84.2%         84.5%         84.6%         84.6%
place stage with the report    2.4 min       6.2 min       31.7 min      14.8 min
=============================== ============= ============= ============= =============

The stage time is that of the make run from the global placement to the
picture, with the legalizing and report of the run without repair taken from
its record. In this run the place script took 13.1 minutes and the report and
picture 1.7. The full setup repair ran while the machine had a load of 14 to
18, and the load just after this run was 12 to 16.

Remaining paths
---------------

Through the tile views, the input bus holds the worst slack. Its top part is
the bus register and one inverter, and each tile adds 312 ps.

===================== ====== ========== =========
Endpoints             Count  Worst      Total
===================== ====== ========== =========
``u_tile3/ibus_w``    283    -0.912 ns  -194 ns
``u_tile2/ibus_w``    283    -0.600 ns  -92 ns
``u_tile1/ibus_w``    48     -0.288 ns  -3.7 ns
===================== ====== ========== =========

The top's own part has 830 failing endpoints and -73 ns in all. These are its
worst families:

============================================== ====== ========== =========
Endpoints                                      Count  Worst      Total
============================================== ====== ========== =========
``u_output_stage.out_valid``, reset gate       1      -0.334 ns  -0.33 ns
``u_tile3/rst``                                1      -0.328 ns  -0.33 ns
``u_tile2/rst``                                1      -0.124 ns  -0.12 ns
``u_offset_decoder.u_beat_builder``            212    -0.156 ns  -22.8 ns
``u_stat_sender.slot_data``                    128    -0.156 ns  -17.1 ns
``u_offset_decoder.tracked_top``               116    -0.152 ns  -13.3 ns
``u_stat_sender.tile_group``                   12     -0.149 ns  -0.9 ns
``u_offset_decoder.u_header_fifo``             9      -0.122 ns  -0.9 ns
============================================== ====== ========== =========

The first three start at the merged reset register in the west region and
cross the strip (see below). The others are paths inside the west region,
whose logic was placed by wire length. The top has 18 slew violations left.
Sixteen are on the buffers in front of the tiles' ``scan_en`` pins and two on
the tile reset tree, at 330 and 381 ps.

Tried and dropped
-----------------

* ``scan_en`` set as don't-touch during ``repair_design``. The repair was
  still in its last 665 drivers after about five minutes, because the
  estimator rebuilds the tree of a don't-touch net as well.
* Setup repair with buffer removal, on the placement before the gate change.
  In its first ten moves it took out nine buffers while it worked on the
  ``out_valid`` path across the strip, and the worst slack went from -1.58 to
  -4.31 ns and stayed there for the next 30 moves.
* Setup repair through the tiles, without the cut. In five minutes it made 240
  moves while the worst endpoint stayed on the input bus at ``u_tile3``, and
  it moved the worst slack from -0.91 to -0.81 ns and the total from -579 to
  -575 ns.
* A cut of the same-numbered feed-through arcs. It missed the tag bits, which
  the tile shifts down by one place, so ``u_tile3/ibus_w[285]`` stayed the
  worst endpoint at -0.86 ns.
* A cut at the bus inputs of ``u_tile1`` to ``u_tile3``. The setup check at a
  cut input stays, so one tile crossing remained in the repair.
* Setup repair of all failing endpoints with ``-max_iterations 2000``. The
  limit ends the passes on one endpoint only, and every later endpoint still
  got a move, 3,388 in all. The stage took 31.7 minutes on a machine with a
  load of 14 to 18.

``-max_wire_length``, ``set_max_fanout`` and changes of density or fences were
not tried, because the profile pointed at ``scan_en`` and the four nets above.

Items for other parts of the flow
---------------------------------

* Synthesis merges the clk-domain reset register and the four tile reset
  registers of ``u_reset_clock`` into ``g_tile_reset[3]``, although the RTL
  keeps one a tile. The merged register stands in the west region, so the
  resets of ``u_tile2`` and ``u_tile3`` and the reset gate of ``out_valid``
  cross the strip, about 0.95 ns of buffered wire with the estimated wire RC.
  Even one register a tile would need that crossing from the synchronizer in
  one cycle at ``u_tile3``.
* The tile's ``scan_en`` pin presents 12,792 fF in its view, which suggests
  that the tile's own ``scan_en`` is unbuffered for the same reason as the
  top's was. Each tile's ``scan_en`` pin sees a slew of about 12 ns, and 16 of
  the top's 18 remaining slew violations lie in front of these pins.
* The tile views carry no slew limit on their inputs.

Not run or not checked
----------------------

Hold was not repaired, because the clocks are still ideal. The clock tree,
routing, extraction and sign-off were not run. ``check_floorplan.py`` was not
run again. The number of cells in the tile row is now 413, the tie cells,
repeaters and ``scan_en`` buffers that the soft blockage of the tile row and its
channels admits. The full setup repair in the table was a run of this stage
with the cut at the bus inputs of ``u_tile1`` to ``u_tile3``, ``-repair_tns 100``
and ``-max_iterations 2000``, which was not committed. Its figures were read
again with the report of this commit.
