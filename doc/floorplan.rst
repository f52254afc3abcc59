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

The west and east strips run beside the column. The room beside it is shared between them in the
ratio of their areas at 52% over C\ :sub:`h`, and then 42 sites (20.16 um) of the west strip's share
go to the east strip for its wires (East strip, below). The south strip spans the whole core width W = west + C\ :sub:`w` + east, so its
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
West, east strip                   69.60, 107.28 um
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

East strip
----------

Shared by their cells' areas alone, the strips were 89.76 um (west) and 87.12 um (east) wide. The
east strip carried about twice the west strip's upright wires: across lines at y = 700 to 2000 um,
204 to 243 wires a layer on Metal2 and Metal4 against 103 to 141 in the west, of about 270 tracks a
layer (run ``top-27``). The top then routed clean or not by small differences in its inputs:
``top-25`` reached no router marker, and ``top-27``, on partition views that differed in the sixth
digit, ended its route stage with 2,786, all in the east strip. With 42 sites (20.16 um) moved from
the west strip to the east strip, the same inputs routed clean (``top-28``): the detailed router's
second round left 36,951 markers where ``top-25``'s had left 363,482, and its eighth none, where
``top-25`` first reached none in its fourteenth. With 21 sites (``top-29``) it also reached none in
its eighth round, but global routing left 6,296 tracks over 115% of capacity against 3,970. The
larger shift is kept. It leaves the west strip's cells at 67% of its area at the start and the east strip's at
42%; the top's own area as a whole stays at 52%. The partitions stand at x = 111.84 um.

Fill
----

The kit asks for at least 35% Activ and 35% of each of Metal1 to Metal5 over the whole outline,
25% of TopMetal1 and TopMetal2, and 25% of Metal1 to Metal5 in every 800 um window, with at most
60% (75% in a window) of a metal and 55% (65% in a window) of Activ. Each level's GDS must meet
these rules on its own, and the top's merged GDS with the partitions' fill in it. Sign-off's DRC
judges them. Without fill the partition had 34.5% Activ, 28.4% Metal1, 10.6% to 15.5% on Metal2 to
Metal5, 8.5% TopMetal1 and no TopMetal2.

We draw a tiled fill of our own in a ``fill`` stage after detailed routing (``scripts/fill.py``),
rather than the kit's filler script, which fills only inside a seal ring, or the router's density
fill, which knows no keep-out by net. The script reads the level's DEF with the technology, cell
and macro LEFs and the GDS of the cells and SRAMs, so every drawn shape counts. For each layer it
takes the outline less every shape, pin and obstruction grown by the keep-out. Open areas get
5 um squares on a fixed grid anchored to the die origin, at two phases of the grid. On Metal1 to
Metal5 the room left between the wires is then filled to its edges (gap fill): every part of it at
least 1 um wide becomes a rectangle, areas wider than 5 um are first cut by 0.5 um lanes on a
5.5 um lattice, and every rectangle is moved inside onto the 5 nm grid and cut into equal pieces of
at most 5 um a side, 0.5 um apart. The kit's maximum fill width (MFil.a2) holds along a bar as well
as across it, so a bar of 1.5 x 40 um fails it. A piece that is no rectangle gives its largest slab
along the routing direction first, and two pieces that a neck left closer than the fill spacing keep
only the larger. The top metals and Activ take tiles on fixed grids
alone. The metal fill is kept in the database as fill shapes, so the DEF carries it in
``FILLS``, sign-off's routing trace sees it, and the GDS merge writes it on datatype 22. The layers
are drawn in processes side by side.

The route stage places decap cells in the gaps between cells ahead of detailed routing, where the
router sees them. They hold more Activ and Metal1 than plain filler cells. After routing only plain
filler cells are added, because a decap cell placed next to finished wiring breaks rule M1.b, and
the ECO keeps the decap cells in place.

Order
~~~~~

Fill is drawn right after detailed routing and saved with its stage (``5_3_fill``). The last timing
ECO starts from the filled layout, so its repairs and the top's clock balance see the fill. Before
each of its incremental routes the ECO takes out the fill round the nets it changed, and afterwards
it draws fill again only in those windows, with the same keep-outs.

