Integration notes
=================

Semois-TRF is handed to chip integration as one hard block, ``trf_top``,
with the four ``trf_part`` partitions already placed inside it. These notes
say what the block needs from the chip and what comes with it. The figures
are read from the layouts of ``part-14`` and ``top-28`` as the release run of
release 1.1 built them (*Semois-TRF release 1.1*), unless another run is
named. Release 1.2 keeps those layouts and adds a metal-only ECO inside the
partitions on Metal1 to Metal3 (*Semois-TRF release 1.2*). Release 1.3 keeps
release 1.2 and adds a metal-only ECO of the top's own logic on the same
layers (*Semois-TRF release 1.3*). Its pins, outline, abstracts, placement,
power grid, clock tree and every base layer are those of release 1.1; its
GDS, netlists, views and parasitics are new.

Outline
-------

The die of ``trf_top`` is 2071.20 um wide and 3107.16 um tall
(6,435,550 um2). Its origin is the south-west corner of the die, and the
abstract (``FOREIGN trf_top 0 0``), the DEF and the GDS all share it. The
GDS top cell is ``trf_top`` with its bounding box exactly on the die. All
coordinates in these notes are in um from that origin with the block in R0
(DEF ``N``), so the hit inputs are on the west edge and the scan ports on the
north edge. The abstract declares no symmetry, and the block was drawn and
checked in R0 only.

The core is inset 4.8 um at the west and east edges and 7.56 um at the south
and north edges. Rows are 3.78 um high on a 0.48 um site.

.. list-table:: Macros inside the block
   :header-rows: 1

   * - Instance
     - Cell
     - Origin (um)
     - Orientation
   * - ``u_part0`` to ``u_part3``
     - ``trf_part``, 1809.12 x 687.96 um
     - (111.84, 196.56), (111.84, 922.32), (111.84, 1648.08),
       (111.84, 2373.84) from ``top-28`` on; release 1.0 had them at
       x = 132.00
     - R0
   * - ``u_calo_inner.u_mem``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - (1223.04, 7.56)
     - MX
   * - ``u_calo_outer.u_mem``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - (1649.76, 7.56)
     - MX

The partitions stand in one column from ``u_part0`` in the south to
``u_part3`` in the north, with 37.8 um channels between them. The west strip
holds the slice units, the east strip the merge and road logic, and the south
strip (below y 158.76) the APB slave and the calorimeter tables
(*Floorplan derivation*, Result).

Pins
----

Each signal pin is a rectangle 0.20 um wide that reaches 0.72 um into the
die from its edge. West and east pins are on Metal3 and Metal5, and north
and south pins on Metal2 and Metal4. Pins of one layer are at least 0.84 um apart on the west and east
edges and 0.96 um on the north and south edges (two routing tracks), and a
pin of each layer may share one position. The pin placer chose the
positions inside the region that the floorplan gave each group, so the bits
of a bus are not in index order and their spacing is uneven. The abstract and
the DEF give each pin. The tables give the side, the layers and the range of
positions along the edge.

Outputs come straight from flip-flops and inputs go straight into them, so
the chip sees one register stage at every port. Port budgets count from the
mean clock arrival at the block's registers (see Clock entry). Outputs are
timed with a 20 fF load on ``road_*`` and 10 fF on the others.

.. list-table:: Core clock and reset, west edge
   :header-rows: 1

   * - Port
     - Layer
     - y (um)
   * - ``clk``
     - Metal3
     - 1534.68
   * - ``rst_n``
     - Metal3
     - 1553.16

Each partition's 96 ``hit_data`` bits enter on the west edge beside it.
Partition ``p`` takes ``hit_data[128*l + w]`` for lanes ``l`` = 0 to 2 and
wires ``w`` = ``32p`` to ``32p+31`` (*Semois-TRF specification*, Slicing).
The hit inputs have a budget of 3.2 ns outside the block.

