Clock tree of the tile
======================

This record covers the tile's clock-tree stage (``flow/cts.tcl``) on the
sixth pass's placed tile (``build/smx_tile/5_2_place.odb``, run
smx_tile-28f91758-c759). The committed stage and the new one each ran on a
copy of that database in a build folder of their own, and the new tree also
went through the global-route stage. Figures are at SS and FF on placement
estimates, with clock wires estimated on M3 and the SDC's 5% derates and
uncertainty, unless the global route or TT is named. TT figures come from a
session with that corner alone.

Cause
-----

The committed stage gave the sixth pass's figures again: port registers
42.2 ps from their mean at SS after the tree, and 13,411 hold pads for 7,031
inputs. Its tree was split at the root. The tree builder put the 146 clock
gates on a macro tree of their own, put six delay buffers in front of the
register tree, and built a tree of two or three levels below every gate::

    u_sbus_station.second_value[0]      port, wire buffer, delaybuf_31..36, 8 levels
    u_block_buffer.g_entry[7].data[35]  port, wire buffer, 4 levels, gate, 3 levels

A path between a gated and a free register, or between the registers of two
gates, shared only the first one to five stages. The derates then acted on
nearly the whole insertion delay (275 ps at FF) and took about 36 ps from its
hold slack. Scan links are stitched by location, so they cross these trees
all the time. At FF, before padding, 7,197 inputs were short of the 10 ps
margin:

============================================ ======= ==============
Inputs short of 10 ps at FF, committed stage Inputs  BUFx2 at 12 ps
============================================ ======= ==============
scan links between two gates' registers      3,993   5,636
scan links between gated and free registers  1,368   3,085
scan links between free registers              368     416
data inputs of gated registers (input bus)   1,388   2,764
data inputs of free registers                   72     186
============================================ ======= ==============

Corner mixing is not the cause. A session with the fast corner alone found
7,197 such inputs, and the flow's session with both corners 7,224. The tile
has no generated clock.

The gates' trees are also why the port registers came out late once routed.
Each of the block buffer's eight entry gates drives 292 registers along the
whole input bus, so its tree spanned the tile, and the sixth pass's first
global route put the port registers up to 106.6 ps from their mean at SS.
The worst clock slew at TT (71.1 ps, 20 pins over 60 ps, already on
placement estimates) sits on the fragment store's leaf, which also carried
both clock pins of one memory bank.

Fix
---

- Every clock gate is copied for each group of up to 12 of its registers
  within 20 um, at the group's centre, with the gate's enable and test
  enable. The free registers get leaf buffers for groups of up to 10 within
  20 um, and each memory clock pin a buffer of its own. The 146 gates gave
  772 copies, and 958 leaf buffers were placed.
- A BUFx16f at the clk pin drives the tree. The tree builder reaches only the
  leaf drivers (``-no_insertion_delay``, the leaf nets skipped), so every
  register is eight or nine buffers from the pin.
- Each leaf driver takes the size (ICGx2 to ICGx5, BUFx4 to BUFx12f, or BUFx2
  to BUFx8 for a memory) whose loads' mean arrival at SS lies nearest to the
  median. The leaf groups then lie from -25.0 to +39.5 ps of 360.6 ps.
- The gate enables, which now reach every copy, are buffered on estimated
  parasitics. In the first trial they were buffered before any estimate, one
  entry enable stayed on an INVx1 for 42 loads (874 ps of slew), and the clock
  gating check read -403.7 ps.
- The leaf drivers are legalized before the tree is built, and the stage stops
  if a clock pin is left without a net. In a trial without the legalization,
  the tree builder dropped a gate copy that shared its place with another
  sink, and its four registers had no clock. The check counts 1 pin on that
  trial's database and 0 on the final one.
- Hold pads are counted at each corner (12 ps a BUFx2 at FF, 22 ps at SS)
  rather than from the worst slack at the FF step, and the short loads of one
  net share the chain that they all need.
- The port-register balance after the tree runs only when a register lies
  outside 44.4 ps. On this tile it would have added 67 buffers and taken the
  worst from 22.3 to 27.8 ps at SS.

