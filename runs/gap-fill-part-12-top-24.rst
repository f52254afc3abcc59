Gap fill and the reset trees kept as built, runs part-12 to part-13 and top-21 to top-22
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