.. list-table:: Hit input, west edge
   :header-rows: 1

   * - Ports
     - Beside
     - Layers
     - y (um)
   * - ``hit_data`` of wires 0 to 31
     - ``u_part0``, y 196.56 to 884.52
     - 51 Metal3, 45 Metal5
     - 404.04 to 882.84
   * - ``hit_data`` of wires 32 to 63
     - ``u_part1``, y 922.32 to 1610.28
     - 48 Metal3, 48 Metal5
     - 924.00 to 1610.28
   * - ``hit_data`` of wires 64 to 95
     - ``u_part2``, y 1648.08 to 2336.04
     - 53 Metal3, 43 Metal5
     - 1648.92 to 2335.20
   * - ``hit_data`` of wires 96 to 127
     - ``u_part3``, y 2373.84 to 3061.80
     - 50 Metal3, 46 Metal5
     - 2374.68 to 2953.44
   * - ``hit_valid``, ``hit_sob``
     - middle of the edge
     - Metal3, Metal5
     - 1533.84 (both)

The mask input has a budget of 4.65 ns outside the block. The calorimeter
fields enter at the south end of the east edge, near the tables.

.. list-table:: Mask input, east edge
   :header-rows: 1

   * - Ports
     - Layers
     - y (um)
   * - ``mask_data[31:0]`` (hodoscope)
     - 17 Metal3, 15 Metal5
     - 1692.60 to 1816.92
   * - ``mask_data[63:32]`` (inner calorimeter)
     - 15 Metal3, 17 Metal5
     - 158.76 to 414.12
   * - ``mask_data[95:64]`` (outer calorimeter)
     - 16 Metal3, 16 Metal5
     - 161.28 to 419.16
   * - ``mask_valid``
     - Metal3
     - 1294.44

The road output has a budget of 4.65 ns outside the block.

.. list-table:: Road and trigger output, east edge
   :header-rows: 1

   * - Ports
     - Layers
     - y (um)
   * - ``road_data[127:0]``
     - 56 Metal3, 72 Metal5
     - 1313.76 to 1690.08
   * - ``road_first``
     - Metal5
     - 1642.20
   * - ``road_valid``
     - Metal3
     - 1647.24

The APB pins lie at the south edge just west of the calorimeter tables, with
a budget of 8 ns in and out against ``pclk``. ``paddr[1:0]`` and
``pprot[2:0]`` are not read and have no wire inside the block. They sit at
the south-west corner, and the chip can drive them or tie them.

.. list-table:: APB, south edge
   :header-rows: 1

   * - Ports
     - Layers
     - x (um)
   * - ``pclk``
     - Metal2
     - 1157.76
   * - ``presetn``
     - Metal2
     - 1138.56
   * - ``psel``, ``penable``, ``pwrite``
     - Metal2
     - 1149.12, 1150.08, 1185.60
   * - ``paddr[15:2]``
     - 5 Metal2, 9 Metal4
     - 1159.68 to 1184.64
   * - ``pwdata[31:0]``
     - 20 Metal2, 12 Metal4
     - 1158.72 to 1199.04
   * - ``pstrb[3:0]``
     - 2 Metal2, 2 Metal4
     - 1134.72 to 1135.68
   * - ``prdata[31:0]``
     - 11 Metal2, 21 Metal4
     - 1163.52 to 1202.88
   * - ``pready``, ``pslverr``
     - Metal4, Metal2
     - 1162.56, 1172.16
   * - ``paddr[1:0]``, ``pprot[2:0]`` (unread)
     - 3 Metal2, 2 Metal4
     - 15.36 to 17.28

In the functional mode the scan ports have a budget of 40% of the clock
period of their chain, and in the shift mode every port has 40% of the 50 ns
shift period. The partitions' 128 scan pins fill every position of both
layers between x 81.60 and 142.08. The top's chain inputs sit at the two
north corners, within 7 um of the corner.

