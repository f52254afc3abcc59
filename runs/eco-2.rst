eco-2: the release 1.3 ECO of the top
=====================================

``eco-2`` is the metal-only ECO of release 1.3 (the mask ring's read gated
by run enable, *Semois-TRF specification*, Masks and deskew) on the top
``top-28``, which release 1.2 kept, with the release 1.2 partition
(``part-14`` with ``eco-1``). It was built and judged on a build folder that
``make eco-build THREADS=8`` filled from an empty one at ``bd34f06`` and
again at each commit named below.

Bases
-----

The rebuilt release 1.1 GDS files passed the release 1.1 gate. The release
1.2 partition, rebuilt through the ECO scripts that both levels now share,
and the release 1.2 top GDS (the release 1.1 top DEF merged with that
partition) passed a second gate against the release 1.2 list::

  ok trf_part.gds c21d17f5...cb8a6 (build/eco/trf_part/final/trf_part.gds)
  ok trf_top.gds f5178e5f...b1be6 (build/eco/base-1.2/trf_top.gds)
  PASS: 2 base files match doc/handoff-1.2.sha256

That gate stopped the build once. The top's scratch layout first stopped in
the global router (GRT-0029) on ``_00116_``, an unread output of
``u_part3`` whose only pin lies on Metal4. Holding every net of one pin as
special wiring cleared it, but moved routes of the partition's changed nets,
and the partition GDS came out as ``af0f0fe3...``. Holding only nets whose
single pin is a cell pin above Metal3 gave the release 1.2 checksums again.

The change in the netlist
-------------------------

The RTL qualifies both present terms of the ring with ``run_sampled``. In the
top's netlist both terms are blocked by ``_01493_``, the ring's
``stale_copy`` (``remap14712``, an OR of ``start_recent`` and ``start``),
which release 1.1 routes on Metal1 to Metal5, so the net itself could not be
touched. Its ``start_recent`` input becomes ``start_recent`` or not
``run_sampled``: ``start`` implies ``run_sampled``, so the OR equals the
patched RTL's blocking term whenever it is read. The slow-corner slacks on
the release layout chose the input:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup slack (ns)
     - Worst endpoint
   * - ``remap14712/A`` (from ``start_recent``)
     - 1.458
     - ``u_cfg.mask_missing[24]``
   * - ``remap14712/B`` (from ``start``)
     - 0.228
     - ``u_cfg.mask_missing[24]``
   * - ``u_bins.run_sampled`` flip-flop output
     - 0.360
     - ``u_cfg.mask_missing[24]``
   * - ``net6667`` (buffered ``u_cfg.run_enable``)
     - 3.296
     - ``u_cfg.selected_value[0]``

Group 10 (x = 1,978 to 2,022 um, y = 1,727 to 1,735 um) is the nearest group
to the ring's gates, which sit in the channel between partitions 1 and 2 at
y = 1,625 um. Four patches were routed:

.. list-table::
   :header-rows: 1

   * - Patch
     - Result
   * - Multiplexer, select ``run_sampled``, constant input on the tie-high
       net
     - Router short on Metal2 between the held net ``net5691`` and the tie
       net at the multiplexer's pins, and a spacing marker between the tie
       and ``start_recent``
   * - Inverter and NAND2 (``inv_0``, ``nand2_0``), NAND2 reading
       ``run_sampled``
     - Metal1 spacing marker between ``VSS`` and the freed tie net
   * - ``inv_1`` and ``nand2_1``, NAND2 reading ``run_sampled``
     - Routes clean, but the 560 um branch loaded ``run_sampled``: flat
       setup with fill -0.549 ns at slow (TNS -10.14 ns, on
       ``u_cfg.mask_missing``, the slice gates and the bin data), and the
       NAND2 input at 0.875 ns of transition against 0.9 ns
   * - As above, with the group's flip-flop registering ``net6667`` on
       ``clk`` with the core reset leaf ``clknet_leaf_140__02362_``
     - Short and spacing marker on ``net6667`` at the flip-flop's ``D``
       with scan data on the tie beside it; routes clean with scan data on
       ``net6667`` too (the release 1.3 patch)

The first two were read from the router's report by hand; from the third
on, the splice step refuses any marker on a changed net, and it refused the
fourth before scan data moved. Trials of the flip-flop of groups 11 and 9
left markers on ``net6667`` as well.

