Semois-TRF release 1.0
======================

Release 1.0 of the track-road finder is commit ``b228d88``. The figures
in this note come from the release run of that commit
(``runs/release-1.0.rst``): a clean checkout with an empty build folder,
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` for both levels and the
project's own checks, ``make handoff``, ``make handoff-readback`` and
``make check-liberty``, and then ``signoff run --release`` at both levels
on the same build.

What 1.0 contains
-----------------

- The RTL of ``trf_top`` and its four ``trf_part`` partitions, as the
  specification describes them (*Semois-TRF specification*; *Semois-TRF
  interface*), with ``HISTORY_DEPTH`` = 3.
- The self-checking bench of twelve runs, with its Python reference model
  and generated cases.
- Constraints by level and mode, with the long-life limits and derates
  derived from the kit.
- The Tcl flow from RTL to GDS at both levels: synthesis, floorplan, scan
  insertion and stitching, placement, clock trees, routing, the scripted ECO
  stage, the GDS merge and the views.
- The sign-off configurations of both levels with the specification's
  locked limits, and the project's own checks: flat timing across the
  levels in both modes at slow and fast, clock-pin transition, clock-trunk
  share, hold-cell share, static IR drop, scan shift and chains per clock,
  four-state reset, SRAM pins between clock edges, the long-life
  constraints against the kit, and each level's Liberty view against its
  layout.
- The hand-off views of both levels (below) and the integration notes
  (*Integration notes*).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``trf_part`` (``part-8``)
     - ``trf_top`` (``top-16``)
   * - ``signoff run``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - Setup slack, slow, end of life
     - +1.036 ns
     - +0.092 ns
   * - Hold slack, fast
     - +0.090 ns
     - +0.060 ns
   * - Flat timing across the levels
     -
     - setup +0.085 ns, hold +0.023 ns, skew 0.543 ns slow and 0.431 ns
       fast, insertion 3.475 ns slow
   * - DRC and LVS
     - clean (main and extra rules), matched
     - clean (main and extra rules), matched
   * - Own checks
     - all pass
     - all pass

The top is signed off on the partition of ``part-8``, whose own sign-off
run the top's checks name. The release bars leave the kit's extra DRC rules
out of a design of over 10,000 cells; the ``signoff run`` above ran them at
both levels.

Views
-----

``make handoff`` on the release build collected the views in
``build/handoff/``: GDS, abstracts and netlists of both levels, derated
Liberty views at slow, typical and fast, the partition's flow views that go
with the top's netlist, parasitics at the three corners from the sign-off
run, constraints for integration by level, mode and corner, the project's
constraints for reference, and the clock-trunk report (*Integration
notes*, Views). ``make handoff-readback`` read every view back
in fresh sessions (33 lines, none failed); it did not read the clock-trunk
report or the project's own constraints, which source the sign-off
installation. ``make check-liberty`` passed at both levels at slow and
fast, within 10 ps. The checksums are those of the collection's
``SHA256SUMS``, which ``make handoff-checksums`` copied to
``doc/handoff-1.0.sha256``, where ``sha256sum -c`` can read them:

::

  613039cb9141ce9ef17de169b86a92e72862e9fabd845d7f193f9101cce60b92  clock_trunks.txt
  2bf1e99b32498594726c676e5384308a5f63b5d8099ba239952352ff3ec1c469  longlife.sdc
  11336298604b58e77d8031306eb1785d8fa6dba9c8fb2b12f23c78d20eaaddea  trf_part.func.fast.sdc
  d248673bfe30099cfc99c7832cf2eff3d2230ab9441e383aac98eb1f449d904a  trf_part.func.slow.sdc
  d4df186278ba515203660bfb59b5291bdbb05446aaa4ab873189627c2e009194  trf_part.func.typ.sdc
  1dd3eec39771fb1f024660e26c22ba6a1f456053c3a99c27a388057bdebe49fb  trf_part.gds
  78336f94f0dfbac57266e47a5df4b4a1428ed779fe474bfbcadfe749e29884e1  trf_part.lef
  9024a34d2e13fcce6c0606e03c547381e696128ef8bda068bf10ca85844c59e0  trf_part.shift.fast.sdc
  0d2b376af8dc4eac7bb70e79b2fc86db762faf51dde5a7726004317153fd7794  trf_part.shift.slow.sdc
  22c9d2accb82820b7b854accbbff66f578c986e2f99e357c674538ba057c3312  trf_part.shift.typ.sdc
  b8ff7f725ee2b41b1fefaca5d7c45b1820ea0e8312e1f40bb82a1e3b54cd0e01  trf_part.v
  4f67545868883d4fa97b78cf28cda5fd7e6e0840cb4bc0b3bd8bc7830a99a661  trf_part_fast.lib
  689c609c327bc23b46d472cc1ba1775858d63939770efd62f89b280fd0fc9920  trf_part_fast.spef
  80704cc13ca69c83490920327bb431caffc784569d4ed437e5df12b03c7cdd56  trf_part_fast_derated.lib
  b335d9eb382c50fb8b70a0a46643d70c46b3e4755149dc9fbdf9c0cebccde085  trf_part_slow.lib
  109797f4246ba0fb0333215a34931111ef9b612f3bdc34fcde13a155860577f0  trf_part_slow.spef
  a24882ad214ddfefc1c7f8130e69e4327490bfe06cac5a7542739ebb084138f2  trf_part_slow_derated.lib
  4e460a3376d388ce37b533d0a77265d2d563266c30ac0a354ef8f08b216349ed  trf_part_typ.lib
  f22fbddd56a405fd8f4dc407aa6855ff43b1ea9084f8477adb41c2a19874f34a  trf_part_typ.spef
  50cf104dc4cfda2c96b349c789094a19690acdf5f4f5d23b6b78d065af65bde2  trf_part_typ_derated.lib
  5fdd2b722de7f476b7404a27d114512a547d37f7010f2f1a8be9b547ed9444d2  trf_top.clocks.sdc
  c3a2916828af3f64325417f6e04977d941779755599f6cc6073ac2ffee0365c6  trf_top.func.fast.sdc
  f4d6962e634bc32e038f9a6cec8c54cf4e8fbf3018efcdb34faacda4593e9be0  trf_top.func.sdc
  db052b3bf0c4dc0393bcc284a4880cf730b05625badf64969d24f8d363d32b13  trf_top.func.slow.sdc
  d7781a1beabca4a48ad3108fff13e966f061a4013427218cddaee55d34558a41  trf_top.func.typ.sdc
  8d2866a42cc6b54c9a6e7860ed0cd1997941beb4593daec5b51478a31cdd6611  trf_top.gds
  4bb43d78a8be524e967edc3da001609bdaf2f634c443e15d873ed4ca7f997d7b  trf_top.lef
  484a544be80b35789d720f03b033d8b19ab7f9596490cde1d841489d0c463aaa  trf_top.shift.fast.sdc
  e4ad9c56b157b6e37e8ab896b3e329eb5bf5166efa184b3733d0ea48e66977d5  trf_top.shift.sdc
  a64f81940ca54393b6df2b689b490cd4716f5437a7b272c54f962551ee8e2bcb  trf_top.shift.slow.sdc
  a7e2d6ee5d914a53375c1e72e0eb2a5e443af8e6c42506ee8fd47f40abfa3910  trf_top.shift.typ.sdc
  2afb1ba9ff3cd5d44cd8a64de015f00bc8a3e096dd5f96c2f0d7f8caf2d37c1f  trf_top.v
  531675a37aaf7169611e19f8cdaef15dda4ed2a596462217419a253b178bc386  trf_top_fast.spef
  e781a5ce904ca47e8abae03ff14b74f4ac6f93d1d7521315de29103a86a11207  trf_top_fast_derated.lib
  de091fd806b6bac263d152af6c33ef46c06a74ff8e2c278ae40dcdb07bb65c81  trf_top_slow.spef
  a23a342e3d6158509591c4c4efec4cb1cdc41dbbf9c1eb7d1ff659c4734510ef  trf_top_slow_derated.lib
  0ff98575c6596ae65c4c5d688c0c55936f4f4cddf06ab8d4143f1f843e0fe9fd  trf_top_typ.spef
  714bf471efcebe5e152d1e9f83489bab40a6a38ac10cbee265124324e6ad2d55  trf_top_typ_derated.lib

Known limits
------------

- Flat clock skew is 0.543 ns at slow against 0.6 ns. The ECO stage steers
  it by the router's extraction, which reads the flat spread about 0.09 ns
  below sign-off's, so the margin is thin.
- The top's flow and sign-off time the partitions by their flow views,
  which are written on the flow's own extraction and differ from sign-off's
  parasitics by up to 0.21 ns at some partition ports. The flat checks on
  sign-off's parasitics of both levels pass, so the block as a whole is
  timed on sign-off's wires there.
- The mask ring's gated clock branches span the die; the tree builder made
  no gate copies.
- The derated Liberty views carry the derates in their arcs, so a chip
  session must not derate these cells again. A Liberty arc takes one
  derate: the clock-to-output arcs take the cell derate on their wires
  too (1.10 against 1.05 late at slow), so they are pessimistic by that
  difference on the wires' delay.
- The view step raised the top's setup tables behind long inputs by up to
  44 ps at slow (``mask_data[77]``), since the model writer keeps an input
  wire at one delay; a timer that does the same reads these inputs that
  much pessimistic.
- The kit's own deck, run outside sign-off on the GDS of ``top-16``, marks
  3,072 off-grid shapes, all on Metal1 pin shapes inside the kit's SRAM
  macros.
- The top uses 9,488 cells of its own against the plan's 15,000, with every
  specified function; nothing is padded.

Open items
----------

- The equivalence check of the placed partition passes with ``test_mode``
  held at 0 and held at 1; with ``test_mode`` free it ends without an
  answer, so a pulse on the clears while ``test_mode`` changes is not
  checked (``signoff/pending``, ``equivalence_test_mode_change``).
- No fill is drawn, and the kit's density rules fail at both levels on
  their global minimums (Activ 34.5% at the partition and 33.1% at the top
  against 35%, Metal1 to Metal5 10.6% to 28.4% against 35%, the top metals
  0% to 16% against 25%), and at the top on Metal1 to Metal5 in 800 um
  windows too. They were run after the release, by ``make density`` on the
  rebuild of release 1.0 (``runs/rebuild-1.0.rst``); the release run did
  not run them.
- Timing at the pads of a chip was not run.
