Gap fill and the reset trees kept as built, runs part-12 to part-13 and top-21 to top-25
========================================================================================

``part-11`` and ``top-20`` left Metal2 and Metal3 under the kit's 35% at both levels, and the top
missed recovery on its core reset tree and setup on the merge paths of the east strip. These runs
change how fill is drawn between the wires and how the reset trees are routed, and end the top's
ECO with a repair on routes for the case where repair on global routes gains nothing. Both levels
were built with ``make part views`` and ``make top`` at ``THREADS=8`` in one build folder.

Fill between the wires
----------------------

The bars of the first fill stood on fixed grids, so a gap between two wires took a 1 um bar only if
the grid happened to fall into it, which needed a gap of about 2.65 um. Drawn on the routing of
``part-11`` with the same keep-outs, the new gap fill (*Floorplan derivation*, Fill) fills the room
between the wires to its edges with rectangles:

======  ====================  ====================
Layer   Bars (``part-11``)    Gap fill
======  ====================  ====================
Metal2  29.7%                 38.0%
Metal3  29.7%                 37.1%
Metal4  35.0%                 45.1%
======  ====================  ====================

The figures are the script's own count of drawn metal and fill over the die. A trial of the bars
without any keep-out from the clock wires had reached only 33.9% and 32.2% on Metal2 and Metal3, so
the clock keep-outs stay as they were.

The first gap fill left long bars whole, which the kit's maximum fill width (MFil.a2, 5.0 um)
forbids along a bar as well as across it. Sign-off's DRC of ``part-12`` found::

  FAIL  drc          3 of 10 items passed, 2425 s
        fail rule/M1Fil.a2: 2817 of '5.18. M1Fil.a2 : Max. Metal1:filler width is 5.0 um'
        fail rule/M2Fil.a2: 5006 of '5.18. M2Fil.a2 : Max. Metal2:filler width is 5.0 um'
        fail rule/M3Fil.a2: 4159, M4Fil.a2: 5020, M5Fil.a2: 5117
        fail rule/metal1_filler_Offgrid: 14 of '3.1 metal1_filler_Offgrid: ...'
        fail pending/rule/M*.j: nothing fails under the pending row trf_part:drc:rule/M*.j

and its density table read Activ 36.55%, Metal1 39.51%, Metal2 38.54%, Metal3 37.07%, Metal4
45.31%, Metal5 48.13%, TopMetal1 26.95% and TopMetal2 25.50%. Every piece is now moved inside onto
the 5 nm grid and cut into equal pieces of at most 5 um a side, 0.5 um apart, which costs about 0.3
points on Metal2 and Metal3 (38.2% and 36.7% on the routing of ``part-12``, before the ECO).

Reset trees
-----------

The reset trees are built by the tree builder at detailed placement and kept as built through
placement repair. The route stage used to release them, and repair then put a buffer every 100 to
250 um on their long branches. On ``top-20`` the core reset reached ``u_slice3.beat_valid`` through
45 cells, 6.64 ns after the clock edge at ``u_core_reset.stage3``, for a recovery slack of
-0.182 ns. A trial from ``top-20``'s placement, on placement estimates, read the worst reset arrival
at 3.51 ns with the trees as built and 5.26 ns after repair, and a tree with buffers at most 250 to
1,000 um apart, or regional buffers ahead of the tree, stayed between 4.5 and 5.8 ns after repair.
The trees now stay as built. On ``top-21`` the routed core reset had 2.05 ns of recovery slack at
the start of the ECO.

Kept as built, the trees also passed over antenna repair, and sign-off of ``top-21`` found three of
their nets over the antenna rule::

  FAIL  antenna      0 of 1 items passed, 96 s
        fail nets: 3 nets break an antenna rule: presetn on Metal5 at clkbuf_0_presetn/A (ratio
        284.30, at most 200.00), clknet_4_3_0__02362_ on Metal4 at clkbuf_5_6_0__02362_/A (ratio
        680.08, ...), clknet_6_10_0__02362_ on Metal4 at clkbuf_7_20__f__02362_/A (ratio 245.91, ...)

