top-3: global routing on the narrow strips
==========================================

With the tables in the south strip, global routing still did not converge::

  [INFO GRT-9038] Overflow of the first routes: 118318 tracks on 26281 gcell edges, 20945 edges short of tracks.
  [INFO GRT-9038] Overflow: 32636 tracks on 11975 gcell edges, 545 edges short of tracks.

It was stopped after 25 rounds.

Diagnosis
---------

The congestion was now almost all vertical (25,459 of 29,438 units), along the east strip and its
channel (x = 1900 to 2066 um) from y = 500 to 2250 um. Over that region the median gcell edge
carried 1.32 times its capacity. The capacity was the one left after the 0.3 layer adjustment that
the partition uses on every layer, which holds back a third of each layer to speed detailed
routing. Without the tables the strip carries no bottleneck any more, so the demand is that of the
east logic itself: the capture registers beside each partition, the mask ring, the merge and the
configuration bus from the south strip up to each partition.

The adjustments were tried on the placed layout of this run, each with the same placement:

=====================================================  ===================  ==========
Adjustment (Metal1, Metal2, Metal3, Metal4, Metal5)    Rounds               Congestion
=====================================================  ===================  ==========
0.3, 0.3, 0.3, 0.3, 0.3                                3                    29,438
0.3, 0.1, 0.1, 0.0, 0.0                                30                   2,828
0.3, 0.0, 0.0, 0.0, 0.0                                100                  234
=====================================================  ===================  ==========

Congestion is the sum of the ``congestion:`` values of the report, which counts missing tracks at
each crowded gcell edge.

Fix
---

The top keeps back only Metal1 (0.3) and gives the router the full capacity of Metal2 to Metal5.
Its placement density came down from 0.62 to 0.55, so that the strips, which hold their logic at
52%, are filled evenly rather than packed towards the partitions' pins. The partition keeps 0.3 on
every layer, where routing closes with it.