.. list-table:: Scan and test controls, north edge
   :header-rows: 1

   * - Ports
     - Layers
     - x (um)
   * - ``scan_in[63:0]``, ``scan_out[63:0]`` (partitions)
     - 64 Metal2, 64 Metal4
     - 81.60 to 142.08
   * - ``scan_in[67:64]``
     - 2 Metal2, 2 Metal4
     - 2065.92 to 2066.88
   * - ``scan_in[79:68]``
     - 6 Metal2, 6 Metal4
     - 1.92 to 6.72
   * - ``scan_out[79:64]``
     - 15 Metal2, 1 Metal4
     - 1028.16 to 1047.36
   * - ``test_mode``
     - Metal2
     - 252.48
   * - ``scan_en``
     - Metal2
     - 1501.44

Routing over the block
----------------------

The top's signals route on Metal1 to Metal5 only (Metal1 101 mm, Metal2
858 mm, Metal3 700 mm, Metal4 983 mm, Metal5 332 mm, none on TopMetal1 or
TopMetal2). Each partition's abstract blocks Metal1 to TopMetal1 over its
whole outline, and on TopMetal2 the lanes between the top's straps, which
hold the partition's TopMetal2 fill. The top's grid uses TopMetal1 outside
the partitions and TopMetal2 everywhere, over the partitions too, so the
TopMetal2 straps over the partitions are the top's grid.

The top's abstract is written from the routed layout with every used layer
blocked in full. The one of the release 1.1 run (``top-28``) has an
obstruction over the whole outline on every layer from Metal1 to TopMetal2,
and the DEF has no routing blockage besides. The chip therefore routes
nothing over the block. On TopMetal2 the straps leave gaps of 21.92 um
between them, which hold fill, and the abstract does not offer them.

Fill
----

Both levels carry their own fill, so the block meets the kit's density
rules without the chip's fill (*Floorplan derivation*, Fill). Metal fill on
Metal1 to TopMetal2 is in the DEF (``FILLS``) and in the GDS on datatype 22
of each layer, and Activ fill is in the GDS on 1/22. The block has no
GatPoly fill. Every fill shape keeps its layer's keep-out (1.0 um on
Metal1, 0.45 um on Metal2 to Metal5, 4.9 um on TopMetal1 and TopMetal2)
from the block's outline, and the Activ fill keeps 1.5 um from it. The
SRAMs, at both levels, take no fill over their outline on Metal1 to Metal4,
the layers that they draw on; Metal5 and the top metals are filled over
them.

The chip may draw fill up to the block's outline at the kit's rules. The
block's fill then meets the spacing rules to it (MFil.b, TMxFil.b, AFil.b)
from its side of the outline.

The chip must not draw fill, of any layer, over the block's outline. The
block's abstract obstructs Metal1 to TopMetal2 over the whole outline, and a
chip's fill there would meet the block's own fill, wires and straps. The
same holds for Activ and GatPoly fill. The chip's density check reads the
block's GDS with its fill in it, so the block counts towards the chip's
global and window densities with the figures below.

Densities of the block (``trf_top`` with its partitions, ``top-28``)
against the kit's minimums, as sign-off's DRC reads them:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Minimum
   * - Activ
     - 36.3%
     - 35%
   * - GatPoly
     - 22.1%
     - 15%
   * - Metal1
     - 40.2%
     - 35%
   * - Metal2 to Metal5
     - 39.6%, 37.6%, 44.8%, 47.8%
     - 35%
   * - TopMetal1
     - 26.4%
     - 25%
   * - TopMetal2
     - 40.3%
     - 25%

Every 800 um window holds at least 25% of each metal, and no maximum is
exceeded. Metal2 to Metal5 carry fill up to 0.45 um from the block's wires,
in pieces of 1 to 5 um a side (*Floorplan derivation*, Fill).

Power
-----

The block has one supply domain with the nets ``VDD`` and ``VSS``. The
SRAMs' ``VDD!`` and ``VDDARRAY!`` pins are joined to ``VDD`` and ``VSS!`` to
``VSS``. The block's power pins are its TopMetal2 straps, 59 shapes of
``VDD`` and 60 of ``VSS``.