Results
-------

================================================ ================ ================
Tree stage, same placed tile                     committed stage  new stage
================================================ ================ ================
port registers from mean after the tree, SS / FF 42.2 / 32.3 ps   22.3 / 21.0 ps
port-register balance buffers                    56               none
port registers from mean at the end, SS / FF     36.6 / 29.5 ps   22.3 / 21.0 ps
port registers from mean at TT                   31.8 ps          20.1 ps
mean port-register insertion, SS / FF            432.6 / 278.7 ps 363.6 / 242.7 ps
all clock pins at TT                             294.5 to 376.3   260.1 to 312.8
worst clock slew at TT                           71.1 ps, 20 over 40.6 ps, none over
setup WNS after the stage's repair               -167.3 ps        -167.9 ps
inputs padded for hold                           7,031            5,114
hold pad buffers                                 13,411           4,842
hold repair buffers                              526              515
================================================ ================ ================

The global-route stage (``flow/global_route.tcl``) on each tree, which
routes, repairs slew and load, routes again, and balances the port registers
on the routed estimate:

================================================ ================== ==================
Global route                                     sixth pass         new tree
================================================ ================== ==================
first route: port registers from mean, SS / FF   106.6 / 93.1 ps    65.2 / 60.8 ps
first route: port registers over 44.4 ps         479 / 403          1 / 1
first route: hold                                -138.6 ps, 1,568   -37.8 ps, 201
after repair_design: from mean, SS / FF          68.6 / 58.2 ps     77.4 / 71.8 ps
after repair_design: over 44.4 ps                230 / 106          30 / 2
after repair_design: hold                        -103.9 ps, 1,989   -48.0 ps, 339
after repair_design: setup WNS                   -325.1 ps          -328.0 ps
after the balance: buffers                       465                451
after the balance: from mean, SS / FF            44.9 / 37.3 ps     52.6 / 58.3 ps
after the balance: over 44.4 ps                  6 / 0              18 / 1
after the balance: hold                          -114.7 ps, 3,091   -65.6 ps, 1,419
after the balance: setup WNS, slew misses        -331.3 ps, 56      -349.0 ps, 85
global-route overflows at the end                75                 40
================================================ ================== ==================

On the routed estimate the bulk of the port registers stays together, but a
few groups come out 50 to 80 ps late and the balance does not bring them in.
A first trial of the new tree, before the enables were buffered and the
drivers legalized, read 41.2 and 30.0 ps after repair_design with none over
and hold -10.1 ps at 27 inputs, so these few groups move from one route to
the next. Which nets they are was not traced. The balance on the routed
estimate costs hold (339 to 1,419 short inputs) for little skew, and its
BUFx2 chains now stand between leaf drivers that the tree had matched.

The top's trunk
---------------

The same leaf drivers now build the top's west region, and the trunk is
balanced to the middle of the tile's earliest and latest register at SS and
FF (``flow/clock_top.tcl``). This ran on the sixth pass's placed top with the
routed tile views of that pass (tile registers 336.9 to 517.8 ps at SS, 223.9
to 362.2 ps at FF), through the tree, the trunk, setup repair and the hold
pads of the stage. The top's 197 gates gave 832 copies, and 572 leaf buffers
were placed.

================================================ ================== ==================
Top, registers' mean arrival                     sixth pass         new tree and trunk
================================================ ================== ==================
west region at SS                                1,518.8 ps         1,328.9 ps
tiles' registers at SS                           1,485 to 1,499 ps  1,318.4 to 1,337.0 ps
east column at SS                                1,439.9 ps         1,345.2 ps
tiles' clock pins at FF, spread                  43.3 ps            39.6 ps
west region, tiles and east column at FF         995.6 to 1,118.1   945.0 to 1,006.6
delay buffers in the branches                    39                 28
worst register clock slew                        77.7 ps            65.7 ps
inputs padded for hold, within the budget        5,981              4,189
hold pad buffers (budget)                        9,216 (9,216)      4,354 (9,187)
inputs left short beyond the budget              194                0
================================================ ================== ==================

