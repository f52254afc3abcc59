Release 1.2 run
===============

The release run of release 1.2, on a clean clone of ``main`` with a build folder of its own under
``/var/cache`` that began empty, in this order:

1. At commit ``74d110a``, whose release 1.1 sources equal those of the release commit: ``make part
   top THREADS=8``, the release 1.1 base of both levels from committed files (18:12 to 18:50 UTC, 38
   minutes). Both GDS files have the checksums of the release 1.1 list, and the final DEF files and
   the partition's netlist equal those of the release 1.1 build byte for byte.
2. The checkout moved to ``98af442``: ``make signoff THREADS=8 SIGNOFF_ARGS="--record --release"``.
   The gate passed, the ECO was built (patch, routes, fill, GDS, views, the top kept and merged
   again, resynthesis of the patched RTL), and sign-off then refused the two options together
   (``CI and releases compare figures with the record; write it in a run of your own``). ``make
   handoff``, ``make handoff-readback`` and ``make handoff-checksums RELEASE=1.2`` ran on that build
   (19:26 to 19:38).
3. The checkout moved to ``130004e``, which adds the chain-count fix of the floorplan check and
   documents; no ECO stage ran again. ``make signoff THREADS=8 SIGNOFF_ARGS=--record``: the whole
   sign-off of both ECO configurations and ``make eco-checks`` (19:39 to 21:07, 88 minutes).
4. ``signoff run signoff/trf_part_eco.toml --release`` and then the same for the top, each into a
   folder of its own on the same build, with the recorded figures in the checkout (21:04 to 22:01,
   57 minutes).

The release commit ``8a882c7`` adds to ``130004e`` the recorded figures and two changes to the make
rules that no stage reads (the resynthesis's make call leaves the ECO's layout rules out, and the
ECO's picture target is gone). The run built ``eco-1`` on ``part-14`` and kept ``top-28``; its ECO
GDS files equal those of the development build of ``runs/eco-1.rst`` byte for byte.

Base gate
---------

::

  ok trf_part.gds eab0d9799cfdeb62a6274f22b3ffea176006540df8afdf737fb265df8c6e0e93 (build/trf_part/final/trf_part.gds)
  ok trf_top.gds 5ff0b0f62960e0489033db23c33f5ba372cc0cc785712ce5cf5bcf76164fa6e4 (build/trf_top/final/trf_top.gds)
  PASS: 2 base files match doc/handoff-1.1.sha256

Sign-off
--------

::

  PASS  frozen      15 of 15 items passed      (trf_part_eco: placement, base layers, Via3 to TopMetal2)
  PASS  drc          3 of 3 items passed, 2229 s      (trf_part_eco: 862 KLayout rules, density)
  PASS  faults       6 of 6 items passed
  SIGNOFF PASS trf_part_eco: 31 passed; not applicable: rebuilt, levels, record
  PASS  frozen       4 of 4 items passed      (trf_top_eco: ports, netlist, clock tree, logic)
  PASS  levels       1 of 1 items passed      (build/eco/signoff/trf_part/report.json says PASS)
  PASS  drc          3 of 3 items passed, 2446 s      (trf_top_eco)
  SIGNOFF PASS trf_top_eco: 31 passed; not applicable: rebuilt, faults, record

Sign-off's figures: partition setup +1.077 ns, hold +0.090 ns, power 5.602 mW, IR drop 0.035%; top
setup +0.159 ns, hold +0.053 ns, power 35.696 mW, IR drop 0.134%. The release runs: ``SIGNOFF PASS trf_part_eco: 32 passed``
and ``SIGNOFF PASS trf_top_eco: 32 passed``, the record of both within its bar (21 and 23 items).

Own checks
----------

All 31 result lines of ``make eco-checks`` passed, with the mask comparison of both levels::

  CHECK flat_fill_func_slow PASS with_fill:setup=0.164/0.000,hold=0.139/0.000,transition_slack=0.050,insertion=3.205,skew=0.490
  CHECK flat_fill_func_fast PASS with_fill:setup=1.439/0.000,hold=0.032/0.000,transition_slack=0.209,insertion=1.446,skew=0.403
  CHECK ir_drop_shared PASS VSS_0.160% <=1%_each_<=2%_sum
  CHECK scan_shift_final_top PASS 80/80_chains_intact_longest_333 all_intact_longest<=450
  CHECK scan_chains_part PASS clk:16 chains_per_clock_as_planned,<=450_flops
  changed masks: Metal1 Via1 Metal2 Via2 Metal3
  PASS: trf_part base layers unchanged, changed masks Metal1 Via1 Metal2 Via2 Metal3 within the allowed set
  PASS: trf_top base layers unchanged, changed masks Metal1 Via1 Metal2 Via2 Metal3 within the allowed set
  CHECK top_kept PASS DEF,netlist,database same_as_release_1.1
  CHECK eco_sram_pins PASS 0_changes_off_edge 0_changes_off_edge

Hand-off
--------

``make handoff`` collected 39 files; ``make handoff-readback`` read them back in 33 lines, none
failed; ``make handoff-checksums RELEASE=1.2`` wrote ``doc/handoff-1.2.sha256``. The collection of
the development build differed from it only in the SPEF files, which carry the date of their
writing.

Not run
-------

``make check-liberty`` (its rules read the release 1.1 build's folders), the kit's own deck outside
sign-off, and timing at a chip's pads.
