Floorplan derivation
====================

The top must be 1.5 times as tall as wide, and its own area must start at 52% utilization while the
partition starts at 50%. With the channels and the strips fixed by the logic they hold, both rules
hold for one partition shape only. That shape is derived from the synthesized areas, and both
floorplans read the result, so a change of the RTL moves both outlines together.

``scripts/outline.py`` does the derivation and writes ``build/outline/outline.tcl``, which the
partition's and the top's floorplan scripts source. It reruns whenever either synthesized netlist
changes.

Inputs
------

- Areas are taken from the synthesized netlists with the LEF sizes, every plain flip-flop counted as
  its scan twin, because the flops are swapped after the floorplan.
- The partition's area A\ :sub:`p` covers its cells and its three SRAMs. Its core is
  A\ :sub:`p` / 0.50.
- The top's own area is split by module into three strips:

  ==========  ===========================================================================
  Strip       Modules
  ==========  ===========================================================================
  West        the four slice units and the mask-edge registers (``u_slice*``, ``u_edges``)
  East        mask ring, capture, merge, bin data, trigger, road
  South       APB slave, configuration registers, both reset synchronizers, and the
              calorimeter tables with their logic (``u_calo*``)
  ==========  ===========================================================================

  Cells that synthesis left outside any module (about 10% of the top) are shared out in
  proportion.
- Channels are 37.8 um (ten rows). That is the widest channel under the 40 um limit that keeps
  every partition on the row grid, so the partitions can be placed without snapping.
- Core margins are 4.8 um at the sides and 7.56 um at the bottom and top, at both levels.

Equations
---------

With a partition core of width w, the partition die is P\ :sub:`w` = w + 9.6 by
P\ :sub:`h` = A\ :sub:`p` / (0.5 w) + 15.12. The column of four partitions with its channels is

- C\ :sub:`w` = P\ :sub:`w` + 2c
- C\ :sub:`h` = 4 P\ :sub:`h` + 5c

The west and east strips run beside the column, so their widths are their areas at 52% over
C\ :sub:`h`. The south strip spans the whole core width W = west + C\ :sub:`w` + east, so its
height is its area at 52% over W, and at least one calorimeter table and its 10 um halo
(128.78 um). The core height is H = south + C\ :sub:`h`. The only free
value left is w, which solves

  (H + 15.12) = 1.5 (W + 9.6)

for it by bisection. The partition is then snapped to the site grid (0.48 um) and the rows
(3.78 um). Because the top's own area is a small difference of two large areas, the south strip is
sized once more after snapping so that the own area stays at 52%, and the core width follows from
the ratio.

Result
------

From the synthesis of the current RTL (the runs ``part-7`` and ``top-13`` onwards, see the run
records):

=================================  ===================
Figure                             Value
=================================  ===================
Partition area (cells and SRAMs)   604,455 um2
Partition core                     1799.52 x 672.84 um
Partition die                      1809.12 x 687.96 um
Partition utilization at start     49.9%
Top own area                       436,425 um2
Top core                           2061.60 x 3092.04 um
Top die                            2071.20 x 3107.16 um
Height over width                  1.5002
West, east strip                   89.76, 87.12 um
South strip                        151.20 um
Top own utilization at start       52.5%
=================================  ===================

The specification caps the dies at 1,245,000 um2 for the partition and 6,436,000 um2 for the top.
The derived dies take 1,244,602 um2 and 6,435,550 um2.

The partition came out wider than the first plan's 1.6 mm because its area grew from about
505,600 um2 to 604,400 um2 with the latest RTL.

Calorimeter tables
------------------

The first plan put the two calorimeter tables in the east strip, turned on their side. The
derivation gives that strip about 160 um, and a table with its halo takes 128.8 um of it, which
left about 31 um beside the tables for logic and for every wire along the strip. Global routing did
not converge there (run ``top-2``). The tables now stand side by side at the east end of the south
strip, mirrored so that their pins face north, and the south strip is sized to hold them. The APB
pins keep to the bottom edge west of the tables.

