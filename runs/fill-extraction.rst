Extraction with fill, and timing on it
======================================

Release 1.1 adds metal fill on Metal1 to TopMetal2 after routing, kept as fill shapes in the
database and in each level's final DEF. Sign-off's extractor skips fill shapes, so its SPEF is the
same with fill as without. The router's own extraction counts them, but it
differs from sign-off's without fill too, and the partition's views, the ECO stage's decisions and
the top's clock balance were taken on it. We therefore added an extraction of our own that follows
sign-off's and counts the fill (*Integration notes*, Parasitics), and moved the views, the ECO
stage, the hand-off files and a set of own checks onto it.

All runs below are on the release 1.0 build (``part-8``, ``top-16``) with ``THREADS=4``. Fill was a
trial of our own: OpenROAD's ``density_fill`` with the platform's fill rules on each level's final
DEF, every free place filled, in a scratch folder outside the repository. It holds 67,491 shapes on
the partition and 103,267 on the top, far more than the density rules ask for, so its figures are an
upper bound of what fill costs.

Extraction
----------

``make parasitics`` without fill gives sign-off's six SPEF files exactly, but for the ``*DATE``
line (28,947 nets on the partition, 26,473 on the top). With the trial fill:

.. list-table::
   :header-rows: 1

   * - Total capacitance, slow
     - Without fill
     - With fill
     - Nets that gain
     - Nets that lose
   * - Partition, own extraction
     - 266.222 pF
     - 278.053 pF (+4.44%)
     - 11,743
     - 0
   * - Top, own extraction
     - 630.156 pF
     - 642.117 pF (+1.90%)
     - 8,954
     - 0
   * - Partition, router's extraction
     - 248.488 pF
     - 255.590 pF (+2.86%)
     - 9,412
     - 0

::

  gain: u_score\.attr_word\[20\] 60.32 fF to 79.24 fF
  gain: clknet_0_clk 161.00 fF to 179.75 fF
  gain: clknet_leaf_8_clk 268.82 fF to 313.73 fF     (top)

The router's extraction reads the partition 6.7% below sign-off's without fill, and adds less for
the fill. In the small case of the tests a Metal5 fill shape 1.6 um beside a wire raises its net
from 17.16 to 20.08 fF, and one across the wire drops it to 8.86 fF, because the wire then joins the
ground net's shape. ``make check-fill-capacitance`` fails on any net that loses capacitance with
fill, and ``make check-fill-overlap`` on any fill shape that touches other metal of its layer. The
trial fill keeps 1 um from other shapes and passes both.

Flat timing with fill
---------------------

``check-flat-fill-*`` and ``check-clock-transition-fill`` on the trial fill, each figure without
and with fill. Flat timing now also reads the worst transition slack against the constraints'
limits (0.9 ns on data, 0.45 ns on clock paths).

.. list-table::
   :header-rows: 1

   * - Check
     - Setup (ns)
     - Hold (ns)
     - Transition slack (ns)
     - Insertion (ns)
     - Skew (ns)
   * - func, slow
     - +0.085 / **-0.017**
     - +0.235 / +0.205
     - 0.081 / 0.074
     - 3.475 / 3.567
     - 0.543 / 0.560
   * - func, fast
     - +1.437 / +1.416
     - +0.023 / +0.014
     - 0.221 / 0.214
     - 1.614 / 1.655
     - 0.431 / 0.436
   * - shift, slow
     - +1.003 / +0.938
     - +0.235 / +0.205
     - 0.081 / 0.074
     - 3.475 / 3.567
     - 0.543 / 0.560
   * - shift, fast
     - +4.838 / +4.817
     - +0.023 / +0.014
     - 0.221 / 0.214
     - 1.614 / 1.655
     - 0.431 / 0.436

The worst clock pin goes from 0.277 to 0.308 ns on the partition and from 0.336 to 0.365 ns on the
top. The functional mode misses setup at slow with fill, at ``u_cfg.cfg_req[1]``::

  FAIL: with fill: setup WNS -0.0171 ns
  CHECK flat_fill_func_slow FAIL with_fill:setup=-0.017/-0.017,hold=0.205/0.000,...

The release layout thus has no setup margin for fill at this density, and its hold margin at fast
drops from 23 to 14 ps.

Views
-----

