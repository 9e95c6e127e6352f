Corer-SMX bus plan
==================

Five buses run the length of the strip: the input bus, the output chain, the
statistics bus, the fragment bus and the scan chains. Over a tile the top has
only M6 and M7 and cannot place repeaters, so every bus crosses each tile
through the tile's own ports. Each bit's east pin lies at exactly the height
of its west pin, and the top joins neighbouring tiles with straight M4 wires
across the channels. No pin gives a tile its position, so the four
placements are identical.

Every tile has one register stage, a station, on each bus. A bus segment
therefore runs from a station in one tile to the station in the next, through
about one tile and one channel, and the west region drives ``u_tile0`` from a
register of its own. The tile's port budgets follow from this and are
derived in the Integration document under Tile port budgets.

Buses
-----

======================= ============= ================ ============== =====================
Bus                     Direction     Width            Station        Tile ports
======================= ============= ================ ============== =====================
input bus               west to east  286              beside the     ``ibus_w`` in,
                                                       west pins      ``ibus_e`` out
output chain            west to east  273              at the east    ``obus_w`` in,
                                                       edge           ``obus_e`` out
statistics bus          west to east  179 in, 144 out  beside the     ``sbus_w`` in,
                                                       west pins      ``sbus_e`` out
fragment bus            east to west  168 in, 209 out  beside the     ``fbus_e`` in,
                                                       east pins      ``fbus_w`` out
scan chains             west to east  8                the tile's     ``scan_in`` in,
                                                       chains         ``scan_out`` out
======================= ============= ================ ============== =====================

The fields of each bus are given in the Specification under Buses along the
strip. In short:

- The input bus carries the beat (256 data bits, 16 start bits, the row
  count, pass, first and last flags), a one-hot tile tag of 4 bits and a
  valid bit. Each tile shifts the tag down by one place in its wiring and
  captures the beat when the station holds tag bit 0.
- The output chain is ``{out_valid, out_data}``. A tile ORs its result beat
  into the chain ahead of its output station.
- The statistics bus has four private slots of 35 bits (value, kind, end
  of pass, valid) and one shared slot of 39 bits that adds a one-hot tag.
  A tile takes slot 0 and passes slots 1 to 3 and the shared slot on, one
  place down.
- The fragment bus has a private slot of 41 bits (significand, exponent,
  valid) for each tile west of here and one shared slot of 45 bits. A tile
  puts its own fragment in slot 0 and moves the slots from the east up by
  one place.

The east tile uses none of the feedthroughs. The top leaves the ``ibus_e``
and ``sbus_e`` outputs of ``u_tile3`` open and ties its ``fbus_e`` inputs to
zero, and it ties ``obus_w`` of ``u_tile0`` to zero.

Clock and reset
---------------

``clk`` reaches each tile through its own pin on the west edge, driven by a
buffer of the top's tree that stands in the channel or the west region
beside it. The tile builds its own tree from there. ``rst`` reaches each
tile from a register of the top, and ``scan_en`` as a static test signal. The
clock structure is described in the Specification under Clock structure.

Layers and tracks
-----------------

Inside the tile, the bus pins lie on M4 on the west and east edges, in a band
above the macro row along the south edge. The crossings route in that band
on M2 and M4, which run east to west, with M3 and M5 for the turns into the
logic. The macros block M1 to M4 below the band. The top routes its wires
between the tiles on M4 straight across the channels. In the west region the
input bus crosses a middle band between the result banks to reach
``u_tile0``, and in the east region the output chain reaches the east port
register. The tile routes on M1 to M5, the top up to M7, and M8 and M9 carry
only power.

The tables below are written by ``flow/bus_plan.py`` (``make bus-plan``)
from the final databases and the flat timing of ``make flat-final``. They
give each port's pins, the heights of the feedthroughs, the share of tracks
that the tile's wires use, the wires and tracks of each channel, the top's
wires by region and the worst flat slack of every bus segment. The slacks are those of the paths from the
registers of one stage to those of the next, through the pins of the
segment's destination.

The tables that follow are from the revision 1 layouts named in their first
line. In revision 1 the input bus and the output chain had no station and
crossed each tile without a register, so most of their segments show no
path from one tile to the next. The tables of the revision 2 layouts are to
be measured.

.. include:: bus_plan_tables.rst