Antenna repair now releases the kept nets for its run alone.

Repair on routes
----------------

On ``top-20``'s ECO result, repair on global routes took back every move it tried (``-0.317 ns``
before and after). A repair in rounds on routes, on the router's extraction and without fill, took
the same layout from -0.256 ns to -0.054 ns on the project's extraction without fill, while its own
extraction read +0.128 ns, about 0.18 ns better. The top's ECO now ends with that repair whenever
setup with fill is under 0.05 ns after hold repair, with the fill taken out for it and drawn again
in full after it, and with margins of 0.3 ns for setup and 0.08 ns for hold.
On ``top-22`` the ECO ended at -0.035 ns with fill, because the fill round the last hold repairs
was drawn after the decision to repair. ``top-23`` draws it before the decision, and the repair on
routes then ran, but undid its first round: left to its own filler cells it could not fill a
one-site gap (``DPL-0002``). ``top-24`` fills the rows before the repair and takes the plain
fillers out after it. Its first round was kept, and the next two were undone for too little gain:

::

  [INFO RCX-0910] Routed: setup slack 0.208, total 0.000, hold slack 0.067, pins at or over limits 4.
  [INFO RCX-0911] Round 1 kept: setup slack 0.210, total 0.000, hold slack 0.081, pins at or over limits 4.
  [INFO RCX-0912] Round 2 undone: too little gain.
  [INFO RCX-0912] Round 3 undone: too little gain.
  eco: setup -0.005 ns after the repair on routes

The worst path runs from ``u_part3/cfg_ack`` to ``u_cfg.state[1]`` in the south strip, 3 mm away,
through weak buffers on long wires (slews up to 0.61 ns), where the router's extraction reads
+0.21 ns and the project's extraction with fill reads -0.005 ns.

Flow
----

=======  ==========  ========  =========  =======  ========  =========  ========
Run      Setup (ns)  TNS (ns)  Hold (ns)  Markers  Overflow  Cell area  Fill
=======  ==========  ========  =========  =======  ========  =========  ========
part-12  +1.068      0         +0.084     0        5         555,176    gap
part-13  +1.066      0         +0.087     0        5         555,183    gap, cut
top-21   +0.090      0         +0.063     580      not kept  537,411    gap
top-22   -0.035      -0.035    +0.065     0        11        517,318    gap, cut
top-24   -0.005      -0.005    +0.079     0        11        517,578    gap, cut
=======  ==========  ========  =========  =======  ========  =========  ========

Setup and TNS are at the slow corner and hold at the fast one, on the extraction with fill at the
end of the ECO. Markers are the router's after the route stage, and overflow the global router's
at the end of the route stage. ``top-23`` ended with the timing of ``top-22``, since its repair on
routes undid its round. The route stage of ``top-22`` and
``top-24`` left no router marker, where ``top-20`` had left 1,016 in the east strip.

Sign-off
--------

Each level had a whole recording sign-off run on ``part-13`` and ``top-24`` (``signoff run --record``,
partition first), which wrote ``runs/signoff.csv`` anew. The run of ``top-25`` below wrote the top's
rows again::

  PASS  drc          3 of 3 items passed, 2731 s      (trf_part, density rules judged)
  SIGNOFF PASS trf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  antenna      1 of 1 items passed, 132 s       (trf_top)
  PASS  slack        45 of 45 items passed, 177 s
  PASS  lvs          11 of 11 items passed, 1155 s
  PASS  drc          3 of 3 items passed, 2559 s
  SIGNOFF PASS trf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

===============  ==========  ==========  ==========  ==========
Figure           part-11     part-13     top-20      top-24
===============  ==========  ==========  ==========  ==========
Setup (ns)       +1.064      +1.077      -0.255      +0.108
Hold (ns)        +0.090      +0.090      not kept    +0.076
Recovery         met         met         -0.182      met
Metal2, Metal3   29.6, 29.7  38.2, 36.7  31.8, 30.8  39.9, 37.9
Power (mW)       5.605       5.604       not kept    35.95
===============  ==========  ==========  ==========  ==========

