Fill off the SRAMs and room for the east strip's wires, runs top-26 to top-29 and part-14
=========================================================================================

``top-25`` left one data pin at 0.902 ns against its 0.9 ns limit once the fill was drawn again after
the repair on routes (``max_length9765/A``, 442 um of wire from ``u_mask_ring.word[52]``). ``top-26``
adds a check of slew and load on the filled extraction at the end of the top's ECO. Its routing showed
that the fill lay inside the SRAMs' outlines, which led to ``part-14`` and ``top-27``. The top did not
route clean on the new partition until its east strip was given more room (``top-28``).

Limits on the filled wires, top-26
----------------------------------

``top-26`` was built with ``make top THREADS=8`` (commit ``fa98342``) on the partition of ``part-13``,
in the build folder of ``top-25``, and stopped after its final stage; it had no sign-off run. The new
check found that one pin, and the repair, with the ECO's 30% slew margin, mended 36 nets (31 cells
resized, 32 buffers). The flow's own timing with fill then read setup +0.140 ns (against -0.018 ns
on ``top-25``) and hold +0.052 ns::

  eco: 1 pins over their slew or load limit on the filled wires, repairing
  [INFO RSZ-0034] Found 36 slew violations.
  eco: 1022 router markers

The detailed route of the repair ended its own rounds clean, but the antenna check after it added one
jumper and routed again, and that pass counted 1,022 shorts (562 on Metal2, 264 on Metal4, 187 on
Metal3, 9 on Metal1). Every marker lies inside the outline of one of the two SRAMs, between a fill
piece and the SRAM's obstructions; the SRAM's Metal3 obstruction covers its whole outline. The
incremental routes before had checked only round the changed nets, so ``top-25`` held the same fill
without a marker. The limit check now runs before the ECO's last hold check (commit ``92aa738``).

Fill over the SRAMs
-------------------

The fill script kept fill from the SRAMs' drawn shapes, read from their GDS, but not from their
outline, so its pieces stood between the array's own shapes on the layers that the SRAM draws on.
Sign-off takes the kit's SRAMs as black boxes and does not look inside them. Share of each level's
die covered by fill inside the SRAMs' outlines, counted from the final DEF files:

=========  =================  ==================  ==================
Layer      ``part-13``        ``top-26``          ``part-14``
=========  =================  ==================  ==================
Metal2     0.17%              0.02%               0
Metal3     0.39%              0.03%               0
Metal4     0.40%              0.04%               0
Metal5     3.04%              0.23%               3.04%
TopMetal1  3.67%              0.45%               3.67%
TopMetal2  2.65%              0.46%               2.65%
=========  =================  ==================  ==================

Fill now keeps off the SRAMs' outlines on the layers where the SRAM has pins or obstructions (Metal1
to Metal4); Metal5 and the top metals stay open over them (*Floorplan derivation*, Keep-outs).

``check-fill-overlap`` had passed both levels. Its reader left every cell and macro with a layout of
its own empty, so it compared the fill with the top-level wires, vias and pins only. It now reads the
LEF geometry of every cell and macro. On the final DEF files of ``part-13`` and ``top-26`` it fails:
1,835 and 963 fill shapes touch other metal, every one of them inside an SRAM's outline. On
``part-14`` it passes (180,840 fill shapes, none touching). A test sees it fail on Metal1 fill over a
standard cell.

Partition, part-14
------------------

