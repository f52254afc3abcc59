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
   * - Timing at end of life
     - ``trf_top_{slow,typ,fast}.lib``, ``trf_part_{slow,typ,fast}.lib``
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

The Liberty views carry the long-life derates, so the block's arcs are its
end-of-life delays. Each corner is written in its own session, because
several loaded corners give every view the slow clock-to-output. The views
are written from constraints without port drivers, since a driving cell
would be counted into every arc.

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

The Liberty views already carry the long-life derates. A chip-level
session that derates every cell must therefore leave these cells out, or
their arcs are derated twice.

Clocks and resets
-----------------

- ``clk`` (7.14 ns) enters at the middle of the west edge. The chip's clock
  must arrive there with the block's own insertion delay, since every port
  budget counts from the mean clock arrival at the block's registers.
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