.. list-table:: Power grid of the top
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Centres (um)
     - Extent
   * - TopMetal2
     - horizontal
     - 4.0 um
     - 51.84 um
     - ``VSS`` at y = 33.48 + 51.84k, ``VDD`` at y = 59.40 + 51.84k
     - x 4.8 to 2066.4, over the partitions too
   * - TopMetal1
     - vertical
     - 2.2 um
     - 50.4 um
     - ``VSS`` at x = 17.4 + 50.4k, ``VDD`` at x = 42.6 + 50.4k
     - strips, channels and the north margin, cut at the partitions
   * - Metal5
     - horizontal
     - 2.0 um
     - 8.0 um
     - ``VSS`` at y = 9.56 + 8k, ``VDD`` at y = 13.56 + 8k, up to y 125.56
     - over the calorimeter tables, to their Metal4 supply pins
   * - Metal1
     - horizontal
     - 0.44 um
     - 7.56 um
     - ``VSS`` at y = 7.56 + 7.56k, ``VDD`` at y = 11.34 + 7.56k
     - the top's rows, outside the macros

Every TopMetal2 strap runs from edge to edge. Each partition's grid is
Metal5 and TopMetal1, and the top's TopMetal2 straps join the partitions'
TopMetal1 pins.

The chip connects to ``VDD`` and ``VSS`` on the TopMetal2 straps. The block
uses TopMetal1 and has no layer above TopMetal2, so the chip's TopMetal2
straps must meet the block's straps in line at the west and east edges, at
the same y and width, and reach the pin shapes, which end 4.8 um inside the
edge. The static IR drop is 0.134% (1.61 mV) at the top and
0.035% in the partition (sign-off of ``top-28`` and ``part-14``), and the
shared check of the release run gives 0.160% on ``VSS`` for both levels
together. The limit is 1% for each level and 2% in all. Sign-off held each
pin shape at the supply along its whole length, so the chip's analysis must
include the straps from the edge inwards.

Clock entry
-----------

``clk`` (7.14 ns) enters at the middle of the west edge and ``pclk`` (20 ns)
on the south edge, asynchronous to ``clk``. Every port budget counts from
the mean clock arrival at the block's registers, so the chip's clock must
reach the ``clk`` pin ahead of the chip's own registers by the block's
insertion delay. Flat, over every flip-flop of both levels, the block clocks
its flip-flops 2.65 to 3.14 ns after the ``clk`` pin at the slow corner and
1.03 to 1.42 ns after it at the fast corner (``top-28``). The table gives
the figures by corner.

.. list-table:: Clock insertion after the pin
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Run
   * - ``clk``, flat, 25,872 flip-flops of both levels, spares included
     - 2.647 to 3.139 ns, skew 0.492 ns
     - 1.025 to 1.420 ns, skew 0.395 ns
     - ``top-28``, flat check of the release run
   * - ``clk``, the top's registers, latency (mean arrival) and skew
     - 2.584 ns, 0.462 ns
     - 1.073 ns latency
     - ``top-28``, sign-off
   * - ``clk``, SRAM clock pins
     - 2.436 to 2.614 ns in the partitions, 2.719 to 2.743 ns at the top
     - 1.036 to 1.167 ns in the partitions, 1.106 to 1.133 ns at the top
     - ``top-28``, flat check of the release run
   * - ``pclk``, flat, 89 flip-flops
     - 0.809 to 0.824 ns
     - 0.326 to 0.344 ns
     - ``top-28``, flat check of the release run

The limits are 0.6 ns of skew and 5.1 ns of insertion over every flip-flop
of the block (*Semois-TRF specification*, Clocks, clock gating and scan).

Resets
------