The partition's views were written on the router's extraction. Written on the own extraction at
each corner, they agree with the partition's timing on sign-off's SPEF (``scripts/liberty_vs_layout.py``
with ``--cell-derates sdc``, at the tables' points), without fill:

.. list-table::
   :header-rows: 1

   * - Worst difference, layout less view
     - Old views, slow
     - New views, slow
     - Old views, fast
     - New views, fast
   * - Setup
     - +0.214 ns (``scan_en``)
     - +0.001 ns
     - -0.112 ns (``scan_en``)
     - +0.001 ns
   * - Hold
     - -0.103 ns (``scan_in[7]``)
     - +0.000 ns
     - -0.034 ns (``sl_data[195]``)
     - -0.000 ns
   * - Clock to output, latest
     - +0.113 ns (``scan_out[9]``)
     - -0.017 ns
     - -0.081 ns (``scan_out[15]``)
     - -0.002 ns
   * - Clock to output, earliest
     - +0.107 ns (``scan_out[9]``)
     - +0.003 ns
     - -0.062 ns (``scan_out[15]``)
     - +0.007 ns
   * - Ports over 10 ps
     - 724
     - 0
     - 1,215
     - 0

The partition's late clock range moves from 1.362 to 1.584 ns to 1.375 to 1.598 ns at slow. Read
with the new views, the top's setup at slow is +0.079 ns (``make handoff-readback``), against
+0.092 ns with the old views that sign-off read.

ECO stage
---------

The ECO stage now writes the DEF, extracts it with fill and reads each scene's corner. We ran it
on the routed database of ``top-16`` in a scratch folder, once as it is with the new partition
views, and once with the trial fill put in the database before it and the old views. The first
was judged by the flat check on the own extraction of its final DEF.

.. list-table::
   :header-rows: 1

   * - ECO
     - Its own flat spread, slow
     - Flat skew, slow and fast
     - Flat setup, slow
     - Router markers
   * - Release 1.0, router's extraction
     - 0.491 ns
     - 0.543, 0.431 ns
     - +0.085 ns
     - 0
   * - Own extraction, no fill
     - 0.514 ns
     - 0.487, 0.393 ns
     - -0.018 ns
     - 0
   * - Own extraction, trial fill
     - 0.513 ns
     - not run
     - -0.207 ns (the stage's own)
     - 301

The balance now reads the spread 0.027 ns above the flat check, where it read 0.052 ns below it,
and the flat skew has 0.113 ns in hand at slow against 0.057 ns. Setup did not hold. The setup
repair before hold reported +0.149 ns, and after slew and hold repair and routing the stage ended at
-0.018 ns (``u_cfg.selected_value[1]``), which the stage reports itself (``6_1_eco.txt``). With fill
in the database the router left 163 and then 301 markers, 173 of them shorts of one net against a
shape without a net. In the stage's last DEF 82 Metal2 fill shapes touch other metal
(``check-fill-overlap``), while no net loses over 0.1 fF (+2.08% in all), so the capacitance check
alone does not see such touches. Routing changes after fill need the fill cleared around them.

Hand-off
--------

``make handoff`` (3 minutes) wrote the collection from the own extraction. Without fill its SPEF
files differ from sign-off's only in the date line. The partition's flow views and the top's
derated views changed, and ``make handoff-readback`` passed. ``make check-liberty`` passed on the
partition and at fast on the top, and failed at slow on the top by 0.1 ps::

  over table scan_out[8] clock_to_output_min layout 5.5299 liberty 5.5198 difference +0.0101 excess 0.0001
  CHECK liberty_trf_top_slow FAIL 0.0001 0

``scan_out[8]`` stood at exactly 10.0 ps in release 1.0. It leaves through a partition's arcs,
which the new views changed.

Not done or not checked
-----------------------

- The ECO's setup miss of 0.018 ns on its own extraction is not mended. A last setup repair
  must keep to the functional scenes, since shift setup is not met while ``scan_en`` is free.
- No run of the flow's own fill stage; every figure with fill is on the trial fill.
- The flat check of the ECO with trial fill was not run, and neither level was built again with
  the new ECO stage and views, so sign-off has not read them.
- The top's derated view misses the tolerance by 0.1 ps at ``scan_out[8]`` (above).
- The checks with fill pass on a layout without fill, where they repeat the figures without it.
- The ECO stage extracts its fill without the overlap check, so a touch there goes into its
  decisions unseen.