Keep-outs
~~~~~~~~~

The keep-out bounds the coupling that the fill adds to a wire. Metal1 and the top metals keep the
platform's fill distances (``space_to_non_fill``). Metal2 to Metal5 keep 0.45 um, just over the
kit's 0.42 um, because at 1.0 um the routed tracks left those layers at 24% to 32% against their
35% (runs ``part-10`` and ``top-19``). Clock wires and signal pins keep a wide distance whatever the
layer's keep-out:

====================  ========  ===========  =====================================
Layer                 Keep-out  Kit minimum  Wide keep-out
====================  ========  ===========  =====================================
Metal1                1.0 um    0.42 um      2.0 um to clock wires and signal pins
Metal2 to Metal5      0.45 um   0.42 um      2.0 um to clock wires and signal pins
TopMetal1, TopMetal2  4.9 um    3.0 um       9.8 um to clock wires and signal pins
====================  ========  ===========  =====================================

Clock nets are every net of the trees from ``clk`` (and ``pclk`` at the top), trunks included.
The layers above and below a clock wire take no fill within 1.0 um (4.9 um on the top metals) of
its footprint, so no fill lies straight over or under a clock. The signal pins are the level's own
and the SRAMs'. Supply pins keep the plain keep-out, since the partition's TopMetal1 stripes are its
pins. Partitions take no fill from the top on any layer, and fill keeps its keep-out from the
level's outline too. The SRAMs take no fill over their outline on the layers they draw on (Metal1
to Metal4, their pins and obstructions), so that no fill lies between the array's own shapes, where
it would couple to lines that the SRAM's timing views do not know. Their outline keeps the layer's
keep-out on those layers, and Metal5 and the top metals may be filled over them. Until ``top-26``
the script kept fill only from the SRAMs' drawn shapes, and its pieces between them lay inside the
SRAMs' obstructions: the router read them as 1,022 shorts on ``top-26``, and sign-off, which takes
the kit's SRAMs as black boxes, did not see them.

Tiles
~~~~~

==================  =====================================  ==========================
Layer               Tiles (um)                             Spacing between fill
==================  =====================================  ==========================
Metal1 to Metal5    5 x 5, then rectangles of 1 to 5 a     0.5 um (MFil.b 0.42 um)
                    side in the gaps between wires
TopMetal1, 2        10 x 10, 10 x 5, 5 x 10, 5 x 5         3.0 um (TMxFil.b)
Activ               4.4 x 4.4, 1.6 x 1.6                   0.6 um (AFil.b 0.42 um)
==================  =====================================  ==========================

Every tile is within the kit's widths (MFil.a1 and .a2, TMxFil.a and .a1, AFil.a and .a1) and on
the 5 nm grid. Gap fill stands on the keep-out's edge, so a gap between two wires 1.9 um apart
takes pieces 1.0 um wide. A redraw in a window gives the same squares as a full draw, and the gap
fill of the window's own room.

Bars on fixed grids, as first drawn, needed a gap of about 2.65 um to place a 1 um bar, because
their grid could stand up to 0.75 um off the gap. On ``part-11``'s routing that left Metal2 and
Metal3 at 29.6% and 29.7%, and even with no keep-out from the clock wires at 33.9% and 32.2%.
On the partition's routing of ``part-12``, with the same keep-outs, gap fill brings them to 38.2%
and 36.7% before the ECO.

Activ fill
~~~~~~~~~~

Activ fill has no layer in the database. It is drawn into the level's own cell at the GDS merge,
only where there are no rows and no cells: macro halos, channels and the core margin. It keeps
1.5 um from every cell, macro and the outline, and the kit's distances to Activ, GatPoly,
contacts, NWell and PWell:block (AFil.c, .c1, .d, .i). GatPoly is at 22.6% and 22.0% against its
15% minimum and needs no fill.

TopMetal2 lanes
~~~~~~~~~~~~~~~

