Flat timing of the placed levels
================================

``make flat-timing`` linked ``smx_top`` flat with four copies of the placed
tile and timed it at SS (setup) and FF (hold) in one session a corner, with
wires estimated from placement, ideal clocks and ``constraints/smx_top.sdc``
in func mode. The tile was the placement of the RTL at commit 471fd24 (run
record Tile timing, second placement) and the top the placement without
repair (run record Top placement). 935 of 356,295 drivers (0.26%) had no
estimated parasitics, mostly the ideal clock-gate outputs.

======================== ========= ========= ========= =========
Segment, setup at SS     u_tile0   u_tile1   u_tile2   u_tile3
======================== ========= ========= ========= =========
input bus into the tile  -0.372    -0.793    -1.147    -1.522
output chain from tile   -8.618    -8.350    -8.083    -7.813
statistics bus           +0.343    +0.258    +0.258    +0.258
fragment bus             +0.531    -0.005    -0.005    -0.005
inside the tile          -0.321    -0.321    -0.321    -0.321
======================== ========= ========= ========= =========

The whole design has WNS -8.618 ns and TNS -7,023 ns. The top's own paths
reach -4.908 ns, its inputs +0.224 ns and its outputs +0.213 ns. At FF the
worst hold slack is -0.010 ns, from ``in_data[31]`` into the west port
register, and every bus segment has at least +0.027 ns.

The output chain misses by about 8 ns because the top was placed without
repair, so the wire from the east tile to the east port register has no
repeater. The input bus loses 0.35 to 0.4 ns in each tile it crosses, against
a budget of 100 ps, because the tile is 289 um wide against the planned
103 um. Both follow from the sizes in the Sizing section of the
specification, and neither is closed.

Not checked: the shift and capture modes, coupling, extracted parasitics
(none exist before routing) and clock trees.