The sixth pass's tiles' registers are its clock pins plus the latest
register of the view (517.8 ps). Balanced at SS, the branches stay apart at
FF: tiles 1 and 3 take three delay buffers where tiles 0 and 2 take a hop of
266 um, and a buffer slows down more from FF to SS than the wire does.
Neighbouring tiles' registers are 16.8 to 18.6 ps apart at SS and 37.5 to
39.3 ps at FF. The trunk was not built on the revised outline, which is not
placed yet.

What is left
------------

4,842 pads are still far more than a few hundred. Before padding, 3,788 scan
links and 1,315 data inputs were short of the 10 ps margin at either corner.

- The scan links run between registers of two different leaf drivers. Such a
  link keeps at best about +11 ps at FF after the tree: the SDFHx1 clock to
  QN (about 30 ps) against 7 ps of hold time, 8 ps of uncertainty and the
  derates on the last two stages. The sizing steps between neighbouring
  groups take more, and the short links kept +5 ps on average. None of
  the 1,665 links inside one leaf group was short, against 3,780 of the
  9,884 that cross groups. The chains are stitched by location before the
  tree, and stitching them along the leaf groups after it would remove most
  of these pads.
- 1,237 of the data inputs belong to the block buffer's entries, which take
  the input bus straight from ``ibus_w`` against a minimum input delay of
  20 ps. Each bus bit feeds eight entries, and the entries of one bit now
  share their chain.

The margin stays at 10 ps, since flat timing reads hold inside a block 4 to
6 ps worse, and the first global route of the new tree still lost up to
48 ps at a few inputs.

Not run: detailed route, sign-off and flat timing of the new tree. The port
registers after global routing are not within the limit (18 over at SS after
the balance), and their late groups were not traced. In this netlist the
entry gates' enable starts at ``ibus_w`` (the sixth pass's -0.325 ns at SS),
and the copies now take it to 36 to 44 ENA pins a gate. The revised RTL
drives it from registers.

Revision 2
----------

The tree and global-route stages ran on the placed revision-2 tile: global
placement of the frozen netlist (ddfba6b), then remove_buffers, repair_design
and detailed placement, with no setup repair. Its worst setup slack, about
-0.9 ns, comes from RTL paths and is not judged here. The committed stage
(378e673) and the new one (e5bd563) each ran on a copy of that database with
four threads. The tree itself is the same in both: 152 clock gates gave 1,113
copies, 1,077 leaf buffers were placed, and the leaf groups lie from -55.2 to
+37.4 ps of 337.5 ps at SS.

Before padding, the committed stage left 3,375 inputs short of the 10 ps
margin. The table counts them by kind in one session on the committed
stage's tree, before and after the new steps, at the corner where each is
worst. Pads are BUFx2 at 12 ps (FF) and 22 ps (SS), counted at each corner
as the stage does.

====================== ============================ ============================
Inputs short of 10 ps  committed stage              new stage
====================== ============================ ============================
scan links             2,320, -68.6 / -81.2 ps      54, -44.1 / -51.6 ps
bus inputs             592, -43.2 / -53.2 ps        592, -43.2 / -53.2 ps
data inputs            24, -3.6 / +8.6 ps           25, -3.6 / +8.7 ps
memory inputs          101, -32.4 / -5.4 ps         86, -2.8 / +46.1 ps
output ports           338, -32.5 / +10.6 ps        339, -32.6 / +10.5 ps
buffers they call for  5,082                        2,497
====================== ============================ ============================

Worst slacks are given at FF / SS. The stage pads scan links, bus inputs and
data inputs where setup allows, and leaves the rest to hold repair.

Scan links
~~~~~~~~~~