The partition has no TopMetal2 of its own, but the top's TopMetal2 straps (4.0 um wide, VDD and
VSS alternating) cross every partition. The partition fills only lanes between them, at 4.9 um from
every strap, and its abstract obstructs those lanes. ``topmetal2_lanes`` in ``flow/lib/fill.tcl``
derives them from the strap grid in the top's floorplan script and the partitions' placements from
the outline derivation. The partition's fill stage, its abstract and the top all use that one
derivation. The abstract is written with the fill taken out of its session, since the fill would
otherwise count as occupied TopMetal2 and obstruct it in full.

The partitions stand 725.76 um apart. At the first pitch of 50.4 um per net (a strap every
25.2 um) that is 20.16 um past a whole number of strap steps, so the four partitions saw the straps
at four phases, and the union of their footprints left no lane at all (``part-10``). The straps now
stand at 51.84 um per net, 14 to the partitions' pitch, so every partition sees them at one phase,
and each 25.92 um step leaves a lane of 12.1 um, which holds one row of 10 um tiles. The top's
floorplan stops if the partitions' pitch is no whole number of strap pitches.

Results
~~~~~~~

The kit's density rules on each level's final GDS as sign-off's DRC reads them: without fill (the
rebuild of release 1.0), with bars on fixed grids (``part-11`` and ``top-20``) and with gap fill
(``part-13`` and ``top-25``), and the release 1.1 run, with fill kept off the SRAMs on Metal1 to
Metal4 and the wider east strip (``part-14`` and ``top-28``). Windows counts the 800 um windows under 25% on Metal1 to Metal5, and
no maximum is exceeded in any case.

======================  =====  =======  =====  =====  =====  =====  =====  =========  =========  =======
Level                   Activ  GatPoly  M1     M2     M3     M4     M5     TopMetal1  TopMetal2  Windows
======================  =====  =======  =====  =====  =====  =====  =====  =========  =========  =======
Minimum                 35%    15%      35%    35%    35%    35%    35%    25%        25%        25%
trf_part, no fill       34.5%  22.6%    28.4%  10.6%  15.5%  10.7%  13.9%  8.5%       0.0%       0
trf_part, bars          36.6%  22.7%    37.7%  29.6%  29.7%  35.0%  36.2%  27.0%      25.5%      0
trf_part, gap fill      36.6%  22.8%    39.9%  38.2%  36.7%  44.8%  47.2%  27.0%      25.5%      0
trf_part, release 1.1   36.6%  22.8%    39.8%  38.0%  36.3%  44.4%  47.2%  27.0%      25.5%      0
trf_top, no fill        33.1%  22.0%    27.2%  11.6%  15.0%  12.2%  13.1%  8.2%       16.0%      148
trf_top, bars           36.4%  22.1%    37.9%  31.8%  30.8%  36.1%  37.0%  26.3%      40.3%      2
trf_top, gap fill       36.3%  22.1%    40.2%  39.9%  37.9%  45.3%  48.0%  26.4%      40.3%      0
trf_top, release 1.1    36.3%  22.1%    40.2%  39.6%  37.6%  44.8%  47.8%  26.4%      40.3%      0
======================  =====  =======  =====  =====  =====  =====  =====  =========  =========  =======

Activ reaches 35% at both levels from fill in the free room alone, in the SRAM halos, the channels
and the core margin. Metal1 and the top metals pass at both levels, TopMetal1 and the partition's
TopMetal2 by one or two points. With bars, Metal2 and Metal3 stayed under 35% at both levels:
the 0.45 um keep-out leaves gaps between the routed wires that a bar on a fixed grid rarely fits.
Gap fill takes those gaps whole and brings every metal over 35%, Metal3 with the least margin.
Layouts
-------

``make pictures`` draws both levels from their final DEF. The pictures below are of the runs
``part-14`` and ``top-28``, drawn from the build of the release 1.1 run, with fill and spare cells.

.. image:: images/trf_part.png
   :width: 800

.. image:: images/trf_top.png
   :width: 533

Checks
------

``scripts/check_floorplan.py`` holds the placed layout to these rules. At the top it checks that
the die is 1.5 times as tall as wide within 1%, that every channel between partitions is at most
40 um, and that the own area starts at 52% within two points.
