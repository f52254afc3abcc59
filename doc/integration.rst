Integration notes
=================

Semois-TRF is handed to chip integration as one hard block, ``trf_top``,
with the four ``trf_part`` partitions already placed inside it. These notes
say what the block needs from the chip and what comes with it.

Views
-----

``make handoff`` writes the top's abstract and timing views and collects
the views of both levels from a full build into ``build/handoff/``. The
parasitics come from the last whole sign-off run of each level. The target
does not start that run, and it stops with a message when the parasitics
are missing or older than the final layout. The clock-trunk report is the
output of ``make check-trunks``, copied as measured. A share under its
target is an open item, not a reason to hold the views back.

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

The derated Liberty views carry the end-of-life derates in their arcs, so
the chip must not derate these cells again. They are written from each
level's layout on the parasitics of its last sign-off run. The partition's
other views (``trf_part_CORNER.lib``) are the ones that the top's flow and
sign-off read. They go with ``trf_top.v`` and the top's constraints, which
derate them once. Their setup and hold arcs already hold the partition's
derates, because the model writer applies the session's derates to those,
while the top's derates act on delay arcs only.

Each corner is written in its own session, because several loaded corners
give every view the slow clock-to-output. The views are written from
constraints without port drivers, since a driving cell would be counted
into every arc.

Liberty against layout
~~~~~~~~~~~~~~~~~~~~~~

``make check-liberty`` compares each level's derated view with its routed
netlist on sign-off's parasitics, at the slow and fast corners. One session
times the layout with the level's constraints and derates, and reads per
input port the setup and hold requirement against the clock pin and per
output port the clock-to-output time. Another reads the same figures from
the view alone in a one-cell wrapper. Both use the same input slews and
output load, once at a point on every table (0.0966 ns, 0.039 pF) and once
between table points (0.25 ns, 0.1 pF).

A Liberty arc takes a single derate. The clock-to-output arcs are therefore
scaled by the cell derate, wires included, and they may lie anywhere between
the layout's figure and the figure with the cell derate on the wires too.

The tolerance is 10 ps. On the partition the view and the layout agree
within 0.8 ps on setup and hold at table points and within 3.3 ps between
them, so the model's own error, interpolation included, is under 5 ps.
The tolerance is twice that. A view copy with one setup arc raised by
50 ps fails the check, on the partition and on the small case of the tests.

Open items of the check:

- The top's view asks up to 12.8 ps less setup than the layout at table
  points (25 ports at slow, 21 at fast, on ``mask_data`` and ``scan_in``)
  and up to 26.8 ps less between them, so the check fails on the top. The
  cause is not found yet.
- Where a maximum-delay exception ends the worst path (setup of ``rst_n``,
  ``presetn`` and ``test_mode`` at the top), the layout has no
  requirement against the clock pin, and the port is listed as not
  compared.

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

Clocks and resets
-----------------

- ``clk`` (7.14 ns) enters at the middle of the west edge. The chip's clock
  must arrive there with the block's own insertion delay, since every port
  budget counts from the mean clock arrival at the block's registers. Flat,
  the flip-flops of both levels are clocked 2.93 to 3.48 ns after the pin at
  the slow corner and 1.18 to 1.61 ns after it at the fast corner (run
  ``top-16`` on ``part-8``).
- ``pclk`` (20 ns) enters on the south edge and is asynchronous to ``clk``.
- ``rst_n`` and ``presetn`` may change at any time and pass the block's own
  synchronizers. ``presetn`` acts at once and ``rst_n`` on the third ``clk``
  edge after it falls, so ``clk`` must run for at least three cycles while
  ``rst_n`` is low. Either can be asserted alone (*Semois-TRF
  specification*, Resets).
- In scan shift both clocks run at 50 ns, with ``test_mode`` and ``scan_en``
  high.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
     - Budget outside the block
   * - ``hit_*``
     - west, each partition's 96 ``hit_data`` bits beside it
     - 3.2 ns input delay
   * - ``mask_*``
     - east
     - 4.65 ns input delay
   * - ``road_*``
     - east
     - 4.65 ns output delay
   * - APB
     - south
     - 8 ns input and output delay
   * - ``scan_*``, ``test_mode``
     - north
     - 40% of the period

Outputs come straight from flip-flops and inputs go straight into them, so
the chip sees one register stage at every port.

Power
-----

The top's grid is on TopMetal1 and TopMetal2, and the chip feeds ``VDD`` and
``VSS`` on the top's TopMetal2 straps. The static IR-drop budget is 2% per
rail, of which 1% is the top's and 1% the partitions'. Signals route on
Metal1 to Metal5 only, so the chip may route over the block on TopMetal1
and TopMetal2 where it leaves the straps free.

Test
----

There are 80 scan chains of at most 450 flip-flops, none crossing a
partition boundary: ``scan_in[16p+15:16p]`` and ``scan_out[16p+15:16p]`` for
partition ``p``, and 64 to 79 for the top (79 on ``pclk``, the others on
``clk``). Every clock gate is enabled by ``scan_en``.
