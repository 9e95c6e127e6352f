Flat timing of the final levels
===============================

``make flat-final`` links ``smx_top`` flat with four copies of ``smx_tile``
from the netlists and parasitics that the sign-off writes
(``build/signoff/NAME/layout/final.v`` and ``parasitics/SS.spef`` and
``FF.spef``). It times every mode of ``constraints/smx_top.sdc`` (func, shift
and capture) at SS for setup and at FF for hold, each in an ``sta`` session
of its own on 4 threads, and writes one summary per mode and corner to
``build/flat_final/``. In func mode it also checks the tile's port budgets
from ``constraints/smx_tile.sdc`` at ``u_tile0`` to ``u_tile3``.

No sign-off run of both levels existed when this record was written, because
detailed routing had not yet completed at either level. The figures below
come from placed databases and from both levels after their clock trees,
written in the sign-off's layout by ``make flat-export`` and timed by the
same target. Once the sign-off outputs exist, you run the target without
arguments::

    make flat-final

The flow scripts are those of commit 4ee7fee. The runs on placed databases
used commit a3b5fcb, which differs only in the wording of the summary and in
the default for clock reconvergence pessimism, which ideal clocks do not use.

How the budgets are measured
----------------------------

Each budget counts from the mean clock arrival at the tile's registers, as
``at_mean_arrival`` in ``/opt/signoff/sdc.tcl`` defines it. The mean is taken
over the tile's edge-triggered registers, macros aside, midway between the
early and late arrival of each register's clock edge. With ideal clocks it
is the clock edge itself. An input's figure is its latest arrival at SS, or
its earliest arrival at FF, after that mean. An output's figure is the output
delay that its required time leaves outside the tile, in the terms of
``set_output_delay``, with the tile's own setup or hold uncertainty added
back because the tile's check subtracts it.

The timer gives no time at a hierarchical pin, so the cut at the tile edge
is taken on the safe side of the wire that crosses it. Late arrivals are
taken at the first cells inside the tile and early arrivals at the driver
outside. Setup required times are taken at the driver inside through each
load outside, and hold required times at the loads outside. A group without
a clocked path reads ``no path``. These are the tied ``obus_w`` of
``u_tile0`` and ``fbus_e`` of ``u_tile3``, and the unconnected ``ibus_e`` and
``sbus_e`` of ``u_tile3``.

Settings
--------

The cell Liberty files are copies in which the clock gates' enabled fall arc
has lost its condition, as in the sign-off's timing. The common clock path's
pessimism is kept (``FLAT_FINAL_CRPR=0``). With its removal, the session on
both clock trees outgrew 12 GB in eight minutes at SS and stopped with
``bad_alloc`` under the memory cap. Without it, a session on the clock trees
takes about six minutes. Hold inside the tiles is therefore pessimistic by up to a
tenth of the shared clock latency, and the tile's own sign-off remains the
judge of it.

Inputs
------

====================== ================================== ================================== ===========
Run                    Tile                               Top                                Clocks
====================== ================================== ================================== ===========
first placement        placement of the Flat timing       placement without repair           ideal
                       record (69,931 instances)          (84,295 instances)
current placement      run smx_tile-bbdb5c6d, placed      run smx_top-b61ea48a, placed       ideal
                       (70,332 instances)                 against that tile's views
clock trees            run smx_tile-bbdb5c6d after its    run smx_top-b61ea48a after its     propagated
                       clock tree                         clock tree
====================== ================================== ================================== ===========

Wires are estimated from placement, one set for both corners. The placed
runs leave 785 and 801 loaded drivers without parasitics. 781 of them are the
outputs of the clock gates, whose ideal clock nets the estimate leaves out,
so these runs used ``FLAT_FINAL_MAX_UNANNOTATED=2000`` and
``FLAT_FINAL_CLOCKS=ideal``. The run on the clock trees annotates every
loaded driver. It was made with::

    make flat-export FLAT_EXPORT_DIR=build/flat_final_dev/export_tree \
      FLAT_EXPORT_TILE_ODB=build/flat_final_dev/smx_tile_6_cts.odb \
      FLAT_EXPORT_TOP_ODB=build/flat_final_dev/smx_top_6_cts.odb
    make flat-final FLAT_FINAL_SOURCE=build/flat_final_dev/export_tree \
      FLAT_FINAL_DIR=build/flat_final_dev/tree FLAT_FINAL_MAX_UNANNOTATED=2000

Results on the clock trees
--------------------------