The strips are narrow for the traffic they carry. The top therefore keeps back only Metal1 from
global routing, where the partition keeps back 0.3 of every layer (run ``top-3``).

Fill
----

Release 1.0 carried no fill, and the kit's density rules failed at both levels: Activ at 34.5% and
33.1% against a global minimum of 35%, Metal1 to Metal5 at 10.6% to 28.4% against 35%, and the top
metals at 0% to 16% against 25%. Release 1.1 fills both levels so that each level's GDS passes the
density rules on its own, global and 800 um window rules alike, and the top's merged GDS passes
with the partitions' fill in it. Sign-off's DRC now judges those rules.

Source. We draw a tiled fill of our own rather than the kit's filler script, which fills only inside
a seal ring and was slow on large dies, or the router's density fill, which knows no keep-outs by
net. A script reads the level's DEF with the LEF and GDS of every cell and macro, takes the free
area of each layer, and places rectangles on a grid fixed to the die origin, keeping only those
that fit whole. Because the grid is fixed, a redraw inside a window gives the same shapes as a full
draw.

- Metal1 to TopMetal2 are filled in the database as fill shapes, so that the router's checks and
  sign-off's routing trace see them, and the GDS merge streams them to the fill datatype.
- Activ and GatPoly fill cannot live in the database and must not lie over a cell. They are drawn
  into the GDS alone, in the level's top cell, where there are no rows: the SRAM halos, the core
  margin and the channels. That area is small, so the rows carry most of the Activ. The route stage
  places decap cells, which hold more Activ and Metal1 than plain filler cells, in the gaps between
  cells ahead of detailed routing, where the router sees them. After routing only plain filler
  cells are added, because a decap cell placed next to finished wiring breaks rule M1.b.

Layers that both levels use. The top's TopMetal2 straps (4 um wide at a pitch of 50.4 um) run
across every partition, and the partition has no TopMetal2 of its own. The partition fills
TopMetal2 only in lanes between the straps, held at the fill rules' spacing from them, and its
abstract blocks those lanes on TopMetal2. The lanes come from the top's grid and the four
partitions' places in the top, in one procedure that both levels read, so the top's straps never
meet a lane. The top draws no fill over a partition's outline on any layer, since fill inside a
partition's obstruction would be a short in the routing check.

Keep-outs. Fill keeps away from signal wires by at least the fill rules' distance to non-fill
metal (1.0 um on Metal1 to Metal5, 4.9 um on the top metals), which bounds the coupling that it
adds. The clock nets, trunks and tree alike, keep twice that distance on their own layer and have
no fill over or under them on the neighbouring layers. The SRAM pins and the level's own pins have
a keep-out of their own, so that the top's wires can still reach the partition's pins.

Order. Fill is drawn right after detailed routing, in a stage of its own that saves its database,
and the last timing ECO starts from the filled layout. The repairs and the top's clock balancing
therefore see the fill. After the ECO only the fill round the changed nets is removed and drawn
again.

Timing. Sign-off's extraction leaves fill shapes out, so its parasitics are those of the unfilled
layout. Our own extraction follows sign-off's rules, via resistances and corner scaling and adds
the fill as grounded metal. Setup and transition are judged on the filled extraction, and hold
both with and without fill, because fill can slow a capture branch more than its launch branch.
The ECO stages, the partition's views for the top and the hand-off views use the filled
extraction too.

Layouts
-------

``make pictures`` draws both levels from their final DEF. The pictures below are of the runs
``part-8`` and ``top-16``.

.. image:: images/trf_part.png
   :width: 800

.. image:: images/trf_top.png
   :width: 533

Checks
------

``scripts/check_floorplan.py`` holds the placed layout to these rules. At the top it checks that
the die is 1.5 times as tall as wide within 1%, that every channel between partitions is at most
40 um, and that the own area starts at 52% within two points.
