Tile timing, second placement
=============================

The first placement of the tile missed 0.888 ns at SS by 0.653 ns. Its two
worst path families were the statistics conversion in the statistics cache
and the path from the block buffer's read index to the lanes' first stage:

.. code-block:: text

   Startpoint: u_stats_cache.raw_lse[6]$_DFFE_PP_
   Endpoint: u_stats_cache.g_queue_bank[1].g_entry[3].value[56]$_DFF_P_
                               -653.0   slack (VIOLATED)

The block buffer path spent about 300 ps buffering the read index out to
its multiplexers, about 300 ps in the multiplexers and about 600 ps in the
lane's scaling and subtraction. The latency of 20 cycles leaves no spare
cycle on that path, so it was shortened rather than pipelined.

Changes
-------

* The statistics conversion has a register after the log2(e) product. The
  prefetch queue converts values ahead of the lanes, so the extra cycle costs
  no rate.
* The block buffer selects the head beat with one-hot copies of the read
  index, one for each 16-bit word, and picks each lane's row with one-hot
  selects decoded a cycle ahead, in place of the shared rotator.
* Lane S1 subtracts L in a carry-save step ahead of one adder and limits the
  alignment shifts to the 23 amounts that can occur.

The unit benches, the tile strip smoke test and the top-level bench passed
after each change.

Result
------

The placement ran on the RTL at commit 471fd24. The flow's report step
stopped on an unrelated edit in progress in ``flow/place.tcl``, so the
figures come from ``flow/report.tcl`` run unchanged on a copy of the placed
database.

============ ============== ===============
Figure       First          Second
============ ============== ===============
WNS at SS    -0.653 ns      -0.321 ns
TNS at SS    -563.4 ns      -286.3 ns
Hold at FF   +0.003 ns      +0.003 ns
Cells        71,139         69,928
SLVT cells   1.8%           4.2%
============ ============== ===============

.. code-block:: text

   Startpoint: u_block_buffer.word_entry[79]$_SDFFE_PP0P_
   Endpoint: g_lane[3].u_lane.s1_difference[24]$_DFF_P_
                               -320.6   slack (VIOLATED)

The lane's first stage is still the worst path (about 390 ps of row
selection, 150 ps of fanout, 330 ps of scaling and shift, 180 ps of final
add). Next come the input bus and output chain through the tile (-259 and
-208 ps), which follow from the tile being 289 um wide, the block buffer's
end-of-segment flag from the input bus (-240 ps) and lane S2 (-239 ps). Three
later commits (lane S2 and the statistics cache's lane selects) were not
placed. The next step for S1 is to scale each value as its beat is captured,
which moves the product out of the lane's first stage.