The tiles' registers see the clock 1.12 to 1.34 ns after the edge at SS and
0.80 to 1.06 ns at FF. The table gives the worst slack of each segment in ns.

============================ ======= ======= ======= ======= ======= ======= ======= =======
Segment                      SS                                FF
---------------------------- ------------------------------- -------------------------------
\                            tile0   tile1   tile2   tile3   tile0   tile1   tile2   tile3
============================ ======= ======= ======= ======= ======= ======= ======= =======
input bus into the tile      -0.642  -0.880  -1.287  -1.594  +0.300  +0.289  +0.469  +0.496
output chain from the tile   +0.131  +0.299  +0.638  +0.892  -0.396  -0.392  -0.556  -0.587
statistics bus into the tile -0.332  +0.171  -0.021  +0.083  +0.409  -0.186  -0.016  -0.168
fragment bus out of the tile +0.735  -0.314  -0.138  -0.247  -0.623  +0.205  +0.018  +0.157
inside the tile              -0.451  -0.470  -0.467  -0.476  -0.101  -0.121  -0.118  -0.134
============================ ======= ======= ======= ======= ======= ======= ======= =======

In func mode the whole design has WNS -1.594 ns and TNS -11,981 ns at SS and
a worst hold slack of -0.623 ns at FF. The top's own paths reach -0.590 ns
at SS and -0.610 ns at FF. Shift and capture modes meet setup everywhere at
SS and share the func mode's worst hold slack at FF.

The next table gives each port group's worst figure over the four tiles and
the number of tiles that miss the budget.

======== ====== ======== ========= ====== ======== ========= ======
Group    Port   Budget   Measured  Miss   Budget   Measured  Miss
                max, ns  SS, ns           min, ns  FF, ns
======== ====== ======== ========= ====== ======== ========= ======
ibus_w   input  0.400    2.160     4      0.020    0.219     0
ibus_e   output 0.358    1.487     3      0.000    -0.218    3
obus_w   input  0.360    0.746     2      0.020    -0.161    3
obus_e   output 0.370    0.471     1      0.000    -0.569    4
sbus_w   input  0.400    0.882     3      0.020    -0.163    3
sbus_e   output 0.400    0.642     3      0.000    -0.198    3
fbus_e   input  0.400    0.663     3      0.020    -0.025    1
fbus_w   output 0.400    0.807     3      0.000    -0.607    2
rst      input  0.400    1.430     4      0.020    0.553     0
======== ====== ======== ========= ====== ======== ========= ======

26 of the 32 groups with a path miss at SS and 19 at FF, so ``make
flat-final`` fails on this input.

Results on the placed levels
----------------------------

The first placement reproduces the setup and hold figures of the Flat timing
record to the picosecond in func mode. Its budgets miss in 30 groups at SS
and 5 at FF.

On the current placement the input bus reaches -0.061, -0.449, -0.835 and
-1.220 ns at ``u_tile0`` to ``u_tile3``, the output chain -0.395, -0.057,
+0.268 and +0.601 ns, and the whole design has WNS -1.220 ns. The budgets
miss in 21 groups at SS. The 5 misses at FF, by 2 and 3 ps, are outputs that
feed a register directly, where the safe cut leaves out the wire outside the
tile and only the register's hold time remains.

Failing inputs
--------------

Each of these inputs makes ``make flat-final`` fail. The tightened budget
is a copy of ``constraints/smx_tile.sdc`` with ``rst`` at ``-min 120``
instead of 20, given by ``FLAT_BUDGET_SDC`` and timed at FF on the first
placement.

========================================= ==========================================================
Input                                     Outcome
========================================= ==========================================================
no sign-off outputs yet                   ``flat: missing build/signoff/smx_tile/layout/final.v``
                                          in every session
tile netlist without module ``smx_tile``  black box for ``u_tile0``, link failed
tile netlist with port ``rst`` renamed    ``instance u_tile0 port rst not found``, link failed
first placement, default limit of 20      801 loaded drivers without parasitics
clock trees, pessimism removed, 12 GB cap ``std::bad_alloc``, session failed
tightened budget of ``rst``               four lines ``rst input min 0.120 0.087 FAIL``, 9 misses
                                          instead of 5, exit status 2
========================================= ==========================================================

Not run
-------

The run on the sign-off's netlists and extracted parasitics, which is the
purpose of the target, waits for both levels to be routed and signed off.
The typical corner is not timed, and the common clock path's pessimism was
not removed in any flat run.
