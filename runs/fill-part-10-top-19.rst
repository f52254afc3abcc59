Fill at both levels (part-10, top-19)
=====================================

Release 1.0 carried no fill, and the kit's density rules failed at both levels (``rebuild-1.0.rst``,
Density). The new ``fill`` stage (*Floorplan derivation*, Fill) was added after detailed routing,
and both levels were built again from the rebuild's build folder with ``make part THREADS=4`` and
``make top THREADS=4``. The partition's stages reran up to routing because the flow's library
changed, and came out the same up to ``5_2_route`` (same densities and timing before fill). The
partition's views then moved by 0.1 ps, so the top was built again from its floorplan.

Runtimes
--------

======================================  ============  ============
Step                                    ``trf_part``  ``trf_top``
======================================  ============  ============
Fill stage, ``scripts/fill.py``         158 to 211 s  182 s
Fill shapes drawn                       157,235       214,222
ECO, fill taken out near changed nets   71,671        12,558, 151,148 and 15,954 in three rounds
ECO, redraw in the windows              160 s         326 s
Activ fill at the GDS merge             13 s          within the merge
Kit's density rules, 4 threads          5.3 minutes   21 minutes
Whole level with ``make``               14 minutes    35 minutes
======================================  ============  ============

The partition's ECO found 1,213 nets with changed or moved pins, and their boxes grown by 10 um
covered nearly half of the fill. The top's hold round touched 6,227 nets and took out 151,148 of
its 214,222 shapes, so the redraw there is close to a full draw.

Density
-------

The kit's density rules (``run_drc.py --density_only``) on each level's final GDS, before
(``rebuild-1.0.rst``) and after:

======================  =====  =======  =====  =====  =====  =====  =====  =========  =========  =======
Level                   Activ  GatPoly  M1     M2     M3     M4     M5     TopMetal1  TopMetal2  Windows
======================  =====  =======  =====  =====  =====  =====  =====  =========  =========  =======
Minimum                 35%    15%      35%    35%    35%    35%    35%    25%        25%        25%
trf_part, no fill       34.5%  22.6%    28.4%  10.6%  15.5%  10.7%  13.9%  8.5%       0.0%       0
trf_part, fill          35.9%  22.6%    36.6%  24.4%  26.1%  30.5%  31.5%  26.5%      0.0%       0
trf_top, no fill        33.1%  22.0%    27.2%  11.6%  15.0%  12.2%  13.1%  8.2%       16.0%      148
trf_top, fill           35.7%  21.9%    36.9%  27.0%  27.2%  32.1%  32.4%  25.9%      20.1%      33
======================  =====  =======  =====  =====  =====  =====  =====  =========  =========  =======

The partition's five markers are the global minimums of Metal2 to Metal5 (M2.j to M5.j) and
TopMetal2 (TM2.c). The top's are the same five and 33 windows (M2Fil.h 16, M3Fil.h 12, M4Fil.h 3,
M5Fil.h 2), against 8 global rules and 148 windows before. Activ, Metal1 and TopMetal1 pass at
both levels, TopMetal1 with 26.5% and 25.9%.

In the partition the free room after the 1.0 um keep-out is 34% of the outline on Metal2 and
fill takes 13.8 points of it. At the kit's 0.42 um the same tiles would give Metal2 34.8% and
Metal3 34.1% (a trial of ``scripts/fill.py``'s tiles on ``5_2_route``, not kept).

Timing and routing
------------------

The partition's extraction counts the fill, and its routed slack moved by 1 ps at the slow corner
and 29 ps at the fast (setup +1.045 ns and +2.931 ns after the ECO, hold +0.079 ns, against
+1.046 ns, +2.960 ns and +0.076 ns in ``part-8``). The router's markers stayed at 0.

The top did not come out as ``top-16``. Its routing stage, before any fill, ended with 529 router
markers and 200 antenna faults where ``top-16`` had none, and the ECO's rounds left 3 (two Via3
cut spacings to ``VDD`` and a Metal5 short at x 2007 to 2043 um in the east strip). The flow's
setup slack after the ECO is -0.013 ns at the slow corner (``top-16`` +0.255 ns), with hold
+0.057 ns and a hold-cell share of 5.37%. These misses come with the new placement, not with the
fill, but the top needs another closure run before it can be signed off.

Sign-off's routing trace
------------------------

``signoff run signoff/trf_part.toml --only routing --out /var/cache/so-fill-part -j 4`` on the
filled partition::

  PASS  routing      6 of 6 items passed, 210 s

The same on the top (``--out /var/cache/so-fill-top``) fails on the Metal5 short that the ECO's
last route left, between two signal nets::

  FAIL  routing      4 of 6 items passed, 302 s
        fail shorts: 1 shorts: net28116 to u_cfg.trigger[181] on Metal5 at 2042.695 848.400 um

No fill shape is named in either trace.

A look at the partition's final GDS with KLayout, outside the project's checks, found no two fill
shapes closer than 0.42 um (0.5 um is drawn), no fill within 1.0 um of a drawn shape of its layer
(4.9 um on TopMetal1), no fill wider than the kit's maximum, and Activ fill at least 0.42 um from
Activ, after the ECO's redraw. The top's GDS was not looked at in that way.

Not run
-------

- Sign-off's DRC on the filled GDS of either level, for lack of time after the top's rebuild. The
  kit's fill rules that the main deck checks (MFil.c, MFil.a2, TMxFil.c, TMxFil.a1, AFil.c to
  AFil.j, the 5 nm grid) are met by construction and by ``tests/test_fill.py`` on synthetic cases,
  not by a run on these layouts.
- The whole sign-off, the own checks and the hand-off views of these builds.
