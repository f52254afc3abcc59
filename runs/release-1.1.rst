Release 1.1 run
===============

The release run of release 1.1, on a clean clone of ``main`` with an empty ``build/`` (linked to a
folder of its own under ``/var/cache``), on a new machine of the same kind, in this order:

1. At commit ``7942d7e``: ``make signoff THREADS=8 SIGNOFF_ARGS=--record``: synthesis and layout of
   both levels, the whole sign-off of the partition and then of the top, and ``make own-checks``
   (12:26 to 14:34 UTC, 128 minutes).
2. The checkout moved to the release commit, which adds to ``7942d7e`` the figures that step 1
   recorded in ``runs/signoff.csv``, the own-check list with the four flat checks with fill (the list
   had been set before them, so step 1 ran none of them), the top's abstract in ``make handoff`` (it
   stopped on the top, whose session reads no partition outline for the TopMetal2 lanes), and the
   open list without the flat checks with fill. No layout stage reads these files, and no stage ran
   again. On the same build: ``make own-checks``, ``make check-floorplan``, ``make handoff``, ``make
   handoff-readback``, ``make check-liberty``, ``make handoff-checksums`` and ``make pictures``
   (14:58 to 15:09).
3. ``signoff run signoff/trf_part.toml --release`` and then the same for the top, each into a folder
   of its own on the same build (15:12 to 16:15, 63 minutes).

The run built the partition ``part-14`` and the top ``top-28``: its sign-off figures are those of the
earlier sign-off runs of ``part-14`` and ``top-28`` to the digit (setup, hold, power and every layer's
density; ``fill-off-srams-top-26-top-29.rst``). The builds of those runs were on the machine that
this one replaced, so their DEF files were not compared with these.

Sign-off
--------

::

  PASS  drc          3 of 3 items passed, 2415 s      (trf_part: 862 KLayout rules, density)
  SIGNOFF PASS trf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 2898 s      (trf_top: 862 KLayout rules, density)
          note: black boxes, not checked inside: trf_part (passed in .../signoff/trf_part/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
  SIGNOFF PASS trf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every DRC table of the top, the kit's extra rules included, holds no marker (``extra5``: "Number of
DRC errors for maximum rule set: 0"). Sign-off's figures: partition setup slack +1.077 ns (functional,
slow), hold +0.090 ns (fast), power 5.604 mW, IR drop 0.035%; top setup +0.159 ns, hold +0.053 ns,
clock latency 2.584 ns and skew 0.462 ns at the top alone, power 35.70 mW with the partitions, IR
drop 0.134%. Densities as sign-off's DRC reads them:

=========  ==========  ==========
Layer      trf_part    trf_top
=========  ==========  ==========
Activ      36.55%      36.30%
GatPoly    22.75%      22.10%
Metal1     39.84%      40.15%
Metal2     37.96%      39.63%
Metal3     36.26%      37.58%
Metal4     44.43%      44.83%
Metal5     47.18%      47.81%
TopMetal1  26.95%      26.43%
TopMetal2  25.50%      40.25%
=========  ==========  ==========

The recording run changed the top's rows of ``runs/signoff.csv`` (setup, hold, power, cell area and
wire length, from ``top-25``'s) and left the partition's as they were.

Own checks
----------

Step 2, on the release commit (step 1 gave the same lines but for the four flat checks with fill)::

  CHECK flat_timing_func_slow PASS setup=0.156/0.000,hold=0.168/0.000,transition_slack=0.063,insertion=3.139,skew=0.492,unannotated=0
  CHECK flat_timing_func_fast PASS setup=1.439/0.000,hold=0.029/0.000,transition_slack=0.211,insertion=1.420,skew=0.395,unannotated=0
  CHECK flat_timing_shift_slow PASS setup=1.738/0.000,hold=0.168/0.000,transition_slack=0.063,insertion=3.139,skew=0.492,unannotated=0
  CHECK flat_timing_shift_fast PASS setup=5.188/0.000,hold=0.029/0.000,transition_slack=0.211,insertion=1.420,skew=0.395,unannotated=0
  CHECK hold_share_part PASS 1.60% <10%
  CHECK hold_share_top PASS 7.61% <10%
  CHECK ir_drop_shared PASS VSS_0.160% <=1%_each_<=2%_sum
  CHECK clock_trunk_part PASS 99.6%_of_123691um >=95%
  CHECK clock_trunk_top PASS 99.1%_of_159934um >=95%
  CHECK scan_shift_final_part PASS 16/16_chains_intact_longest_333 all_intact_longest<=450
  CHECK scan_shift_final_top PASS 80/80_chains_intact_longest_333 all_intact_longest<=450
  CHECK xprop_rtl_part, xprop_rtl_top, xprop_synth_part, xprop_synth_top PASS no_X_in_200_cycles
  CHECK scan_chains_part PASS clk:16, scan_chains_top PASS clk:15,pclk:1
  CHECK sram_pins PASS 0_changes_off_edge
  CHECK clock_transition_trf_part PASS worst=0.288,over=0 clock_pin_transition<=0.45ns
  CHECK clock_transition_trf_top PASS worst=0.327,over=0 clock_pin_transition<=0.45ns
  CHECK fill_overlap_part PASS fill=180840,touching=0 no_fill_touches_other_metal
  CHECK fill_overlap_top PASS fill=198689,touching=0 no_fill_touches_other_metal
  CHECK fill_capacitance_part PASS total=+10.42%,gained=18448,lost=0 no_net_loses_over_0.1fF
  CHECK fill_capacitance_top PASS total=+4.37%,gained=14092,lost=0 no_net_loses_over_0.1fF
  CHECK clock_transition_fill_trf_part PASS with_fill:worst=0.295,over=0;without_fill:worst=0.288,over=0
  CHECK clock_transition_fill_trf_top PASS with_fill:worst=0.332,over=0;without_fill:worst=0.327,over=0