The released patch touches nine nets: ``net6667``, the reset leaf, the tie
nets ``spare_g10_high_0``, ``spare_g10_low_0`` and ``spare_g10_low_2``,
``u_mask_ring.start_recent`` and three new nets (``run_copy``,
``start_recent_n``, ``start_recent_run``). Its new wires are 1,628 um long
(Metal1 14 um, Metal2 447 um, Metal3 1,167 um) with 154 vias. Fill on
Metal1 to Metal3 was taken out and drawn again in 395 windows along them
(125 shapes out, 72 in). The copy of ``run_sampled`` is a duplicate register
with no RTL name of its own; sign-off's ``rtl`` and ``equiv`` checks prove
the netlist against the patched RTL with it.

Timing
------

The project's flat timing of both levels on its extraction with fill, before
and after the ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Third patch
     - Release 1.3
   * - Setup, slow, with fill
     - +0.164 ns
     - -0.549 ns (TNS -10.14 ns)
     - +0.164 ns
   * - Setup, slow, without fill
     - not in the record
     - -0.222 ns
     - +0.156 ns
   * - Hold, slow, with fill
     - +0.139 ns
     - +0.139 ns
     - +0.139 ns
   * - Hold, fast, with fill
     - +0.032 ns
     - +0.032 ns
     - +0.032 ns
   * - Transition slack, slow, with fill
     - +0.050 ns
     - +0.025 ns (``spare_g10_nand2_1/B``)
     - +0.050 ns

The release 1.2 figures are those of its release run. The third patch's
worst paths ended at ``u_cfg.mask_missing[24]`` (-0.55 ns), the slice
gates (-0.46 ns) and ``u_bin_data.fields[209]`` (-0.45 ns). With the copy of
``run_sampled`` every flat figure is release 1.2's again.

Sign-off and own checks
-----------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at ``1c4ba37`` signed off
both levels and recorded their figures in ``runs/signoff.csv``::

  SIGNOFF PASS trf_part_eco: 31 passed; not applicable: rebuilt, levels, record
  PASS  frozen       15 of 15 items passed   (trf_top_ring)
  PASS  goals        9 of 9 items passed     (trf_top_ring: cells added, removed, moved, resized 0)
  PASS  faults       2 of 2 items passed     (trf_top_ring)
  PASS  drc          3 of 3 items passed, 2064 s
  SIGNOFF PASS trf_top_ring: 32 passed; not applicable: rebuilt, record

The partition's figures equal release 1.2's. At the top the setup slack
(+0.159 ns), area and bench figures are release 1.2's; the hold slack moved
from +0.053261 to +0.053263 ns, the power from 35.6962 to 35.6966 mW, the
timed endpoints from 23,507 to 23,513 and the wire length from 2,973,550 to
2,974,960 um. Every own check of ``make eco-checks`` passed (30 result lines),
among them::

  CHECK flat_fill_func_slow PASS with_fill:setup=0.164/0.000,hold=0.139/0.000,transition_slack=0.050,insertion=3.205,skew=0.490
  CHECK flat_fill_func_fast PASS with_fill:setup=1.439/0.000,hold=0.032/0.000,transition_slack=0.209,insertion=1.446,skew=0.403
  CHECK ir_drop_shared PASS VSS_0.160% <=1%_each_<=2%_sum
  CHECK scan_shift_final_top PASS 80/80_chains_intact_longest_333 all_intact_longest<=450
  PASS: trf_part base layers unchanged, changed masks Metal1 Via1 Metal2 Via2 Metal3 within the allowed set
  PASS: trf_top base layers unchanged, changed masks Metal1 Via1 Metal2 Via2 Metal3 within the allowed set
  PASS: trf_top base layers unchanged, changed masks Metal1 Via1 Metal2 Via2 Metal3 within the allowed set

The second top line compares with release 1.1, the third with release 1.2.
``make handoff`` then collected 39 files, the top's abstract equal to
release 1.1's in all 873 pins, and ``make handoff-readback`` read them back
with no failure. The abstract check had compared only every other pin
until then (355 of 710 in the partition); it now reads all of them.

Not run: ``signoff run --release`` at either level and a release run from
a clean checkout, ``make check-liberty``, timing at the pads and the kit's
own deck outside sign-off.