``part-14`` was built from a clean checkout of ``92aa738`` with an empty build folder, by ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` started as the release run. The partition's flow ended at
setup +1.066 ns and hold +0.087 ns (the flow's own timing with fill), 0 router markers, cell area
555,183 um2 and a hold-cell share of 1.54%. The fill script's own count of drawn metal and fill over
the die: Metal2 38.0%, Metal3 36.3%, Metal4 44.4%.

Sign-off of ``part-14`` ran on that build after the release run was stopped, with ``signoff run
signoff/trf_part.toml -j 6`` (not recorded, since its figures equal the recorded ones of ``part-13``)::

  PASS  drc          3 of 3 items passed, 2332 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS trf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack +1.077 ns and hold +0.090 ns as on ``part-13``, power 5.604 mW. Densities as sign-off's
DRC reads them: Activ 36.55%, GatPoly 22.75%, Metal1 to Metal5 39.84%, 37.96%, 36.26%, 44.43% and
47.18%, TopMetal1 26.95%, TopMetal2 25.50%; keeping fill off the SRAMs took 0.19, 0.41 and 0.40
points from Metal2 to Metal4.

Top on the new partition, top-27
--------------------------------

The partition's timing views changed in the sixth digit only (for example a table index of 0.899477
against 0.899475), but the top's timing-driven placement read them, and from global placement on the
top's layout differs from ``top-25``. Repair on global routes then took a different way: 882 buffers
and 2,228 resized cells for setup, where ``top-25`` only resized 1,486 cells, and 3,426 hold buffers
against 2,113. Global routing read up to 149% of capacity near (1915, 778) um with 123 gcell edges
short of free tracks (``top-25``: 143%, none short). The route stage's detailed route stopped after 14
rounds with 2,786 markers and 180 antenna faults, where ``top-25`` had reached 0 after 24::

  top-25  39368 363482 43879 32098 14441 9878 7910 6173 2947 1318 982 20 53 0 ... 0
  top-27  57393 411719 61268 45705 30062 21078 16715 13933 10303 7950 5634 4916 4163 2786

Every marker lies in the east strip, between the partitions' east edge (x = 1941 um) and the die's
(2071 um), from y = 500 to 1300 um, most within 20 um of the partitions. The ECO's reroutes left 3,094,
2,231 and 2,403 markers, and the run was stopped in the ECO stage. The router's own pass over the
markers of the routed stage, run on its database alone, left 2,789.

The east strip is short of upright tracks in every run. Upright wires crossing a line across each
strip, from the routed stage of ``top-27``, against about 270 tracks a layer:

==========  =======================  =======================
y (um)      West strip, Metal2/4     East strip, Metal2/4
==========  =======================  =======================
700         106 / 118                206 / 208
1300        121 / 130                213 / 220
2000        130 / 141                204 / 243
2700        103 / 116                118 / 140
==========  =======================  =======================

``top-25`` carried the same load (212 and 204 at y = 800 um). Across y = 800 um, 421 of the nets were
the top's own signal nets, 49 clock nets and 43 nets to ``u_part0``. The outline derivation shares the
room beside the partitions between the strips by their cells' area (136,699 um2 west, 133,180 um2
east), not by their wires, so the east strip has twice the west's upright wires in the same width.

Trials
------

Each trial started from ``part-14`` and the top's inputs of ``top-27`` at ``THREADS=8``, with one change
to the flow that was not kept:

=============================================  =======================================================
Change                                         Result
=============================================  =======================================================
No hold repair on global routes                Global route 149%, 119 gcell edges short; stopped
No hold repair after the tree nor on global    Global route 144%, 5 edges short, setup +0.069 ns there;
routes                                         detailed route 57,311 markers
30% of Metal2 and Metal4 held back within      The global router stopped: congestion too high
20 um of the partitions' east and west edges   (GRT-0232), with and without the hold repair
No timing repair on global routes              24,430 cells at the route stage against 28,394; global
                                               route 141%, 9 edges short; detailed route 1,888 markers
West strip 20.16 um narrower, east strip       Global route 137%, 3,970 tracks over 115%, 1 edge
20.16 um wider (``top-28``)                    short; detailed route none in its 8th round; ECO with
                                               fill setup +0.106 ns, hold +0.053 ns, no marker
West strip 10.08 um narrower (``top-29``)      Global route 137%, 6,296 tracks over 115%; detailed
                                               route none in its 8th round; ECO with fill setup
                                               +0.081 ns after its repair on routes, hold +0.077 ns
=============================================  =======================================================

East strip
----------

The outline derivation now moves 42 sites (20.16 um) of the room beside the partitions from the west
strip to the east strip (*Floorplan derivation*, East strip). The west strip keeps 69.60 um, with its
cells at 67% of its area at the start, and the east strip gets 107.28 um. ``top-28`` and ``top-29``
were built from ``part-14`` in copies of the ``top-27`` build folder, with the shift made in the top's
floorplan script, at ``THREADS=8``; the derivation gives ``top-28``'s outline to the digit. Across the
same lines the routed stage of ``top-28`` carried:

==========  =======================  =======================
y (um)      West strip, Metal2/4     East strip, Metal2/4
==========  =======================  =======================
700         93 / 121                 210 / 237
1300        127 / 144                217 / 246
2000        131 / 146                202 / 257
2700        93 / 123                 87 / 119
==========  =======================  =======================

of about 233 tracks a layer in the west strip and 312 in the east. Wrong-way upright wires on Metal3
and Metal5 in the east strip fell from 101, 41 and 12 at y = 700, 1300 and 2000 um (``top-27``) to 8,
12 and 2.

The runs differ in their trees and repairs, so they are compared at the detailed router's rounds and
the ECO's end rather than path by path. ``top-28``'s ECO needed no repair on routes (setup +0.106 ns
with fill before it) and found no pin over its slew or load limit on the filled wires; its hold cells
take 6.22% of the cell area, and the ECO read the flat clock spread at 0.507 ns at slow and 0.403 ns at
fast.