The chains are stitched by location at global placement, before the leaf
drivers exist, so most links ran between two leaf groups (9,884 of 11,549 on
the sixth pass's tree). The tree stage now stitches them again along the
tree. It walks the tree depth first from the clock pin, takes the later child
of every branch first, and puts each leaf group's flops in a row, nearest
first. A link between two groups
then runs from a later clock to an earlier one, and the two clocks part low in
the tree. Of the 2,329 links between groups, 250 run to a later group at FF.
The sequence is cut into the eight chains of 1,556 or 1,557 flops without
splitting a group. Each chain starts and ends on a group near the median
arrival, because its first and last flops count as port registers. The scan
ports, the chain count and the set of flops stay as they were, and links
longer than 100 um are repaired for slew (19 on this tile). The stage stops
if a chain breaks, loops, or comes out with a length other than the one
planned. A trial that cut one chain's link before the stitch stopped with
"chain 3 breaks after 700 flops". The tile has no synchronizer, and the
reset synchronizers of the top are off the chains, so no chain can end on
one.

The worst of the 54 links still short are first links of chains, because
the ``scan_in`` ports take data 20 ps before the reference register's clock.
The others miss by a few picoseconds. The output ports call for 124 more
buffers than before, and which ports they are was not traced.

Memory inputs
~~~~~~~~~~~~~

Every input of the memories has a hold time of 50 ps, and on its own leaf the
statistics cache's clock came 50 ps after the registers that write it. Its
write data missed hold by up to 32.4 ps at FF::

  u_stats_cache.write_data[141]$_DFF_P_/CLK   186.5  (leaf clkleaf_143)
  u_stats_cache.u_ram.u_macro/clk             236.0  (leaf clkleaf_1076)
  library hold time                            50.0
  slack                                       -32.4

Each memory's leaf buffer now hangs on the net above its tree buffer, one
stage nearer the root. The worst memory input went to -2.8 ps at FF.

Bus inputs and output ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two new causes come from the stations and are not removed here. An input
port's hold is checked against the register at the mean clock arrival, early
at the port and late at the capturing register, so the derates act on the
whole insertion delay. The input station's 286 registers, 264 of the output
station's and 41 of the statistics-bus station's take their input straight
from a port with a minimum input delay of 40 ps (-40 ps for ``obus_w``), and
came out up to 26.7 ps short of zero. The worst bus input is the reset
register ``tile_rst`` on ``rst``, whose minimum input delay is 0, at -53.2 ps
at SS.

A trial left these 570 port input registers to the tree builder without leaf
buffers, so that they saw the clock one stage early. It took the bus inputs
short from 580 to 194 and their pads from 1,031 to 224, but the port
registers then lay up to 47.5 ps from their mean at SS after the first global
route, and 9 of them outside 44.4 ps after the balance. The trial was not
kept.

The outputs ``fbus_w`` and ``sbus_e`` must leave the tile 80 ps after the
reference register's clock. The statistics-bus station's output registers
stand at x = 201 um beside ``sbus_e``, and the fragment-bus station's at
x = 2.9 um beside ``fbus_w``, so the wire from each register to its pin is
short. The output ports miss by up to 32.6 ps at FF, and hold repair put
about 990 buffers on the paths to ``fbus_w`` and about 640 on those to
``sbus_e``, more than half of the stage's buffers. The floorplan fixes only
the input and output stations at their edges. Standing the two stations
beside the pins that feed them, as the constraints assume, would put the long
wire inside the tile on the output side.

Results
~~~~~~~

================================================ ================ ================
Tree stage, placed revision-2 tile               committed stage  new stage
================================================ ================ ================
inputs padded                                    2,687            419
hold pad buffers                                 3,209            731
hold repair endpoints and buffers                683, 2,396       665, 2,165
all hold buffers                                 5,605            2,896
port registers from mean after the tree, SS / FF 16.5 / 13.1 ps   16.5 / 13.1 ps
port registers from mean at the end, SS / FF     17.9 / 14.4 ps   17.9 / 14.4 ps
port registers from mean at TT                   15.7 ps          15.7 ps
all clock pins at TT                             221.2 to 291.5   221.3 to 291.1
worst clock slew at TT                           36.3 ps          35.9 ps
setup WNS after the stage's repair               -850.7 ps        -850.9 ps
stage run time, four threads                     11 min           14 min
================================================ ================ ================

No clock pin is over 60 ps of slew at TT in either tree. The figures at the
end of the stage and at TT come from sessions of their own on the stage's
database, with the stage's placement estimate. The new stage's chain ends
bring the port registers from 1,000 to 1,004, all within the spread of the
others (254.8 to 281.1 ps at TT). In a trial that ended the chains on the
median group but started them in tree order, the port registers at TT spread
to 21.3 ps from their mean.

The global-route stage on each tree:

================================================ ================ ================
Global route                                     committed tree   new tree
================================================ ================ ================
first route: port registers from mean, SS / FF   20.1 / 11.1 ps   20.5 / 14.9 ps
first route: hold                                -1.6 ps, 1       +1.7 ps, 0
after repair_design: from mean, SS / FF          19.5 / 11.0 ps   23.3 / 12.3 ps
after repair_design: hold                        -8.9 ps, 8       +1.1 ps, 0
balance buffers                                  0                0
at the end: setup WNS, slew misses               -904.3 ps, 184   -908.7 ps, 125
wire length at the end                           1,265,816 um     1,238,925 um
global-route overflows at the end                21               38
stage run time, four threads                     22 min           26 min
================================================ ================ ================

No port register lies outside 44.4 ps of their mean at any step, and the
balance on the routed estimate found none a whole stage early on either tree.
In a trial of the new tree whose chains started in tree order, it added 42
buffers and took hold to -21.6 ps at 43 endpoints.

Run times depend on the other jobs on the machine, and the new stages ran
beside two or three other sessions.

The new stage's 2,896 hold buffers are still far more than a few hundred.
About 1,630 of them lie on the paths to ``fbus_w`` and ``sbus_e``, and
would go with the two stations moved to their feeding edges. About 1,020 pad
the station inputs (570 on the input station, 384 from hold repair on the
output station). Removing those would take the port input registers clocked
early within the skew limit, or other early limits at the ports. The memory inputs keep 142, and the scan links
about 65.

Not run: detailed route, sign-off and flat timing of either tree, and TT
after global routing.

Stations at their feeding edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan now stands the statistics station at the west edge and the
fragment station at the east edge, as the bus plan has them. The tree stage
ran on the tile of the merged RTL (commit 8a64123, run
smx_tile-ff5867a9-a31d, placed at -0.335 ns), with the stage as merged:

============================================ ================ ================
Tree stage, revision-2 tile                  stations beside  stations at the
                                             output pins      feeding edges
============================================ ================ ================
output ports short of 10 ps                  339              0
bus inputs short of 10 ps                    592              874
scan links short of 10 ps                    54               59
inputs padded, pad buffers                   419, 731         934, 975
hold-repair buffers                          2,165            36
port registers from mean after the tree,     17.9 / 14.4 ps   16.6 / 10.0 ps
SS / FF
setup WNS after the stage's repair           -850.9 ps        -338.6 ps
============================================ ================ ================

The first column is the placed tile of the frozen netlist above, so the
setup figures differ by the RTL changes as well. The hold buffers fall from
2,896 to 1,011. The pads that remain sit on the input stations' bus inputs
(worst -51.4 ps at SS before padding), which take the data straight from
the neighbour's station, so a register clocked early there or a larger early
limit in the port budgets is what would remove them.

Lanes' word copies and the turned macro row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane now loads its own copy of the station words from ``ibus_w``, so
the tile has 1,761 port registers instead of 1,278. On the tile of run
smx_tile-daa33248-8131 (2251bb6, placed at -0.194 ns) the tree stage gave:

============================================ ================
Tree stage, run smx_tile-daa33248-8131       figure
============================================ ================
port registers from mean, SS / FF            22.7 / 23.2 ps
buffers that balance the port registers      108
inputs padded, pad buffers                   1,280, 1,560
hold-repair buffers                          61
setup WNS and TNS after the stage's repair   -213.7 ps, -245 ns
port registers from mean on the global       25.8 / 15.2 ps
routes after repair_design, SS / FF
============================================ ================

Against the run above, 346 more inputs are padded and 585 more pad buffers
placed. The floorplan changed between the two runs as well, so the share of
the lanes' copies in that growth was not measured.
