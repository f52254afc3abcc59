top-2: global route overflowed beside the calorimeter tables
=============================================================

With the reset trees in place, the top met its functional setup after the clock tree stage
(+0.323 ns at the slow corner), but global routing did not converge::

  [INFO GRT-9038] Overflow of the first routes: 95911 tracks on 17358 gcell edges, 13720 edges short of tracks.
  [INFO GRT-9038] Overflow: 38520 tracks on 22652 gcell edges, 19800 edges short of tracks.
  [INFO GRT-9011] Tightest area (1944.0, 1958.4) (1972.8, 1987.2) um: 547% of what detailed routing can fill; 6.5% of the die is above 100%.

It was stopped after the overflow stayed near 37,000 tracks for several rounds.

Diagnosis
---------

Summing the congestion report over 100 um columns and 200 um rows put almost all of it at
x = 1800 to 2000 um and y = 1000 to 2000 um. That is the east strip beside the middle partitions,
where the two calorimeter tables stood turned on their side. The first derivation made the east
strip 159.6 um wide. A table with its halo takes 128.8 um of that, which left about 31 um for the
logic and for every vertical wire along the strip, over the 853 um that the tables cover. The
partitions' abstracts block Metal1 to Metal5, so no wire can leave the strip sideways except through
the 37.8 um channels.

Fix
---

The tables and their logic (``u_calo*``) moved to the south strip, side by side at its east end and
mirrored so that their pins face north. The derivation now counts them in the south strip and makes
that strip at least one table and its halo tall. With the same rules (1.5, 52%, 50%) it gave a
partition of 1799.04 x 672.84 um, a south strip of 151.20 um and west and east strips of 89.76 and
87.60 um. The APB pins keep to the bottom edge west of the tables, and the east ports to the right
edge above the south strip. This is a departure from the specification's floorplan, which puts the
tables in the east strip. See ``top-3`` for the routing that followed.
