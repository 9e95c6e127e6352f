Tile timing, third placement
============================

The tile at commit 0e0891f, which adds three unplaced commits to the second
placement, misses 0.888 ns at SS by 0.298 ns after placement. Its worst path
ran from the block buffer's head beat select through lane S1. This round
changes only the RTL under ``rtl/tile`` and keeps the latency of 20 cycles,
the full rates and the results of the reference model.

Changes
-------

* The block buffer registers each lane's row for the next slice a cycle
  ahead. The row comes from the head beat moved on by the slice being
  issued, or from the next beat, which is taken from the input bus when it
  is being captured in that cycle. Lane S1 therefore starts from flops.
* The block buffer also registers the next slice's row and start bits, the
  head beat's flags, whether the slice opens a local index in its first row
  and whether a start follows in rows 1 to k. Each lane gets its own one-hot
  statistics select from its own copy of the pending flush.
* The block buffer tests the passing beat's starts for the end of the open
  segment without the row mask, because the decoder sets starts only for
  rows inside the beat.
* The statistics cache reads the first and second prefetch entries through
  registered one-hot selects and registers the refill split.
* Lane S1 compares the gradient's top byte with the dot's directly.
* The fragment store makes its forwarding compares a stage early and finds
  the highest spill bit of a finished sum in a tree.
* The segmented reduction compares the raw term exponents.
* The output buffer resets only the slot's valid bit.

Scaling each value as its beat is captured was not done. One scaler takes
about 580 cells in LVT synthesis, so sixteen of them at the write side add
about 7,000 cells and take the tile past the 78,000 cells that its sign-off
allows. The row selects ahead of S1 were the larger part of the path in any
case.

Each change passed the unit benches, the tile bench (14 of 14) and the top
bench (15 of 15) with latency 20 and rates of 16, 16, 8 and 8, and Verilator
lint without new warnings. The four-state check of the top passes. The block
buffer gives the same slices as the one at 0e0891f in two million random
cycles with legal starts, compared cycle by cycle outside the repository.

Result
------

Each run is ``make smx_tile-place THREADS=4`` on the commit named.

============ ============== ============== ==============
Figure       0e0891f        4f3c58a        ef130c5
============ ============== ============== ==============
WNS at SS    -0.298 ns      -0.256 ns      -0.258 ns
TNS at SS    -299.5 ns      -243.2 ns      -196.0 ns
Hold at FF   +0.000 ns      +0.002 ns      +0.001 ns
Cells        70,329         74,309         74,757
SLVT cells   3.4%           1.0%           1.1%
============ ============== ============== ==============

The run at ef130c5 is ``smx_tile-3b0478d6`` in ``runs.csv``. The block
buffer grew from about 7,000 to 11,000 cells, which leaves about 3,200
cells below the allowed 78,000.

============================================ ============ ============
Path family                                  0e0891f      ef130c5
============================================ ============ ============
input bus crossing, ``ibus_w`` to ``ibus_e`` -244 ps      -258 ps
output chain, ``obus_w`` to ``obus_e``       -210 ps      -219 ps
lane S4 rounding                             -74 ps       -182 ps
lane S2 exp2 of the fraction                 -140 ps      -175 ps
fragment store F2 alignment                  -203 ps      -140 ps
fragment queue                               -155 ps      -132 ps
lane S1 difference                           -298 ps      -86 ps
statistics cache refill count                -193 ps      -86 ps
segmented reduction                          -155 ps      -90 ps
output slot                                  -140 ps      +33 ps
============================================ ============ ============

The crossings now set the worst slack. In both, the cell that leaves the
tile drives the whole width of the tile without a repeater. The input
bus's feedthrough buffer stands at the west pin and drives 63 fF to the
east pin with a slew of 887 ps, and the output chain's OR gate, a NAND2x1,
drives 24 fF with a slew of 310 ps. Repair in the flow has to buffer these
port nets, which the RTL cannot do.

Inside the tile the worst paths are lane S4's product add and rounding (20
gates), lane S2's exp2 of the fraction, whose register stands 120 ps of
repeaters away from its logic, and the fragment store's loop through the
alignment and the 54-bit add. Next steps that were judged but not placed
are to register the lane's gradient row without the pass select from the
bus, to take the window's pair decode from the next beat without the bus
capture, and to move the negation of the log-sum-exp out of the
statistics conversion's second stage.
