Release 1.0 run
===============

The release run of commit ``b228d88`` (release 1.0), on a clean clone with an empty ``build/``
(linked to a folder of its own under ``/var/cache``), in this order:

1. ``make signoff THREADS=8 SIGNOFF_ARGS=--record``: synthesis and layout of both levels, the
   whole sign-off of the partition and then of the top, and ``make own-checks`` (94 minutes).
2. ``make handoff``, ``make handoff-readback`` and ``make check-liberty`` (8 minutes).
3. ``signoff run signoff/trf_part.toml --release`` and then the same for the top, each into a folder
   of its own on the same build (41 minutes).

The layouts came out the same as those of the closure run (``closure-part-8-top-16.rst``), DEF for
DEF: ``part-8`` and ``top-16``. The merged GDS files differ from the closure run's only in the time
stamps, which the release commit no longer writes. ``runs/signoff.csv`` came out unchanged, and
``doc/images/trf_top.png``, drawn again from the release build, came out byte for byte the same.

Sign-off
--------

Since the closure run the top's configuration runs the kit's extra DRC rules too. Sign-off's DRC alone
with the extra rules had passed on the GDS of the closure run first (3 of 3 items, 1,874 s on six
cores, the partitions taken from their own run), which is why the release commit turned them on.

::

  PASS  drc          3 of 3 items passed, 2198 s      (trf_part, 862 KLayout rules, extra rules included)
  SIGNOFF PASS trf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 2186 s      (trf_top, 862 KLayout rules, extra rules included)
          note: black boxes, not checked inside: trf_part (passed in .../signoff/trf_part/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
          note: density was not checked
  SIGNOFF PASS trf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

  CHECK longlife_sdc PASS 0_lines_differ same_as_generated
  CHECK flat_timing_func_slow PASS setup=0.085/0.000,hold=0.235/0.000,insertion=3.475,skew=0.543,unannotated=0
  CHECK flat_timing_func_fast PASS setup=1.437/0.000,hold=0.023/0.000,insertion=1.614,skew=0.431,unannotated=0
  CHECK flat_timing_shift_slow PASS setup=1.003/0.000,hold=0.235/0.000,insertion=3.475,skew=0.543,unannotated=0
  CHECK flat_timing_shift_fast PASS setup=4.838/0.000,hold=0.023/0.000,insertion=1.614,skew=0.431,unannotated=0
  CHECK hold_share_part PASS 1.83% <10%
  CHECK hold_share_top PASS 6.68% <10%
  CHECK ir_drop_shared PASS VDD_0.117% <=1%_each_<=2%_sum
  CHECK clock_trunk_part PASS 99.6%_of_123761um >=95%
  CHECK clock_trunk_top PASS 99.5%_of_157485um >=95%
  CHECK scan_shift_final_part PASS 16/16_chains_intact_longest_333 all_intact_longest<=450
  CHECK scan_shift_final_top PASS 80/80_chains_intact_longest_333 all_intact_longest<=450
  CHECK xprop_rtl_part, xprop_rtl_top, xprop_synth_part, xprop_synth_top PASS no_X_in_200_cycles
  CHECK scan_chains_part PASS clk:16, scan_chains_top PASS clk:15,pclk:1
  CHECK sram_pins PASS 0_changes_off_edge
  CHECK clock_transition_trf_part PASS worst=0.277,over=0 clock_pin_transition<=0.45ns
  CHECK clock_transition_trf_top PASS worst=0.336,over=0 clock_pin_transition<=0.45ns

Sign-off's figures, the same as in the closure run: top setup slack +0.092 ns (functional, slow) and
hold slack +0.060 ns (fast), clock latency 2.860 ns and skew 0.515 ns at the top alone, power 34.1 mW
on the workload with the partitions; partition setup +1.036 ns, hold +0.090 ns.

Hand-off views
--------------

``make handoff`` wrote 38 files and their ``SHA256SUMS`` into ``build/handoff/``, copied into
``doc/handoff-1.0.sha256`` by ``make handoff-checksums``. The view step wrote every clock-to-output
table of the derated views from the layout's own timing. The largest change against the model
writer's tables, without derates:

=========  =========================  =========================  =========================
Level      slow                       typical                    fast
=========  =========================  =========================  =========================
trf_part   4.6 ps, ``scan_out[9]``    3.0 ps, ``scan_out[9]``    2.0 ps, ``scan_out[10]``
trf_top    11.3 ps, ``scan_out[25]``  4.5 ps, ``scan_out[0]``    3.0 ps, ``scan_out[25]``
=========  =========================  =========================  =========================

``make handoff-readback`` checked the collection against ``SHA256SUMS`` and read every view back in
fresh sessions: 33 lines, none failed. It read the partition's Liberty and abstract inside the top's
netlist with the top's hand-off constraints and parasitics, each level's netlist with its own, each
level's derated Liberty and abstract, and both GDS files. At slow it found the same worst slacks as
sign-off (top +0.092 ns setup; partition +1.036 ns setup, +0.296 ns hold). It did not read the
clock-trunk report or the project's own constraints, which source the sign-off installation.

``make check-liberty``, tolerance 10 ps:

::

  CHECK liberty_trf_part_slow PASS 0.0000 0
  CHECK liberty_trf_part_fast PASS 0.0000 0
  CHECK liberty_trf_top_slow PASS 0.0000 0
  CHECK liberty_trf_top_fast PASS 0.0000 0

At the top the view's latest clock-to-output lies 13 to 15 ps (mean) above the layout's at slow, inside
the band that the cell derate on the wires opens, and the setup and hold figures agree within 4.6 ps.
Before the clock-to-output tables were written from the layout, the top's slow view stood up to
1.5 ps past the tolerance on 20 scan outputs (``top-16``).

Release bars
------------

::

  PASS  drc          3 of 3 items passed, 811 s       (trf_part)
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS trf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS trf_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` compares the run's figures with ``runs/signoff.csv`` of the release commit, which the first
step had written again unchanged. The release bars leave the extra DRC rules out at both levels, as
sign-off does for a release of over 10,000 cells; the first step ran them.

What was not run
----------------

- The kit's density rules, at either level; no fill is drawn.
- Timing at the pads of a chip.