Both reset pins are active low and may change at any time. Either can be
asserted alone (*Semois-TRF specification*, Resets, and *Semois-TRF
interface*, Where requests meet).

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Clock needed
   * - ``rst_n``
     - Synchronized on ``clk``. The SRAM enables go off on the second
       ``clk`` edge after the fall and the registers clear on the third. A
       road beat may still leave in the two cycles after the fall.
     - On the second ``clk`` edge after the rise the SRAMs may run again, and
       on the third the registers leave reset. APB transfers end with
       ``pslverr`` until core ready is seen high again (*Semois-TRF
       interface*, Where requests meet).
     - ``clk`` must run for at least three cycles while ``rst_n`` is low.
       Outside ``test_mode`` the pin has no effect without ``clk``.
   * - ``presetn``
     - Clears the APB slave and the handshake at once.
     - The slave leaves reset on the second rising ``pclk`` edge after the
       rise and its synchronizers need two more, so the first transfers take
       longer (*Semois-TRF interface*, Transfers).
     - ``pclk`` must run for the release.

At power-up, hold both pins low with both clocks running, ``rst_n`` for at
least three ``clk`` cycles. After the release the block is idle with run
enable clear. SRAM contents are not reset, so software loads the
dictionaries, the attribute tables and the calorimeter tables over APB while
the block is idle, then the thresholds and trigger conditions, and then sets
``CONTROL.RUN``. Hits and masks are ignored until then. A later core reset
keeps the SRAM contents. In ``test_mode`` both pins drive the resets directly,
without the synchronizers.

Test
----

There are 80 scan chains, each on one clock, none crossing a partition
boundary. Every flip-flop is a scan flip-flop, and every clock gate is
enabled by ``scan_en``. The SRAMs and the spare flip-flops (see Spare cells)
are not on the chains.

The ``HODO_ONLY`` register of each partition (from release 1.2) and the
top's copy of ``run_sampled`` for the mask ring (from release 1.3) are spare
flip-flops off the chains, so they and the gates round them are logic that
scan does not test (*Semois-TRF specification*, Clocks, clock gating and
scan). The chains and their lengths are those of release 1.1.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flip-flops per chain
     - Run
   * - 0 to 63, 16 per partition
     - ``scan_in[16p+15:16p]``, ``scan_out[16p+15:16p]`` for partition ``p``
     - ``clk``
     - 332 or 333
     - ``part-14``
   * - 64 to 78
     - ``scan_in[78:64]``, ``scan_out[78:64]``
     - ``clk``
     - 299 or 300
     - ``top-28``
   * - 79
     - ``scan_in[79]``, ``scan_out[79]``
     - ``pclk``
     - 89
     - ``top-28``

The longest chain holds 333 flip-flops against the limit of 450, and all 80
chains shifted intact through the final netlist (release run of 1.1).

- In the functional mode ``test_mode`` and ``scan_en`` are held at 0 and do
  not change.
- In the shift mode both are held at 1 and both clocks run at 50 ns.
  Sign-off times this mode with each port at 40% of the period.
- ``test_mode`` at 1 takes the resets straight from the pins. ``scan_en`` at
  1 selects the scan path and opens the clock gates.

Only these two modes are timed. The equivalence check leaves a change of
``test_mode`` unchecked (see Open items). Until it is checked, change
``test_mode`` only after both reset pins have been low for at least
three cycles of their clocks, so that both inputs of the reset bypass are
low.

Spare cells
-----------

Both levels hold groups of spare cells for metal-only ECOs, spread over the
standard-cell area in proportion to the logic and kept off the macros and
their halos. Each group holds two inverters, two NAND2, two NOR2, one
``a21oi``, one 2:1 multiplexer, one buffer, one scan flip-flop with reset and
one clock gate, with their own tie cells. The mix, the tie values and the
names are given in *Semois-TRF specification*, Spare cells.
The figures are those of runs ``part-14`` and ``top-28``, counted in the
final netlists without filler and decap cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Tie cells
     - Spare and tie cells among the final cells
   * - ``trf_part``, each of the four
     - 24
     - 264
     - 96
     - 1.3% of 28,158
   * - ``trf_top``, own logic
     - 16
     - 176
     - 64
     - 0.9% of 28,057

