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