The flat checks on the project's own extraction, with and without fill side by side:

==========  ============================================  ============================================
Check       With fill                                     Without fill
==========  ============================================  ============================================
func slow   setup 0.164, hold 0.139, transition 0.050,    setup 0.156, hold 0.168, transition 0.063,
            insertion 3.205, skew 0.490                   insertion 3.139, skew 0.492
func fast   setup 1.439, hold 0.032, transition 0.209,    setup 1.439, hold 0.029, transition 0.211,
            insertion 1.446, skew 0.403                   insertion 1.420, skew 0.395
shift slow  setup 1.452, hold 0.139                       setup 1.738, hold 0.168
shift fast  setup 5.090, hold 0.032                       setup 5.188, hold 0.029
==========  ============================================  ============================================

All four pass (figures in ns; transition is the slack to the limits). The data pin that ``top-25``
left 0.002 ns over its limit with fill is gone: the ECO's check of slew and load on the filled wires
found no pin over its limit on this layout, and the worst transition slack with fill is 0.050 ns.

``make check-floorplan``: partition utilization 0.499 at the start; top utilization 0.525, outline
2071.20 x 3107.16 um (1.5002), channels 37.80 um; chains as planned; both PASS with 0 faults.

Hand-off views
--------------

``make handoff`` wrote 38 files and their ``SHA256SUMS`` into ``build/handoff/``, copied into
``doc/handoff-1.1.sha256`` by ``make handoff-checksums``. The top's abstract obstructs Metal1 to
TopMetal2 over its whole outline. The view step wrote every clock-to-output table of the derated views
from the layout's own timing, and raised the setup tables behind long inputs. The largest changes,
without derates:

=========  ==========================  ==========================  ==========================
Level      slow                        typical                     fast
=========  ==========================  ==========================  ==========================
trf_part   clock-to-output 5.3 ps,     2.9 ps, ``scan_out[12]``;   2.0 ps, ``scan_out[12]``;
           ``scan_out[9]``; setup 2    setup 1.1 ps                setup 1.0 ps
           tables, 1.3 ps
           (``scan_in[3]``)
trf_top    clock-to-output 11.1 ps,    4.1 ps, ``scan_out[79]``;   2.9 ps, ``scan_out[5]``;
           ``scan_out[79]``; setup     setup 102 tables, 34.0 ps   setup 100 tables, 30.2 ps
           104 tables, 37.7 ps
           (``mask_data[45]``)
=========  ==========================  ==========================  ==========================

``make handoff-readback`` checked the collection against ``SHA256SUMS`` and read every view back in
fresh sessions: 33 lines, none failed. At slow it read, on the hand-off parasitics with fill, top setup
+0.167 ns and hold +0.139 ns with the partition views in the top's netlist, and partition setup
+1.067 ns. It did not read the clock-trunk report or the project's own constraints, which source the
sign-off installation.

``make check-liberty``, tolerance 10 ps, on the same extraction as the views::

  CHECK liberty_trf_part_slow PASS 0.0000 0
  CHECK liberty_trf_part_fast PASS 0.0000 0
  CHECK liberty_trf_top_slow PASS 0.0000 0
  CHECK liberty_trf_top_fast PASS 0.0000 0

Setup and hold agree within 4.6 ps at both levels and corners. The top's latest clock-to-output at
slow lies up to 41.8 ps (mean 15.2 ps) above the layout's between table points, and its earliest at
fast up to 22.3 ps below it, inside the band that the cell derate on the wires opens, which the check
allows.

Release bars
------------

::

  PASS  drc          3 of 3 items passed, 875 s       (trf_part)
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS trf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 2910 s      (trf_top)
          note: black boxes, not checked inside: trf_part (passed in .../release/trf_part/report.json)
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS trf_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` compares the run's figures with ``runs/signoff.csv`` of the release commit, which holds the
figures that step 1 recorded. The release bars leave the extra DRC rules out at both levels, as
sign-off does for a release of over 10,000 cells; step 1 ran them, and both ran the density rules.

What was not run
----------------

- Timing at the pads of a chip.
- The kit's own deck outside sign-off on the release GDS.