The final netlists list the spares like any other cell. Their outputs drive
no net, and a spare is free while that holds. The spare flip-flops are
clocked from ``clk`` through the tree and have no reset unless an ECO
connects one. A spare flip-flop that an ECO uses stays off the scan chains.

Release 1.2 used six spares of each partition: in group 19 the flip-flop,
an inverter, a NAND2 and the multiplexer, and in group 17 an inverter and the
``a21oi`` (*Semois-TRF release 1.2*). Release 1.3 used three spares of the
top's group 10: the flip-flop, an inverter and a NAND2 (*Semois-TRF release
1.3*). A metal-only ECO runs at either level as those do (``mk/eco.mk``,
``eco/``):

1. ``make spares-near LEVEL=trf_part KIND=nand2 AT="120.5 340.0" COUNT=4``
   reads the level's last database (``6_1_eco.odb``) and lists the free
   spares of that kind nearest to the point, with cell, centre and
   Manhattan distance in um. It fails on an unknown level or kind, a point
   that is not two numbers, or a count below 1.
2. A gate stops unless the rebuilt release GDS files have the checksums of
   the release's hand-off list.
3. A script on the routed, filled database takes the spares' inputs off
   their tie nets and connects them. Every net that gains or loses a pin is
   routed again whole, alone, in a scratch layout where every other net is
   special wiring, and the routes go into the patched DEF, unless the
   router left a marker on a changed net. No repair, placement or filler
   step runs.
4. Fill is taken out and drawn again only on the ECO's layers, along the
   new wires.
5. A partition's views come from its extraction with fill, and the top is
   timed with them. The top's GDS is merged again with the new partition
   GDS.
6. Sign-off's frozen check and the own mask comparison (``make
   check-masks``) show that only the ECO's metal and via layers changed.

Memories
--------

The block holds 14 SRAMs, all behind the wrappers ``trf_sram_64x64`` and
``trf_sram_256x32``: in each partition two 64x64 dictionary banks and one
256x32 attribute table, and at the top two 256x32 calorimeter tables. Each
wrapper ties ``A_DLY`` high, as the macro's datasheet asks, and every BIST
input (``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``) low, through
tie cells in the netlist. No BIST port reaches the block's pins. The tables
can be written and read back over APB while the block is idle
(*Semois-TRF interface*, Address map), and that is the only access to the
memories from outside.

Views
-----

``make handoff`` writes the top's abstract and timing views and collects
the views of both levels from a full build into ``build/handoff/``. The
clock-trunk report is the output of ``make check-trunks``, copied as
measured. A share under its target is an open item, not a reason to hold the
views back.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``trf_top.gds``, ``trf_part.gds``
   * - Abstract
     - ``trf_top.lef``, ``trf_part.lef``
   * - Timing at end of life, a level as one cell
     - ``trf_top_{slow,typ,fast}_derated.lib``,
       ``trf_part_{slow,typ,fast}_derated.lib``
   * - Partition timing for the top's netlist
     - ``trf_part_{slow,typ,fast}.lib``
   * - Netlist
     - ``trf_top.v``, ``trf_part.v``
   * - Parasitics
     - ``trf_top_{slow,typ,fast}.spef``, ``trf_part_{slow,typ,fast}.spef``
   * - Constraints for integration
     - ``trf_top.{func,shift}.{slow,typ,fast}.sdc``,
       ``trf_part.{func,shift}.{slow,typ,fast}.sdc``
   * - Project constraints
     - ``trf_top.func.sdc``, ``trf_top.shift.sdc``, the clock file they
       read, ``trf_top.clocks.sdc``, and the long-life limits and derates
       that it reads, ``longlife.sdc``
   * - Clock-trunk report
     - ``clock_trunks.txt``
   * - Checksums
     - ``SHA256SUMS``