The densities are sign-off's global figures in percent; the top's include the partitions' fill.

Own checks
----------

``make own-checks`` on the same layouts, with the flat checks with fill run by their targets::

  CHECK flat_fill_func_slow FAIL with_fill:setup=0.038/0.000,hold=0.165/0.000,transition_slack=-0.236,
        insertion=3.083,skew=0.521;without_fill:setup=0.174/0.000,hold=0.172/0.000,transition_slack=-0.231
  CHECK flat_fill_func_fast FAIL with_fill:setup=1.452/0.000,hold=0.037/0.000,transition_slack=-0.028
  CHECK clock_transition_trf_top FAIL worst=0.681,over=4 clock_pin_transition<=0.45ns
  CHECK ir_drop_shared PASS VDD_0.171% <=1%_each_<=2%_sum
  CHECK fill_capacitance_part PASS total=+10.42%,gained=18448,lost=0 no_net_loses_over_0.1fF
  CHECK fill_capacitance_top PASS total=+4.33%,gained=14123,lost=0 no_net_loses_over_0.1fF

The misses are four clock input pins of gated branches in the east strip, ``clkbuf_leaf_5__01258_/A``,
``clkbuf_leaf_6__01258__delay24810/A``, ``clkbuf_leaf_4__01261_/A`` and ``clkbuf_leaf_5__01261_/A``, at
0.60 to 0.68 ns. The ECO gives a slow clock pin a repeater only at its start, and these four were under
the aim then and slowed later in the ECO. The partition's clock pins reach 0.288 ns. Every other own
check passes. A first run of the own checks while the top's sign-off was still writing its parasitics
found 136,931 nets unannotated and the IR figure missing, and failed, as it should; it was run again
once sign-off had finished. ``make check-liberty`` and the hand-off were not run on these layouts.

Clock repeaters on the routed tree, top-25
------------------------------------------

``top-25`` runs the ECO's repeater pass once more on the routed tree, before the last setup decision.
It gave the four pins repeaters and ended at -0.018 ns setup with fill and +0.079 ns hold in the
flow's own timing. Its whole recording sign-off run, on ``part-13``'s sign-off, passed::

  PASS  slack        45 of 45 items passed, 166 s
  PASS  lvs          11 of 11 items passed, 939 s
  PASS  drc          3 of 3 items passed, 2336 s
  SIGNOFF PASS trf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.098 ns, hold +0.076 ns, 35.95 mW, and the densities of ``top-24`` to the tenth of a
point. The own checks, with the flat checks with fill and the IR check run after sign-off::

  CHECK clock_transition_fill_trf_top PASS with_fill:worst=0.423,over=0;without_fill:worst=0.420,over=0
  CHECK flat_timing_func_slow PASS setup=0.142/0.000,hold=0.116/0.000,transition_slack=0.004,
        insertion=3.059,skew=0.540
  CHECK flat_fill_func_slow FAIL with_fill:setup=0.025/0.000,hold=0.109/0.000,transition_slack=-0.002,
        insertion=3.094,skew=0.532;without_fill:setup=0.142/0.000,...,transition_slack=0.004
  CHECK flat_fill_func_fast PASS with_fill:setup=1.452/0.000,hold=0.037/0.000,transition_slack=0.144
  CHECK ir_drop_shared PASS VDD_0.171% <=1%_each_<=2%_sum

The one miss is a data pin, ``max_length9765/A``, at the end of 442 um of wire from
``u_mask_ring.word[52]`` (``sg13g2_sdfrbpq_1``), which reads 0.902 ns with fill and 0.896 ns without
against 0.9 ns. The ECO's slew repair runs before the last fill redraw and the repair on routes, and
the router's extraction reads the pin under the limit. Hold share, clock trunks, scan chains and
shift, X propagation, SRAM pins, fill overlaps and fill capacitance pass.