``make handoff`` writes ``SHA256SUMS`` over every other file of the
collection, and ``make handoff-readback`` checks the collection against it
before it reads the views back. The checksums of release 1.3 are listed in
*Semois-TRF release 1.3*, Views, and in ``doc/handoff-1.3.sha256``, those of
release 1.2 in *Semois-TRF release 1.2* and ``doc/handoff-1.2.sha256``, those of
release 1.1 in *Semois-TRF release 1.1* and ``doc/handoff-1.1.sha256``, and
those of release 1.0 in *Semois-TRF release 1.0* and
``doc/handoff-1.0.sha256``, each copied from its release collection.

The merged GDS files are written without time stamps, so a build of the
same layout gives the same checksums.

The derated Liberty views carry the end-of-life derates in their arcs, so
the chip must not derate these cells again. The partition's
other views (``trf_part_CORNER.lib``) are the ones that the top's flow and
sign-off read. They go with ``trf_top.v`` and the top's constraints, which
derate them once. Their setup and hold arcs already hold the partition's
derates, because the model writer applies the session's derates to those,
while the top's derates act on delay arcs only.

Each corner is written in its own session, because several loaded corners
give every view the slow clock-to-output. The views are written from
constraints without port drivers, since a driving cell would be counted
into every arc.

Parasitics
~~~~~~~~~~

Every timing view is written on the level's own extraction with fill
(``make parasitics``, in ``build/parasitics/LEVEL/filled/``). It reads the
level's final DEF, with the abstracts of the partitions and SRAMs at the
top, and turns each fill shape into a shape of the ground net (VSS). It then
extracts once with sign-off's rules and via resistances, and writes the
three corners, whose files differ only in their capacitance unit: 1.12 pF
at slow, 1 pF at typ and 0.88 pF at fast. Sign-off's extractor skips fill
shapes, so its parasitics leave the fill out. Without fill the two
extractions give the same file but for its date line, and
``build/parasitics/LEVEL/bare/`` holds that version. Fill that touches a
wire joins it in the extraction and lowers the net's capacitance. ``make
check-fill-overlap`` therefore fails on any fill shape that touches other
metal of its layer, and ``make check-fill-capacitance`` on any net that
loses capacitance with fill.

.. list-table::
   :header-rows: 1

   * - View or step
     - Extraction
   * - Partition timing for the top (``trf_part_CORNER.lib``) and its clock
       arrivals
     - The partition's own with fill, at the view's corner
   * - Derated views, parasitics and constraints for integration
     - The level's own with fill, at the file's corner
   * - ``make check-liberty``
     - The level's own with fill, as the views it checks
   * - Decisions of the ECO stage, the top's clock balance included
     - Both levels' own with fill, of the layout as it stands, every corner
   * - Flat timing (``make check-flat-timing``), clock pins
       (``make check-clock-transition``)
     - Sign-off's
   * - The same with fill (``check-flat-fill-*``,
       ``check-clock-transition-fill``)
     - The levels' own, without and with fill side by side

Liberty against layout
~~~~~~~~~~~~~~~~~~~~~~

``make check-liberty`` compares each level's derated view with its routed
netlist on the parasitics that wrote the view, at the slow and fast corners. One session
times the layout with the level's constraints and derates, and reads per
input port the setup and hold requirement against the clock pin and per
output port the clock-to-output time. Another reads the same figures from
the view alone in a one-cell wrapper. Both use the same input slews and
output load, once at 0.0966 ns and 0.039 pF and once at 0.25 ns and 0.1 pF.
The first lies on the setup and hold tables' slew axes; the second lies
between the points of every table. The clock-to-output tables take their
own load points, from the pin's own capacitance up to 0.3 pF, so both lie
between points there on most ports.

A Liberty arc takes a single derate. The clock-to-output arcs are therefore
scaled by the cell derate, wires included, and they may lie anywhere between
the layout's figure and the figure with the cell derate on the wires too.

The model writer times the wire behind an input at one delay, whatever the
slew at the port, where the layout's late delay of a long wire grows with
that slew. The view step therefore raises each setup table, column by
column, to the setup that the layout asks at the column's data slew. At the
top of release 1.1 this raised 104 tables of the long inputs
(``mask_data``, ``mask_valid``, ``scan_in``) by up to 37.7 ps at slow
(``mask_data[45]``), and two of the partition's by up to 1.3 ps
(``scan_in[3]``); on ``top-16`` it had raised the top's by up to 44 ps and
no partition table. A timer that, like the model writer, keeps such a wire
at one delay reads these inputs up to that much pessimistic.

The model writer's latest clock-to-output also came out later than the
session's own timing of the same path: by about 10.5 ps, without derates,
on 62 of the top's 80 scan outputs, which leave through a partition's arcs
(11.0 ps at ``scan_out[25]``), and at the tables' own points too. The
earliest clock-to-output agreed within 0.5 ps. With the cell derate on top
this put the top's view up to 1.5 ps past the tolerance on 20 scan outputs
(``top-16``). The view step therefore writes every clock-to-output table
again with the session's arrival at each of its points, without derates as
the writer's arcs are, before the derates are applied. A table's load
counts the pin's own capacitance, so the session's port load is the table's
load less that capacitance. On ``top-16`` this changed the top's tables by
up to 11.3 ps at slow and 3.0 ps at fast, and the partition's by up to
4.6 ps and 2.0 ps; in the release 1.1 run by up to 11.1 ps and 2.9 ps at
the top and 5.3 ps and 2.0 ps in the partition.

The tolerance is 10 ps. On the partition (``part-8``) the view and the
layout agree within 0.8 ps on setup and hold at table points and within
3.3 ps between them, so the model's own error, interpolation included, is
under 5 ps. The tolerance is twice that. A view copy with one setup arc
raised by 50 ps fails the check, on the partition and on the small case of
the tests. Where a maximum-delay exception ends the worst path (setup of ``rst_n``,
``presetn`` and ``test_mode`` at the top), the layout has no requirement
against the clock pin, and the port is listed as not compared.

Constraints
~~~~~~~~~~~

The project's constraints take their port budgets from the mean clock
arrival, through the procedure ``at_mean_arrival`` that they source from
the sign-off installation (``/opt/signoff/sdc.tcl``). They go out as they
are, for reference, and can only be read where that file exists.

Integration reads the files named ``LEVEL.MODE.CORNER.sdc`` instead. Each
is written by the timer after it has read the level's netlist, the
parasitics of that corner and the project's constraints with propagated
clocks. They hold plain SDC commands only. Every port budget counts from
the clock pin of one named register, the one nearest the mean arrival, so
the budgets follow the clock tree at every corner. The derates differ by
corner, and each corner therefore has a file of its own. The shift files
hold ``scan_en`` and ``test_mode`` at 1, as sign-off does, and the
functional files hold them at 0. ``make handoff-readback`` reads each of
them back with its netlist and parasitics and writes
``build/handoff/readback.txt``.

The derated Liberty views already carry the long-life derates. A
chip-level session that derates every cell must therefore leave these
cells out, or their arcs are derated twice.

Open items
----------

Release 1.3 gives SIGNOFF PASS at both levels on its ECO configurations
with the kit's density rules judged, and passes every own check on the ECO
layouts, the mask comparison among them (*Semois-TRF release 1.3*). These
items remain open:

- The release bars (``signoff run --release``) were not run on release 1.3,
  and no release run from a clean checkout was made. Release 1.2 passed
  them.

- The equivalence check of the placed partition passes with
  ``test_mode`` held at 0 and held at 1. With ``test_mode`` free it ends
  without an answer, so a pulse on the clears while ``test_mode`` changes is
  not checked (*Team tools*, Equivalence).
- Timing at the pads of a chip was not run.
- Scan does not test each partition's ``HODO_ONLY`` register or its five
  gates, nor the top's copy of ``run_sampled`` or its two gates (see Test).
- The kit's own deck was not run outside sign-off on the release GDS. On the
  GDS of ``top-16`` it marked 3,072 off-grid shapes, all on Metal1 pin
  shapes inside the kit's SRAM macros (``runs/closure-part-8-top-16.rst``).
  Sign-off takes the kit's macros as black boxes and does not count them.
