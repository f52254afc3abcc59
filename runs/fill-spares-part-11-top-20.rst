Fill, spare cells and the extraction with fill together, runs part-11 and top-20
================================================================================

``part-11`` and ``top-20`` are the first runs with every change of release 1.1 in one flow: spare
cells after global placement, decap cells ahead of detailed routing, the ``fill`` stage after it,
the ECO on the extraction with fill, the partition's views on that extraction, the top's
TopMetal2 straps at 51.84 um, and a last setup repair at the end of the top's ECO. Both levels
were built from the floorplan with ``make all THREADS=8`` in one build folder, then each level had a
whole ``signoff run`` of its own (not recorded), and the own checks with fill ran on the result.

Changes on the way
------------------

- The open extractor stops on a layout whose changed nets have lost their wires (``ODB-0391``), so
  the top's ECO routes its setup repairs before the shift scenes are extracted.
- The partition's abstract was written with its fill in the session, which counted as occupied
  TopMetal2 and obstructed it in full. The top's grid then stopped on ``PDN-0006``. The abstract
  is now written with the fill taken out of its session, and the lanes are obstructed instead.
- At the end of the top's ECO, hold repair and the reroutes had taken the functional setup back
  to -0.940 ns. A last setup repair with the test controls held at 0 in the shift scenes brought
  it to -0.317 ns, and on the same ECO without fill (a trial on the route of the first run of this
  flow) to +0.104 ns.
- The fill script draws its layers in processes side by side, which took the partition's fill
  stage from 277 s to 102 s with the same 200,922 tiles.

Flow
----

======  =========  =========  ==========  ===========  ==========  =========  =========
Level   Decaps     Spares     Fill tiles  Setup (ns)   TNS (ns)    Hold (ns)  Markers
======  =========  =========  ==========  ===========  ==========  =========  =========
part    5,817      264        199,970     +1.065       0           +0.090     0
top     5,083      176        235,392     -0.317       -6.563      +0.062     0
======  =========  =========  ==========  ===========  ==========  =========  =========

Setup and TNS are at the slow corner and hold at the fast one, on the extraction with fill. The
top's route stage ended with 1,016 router markers and 205 antenna faults in the east strip
(x 1,900 to 2,070 um, y 800 to 1,300 um), where global routing reported more nets than tracks, and
the ECO's rounds cleared them. ``top-16`` of release 1.0 had none there.

Sign-off
--------

::

  SIGNOFF FAIL trf_part (not signed off): 28 passed; failed: drc, record
  FAIL  drc          3 of 8 items passed, 2556 s
        fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
        fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.'
        fail rule/M4.j: 1 of '5.17. M4.j: Min. global Metal4 density [%]: 35.00.'
  FAIL  record       20 of 21 items passed, 0 s
        fail power_mw: 5.605, recorded as 5.3551 (within 0.107)

The DRC's main and extra rules find nothing on the filled partition. The rows of the pending list
for Activ and the top metals of the partition were left over and are removed.

The top's run, with its DRC main and extra rules still running when this record was written::

  FAIL  slack        43 of 45 items passed, 245 s
        fail recovery/func/slow_1p08V_125C: -0.18228 ns (at least 0), u_core_reset.stage3$_DFF_P_/Q to
        u_slice3.beat_valid$_DFF_PP0_/RESET_B; 8 of 811 endpoints miss, by 1.031 ns in all
        fail setup/func/slow_1p08V_125C: -0.25536 ns (at least 0), u_merge.head[3][2]$_DFFE_PP0P_/Q to
        u_merge.pick_region[6]$_DFF_P_/D; 26 of 10698 endpoints miss, by 3.258 ns in all
  PASS  routing      6 of 6 items passed, 705 s
  PASS  clocks       16 of 16 items passed, 746 s
  PASS  ir           2 of 2 items passed, 870 s
  ERROR lvs          11 of 12 items passed, 1070 s
        error inside/trf_part: nothing shows that this macro is clean: give its SPICE as netlist, or
        give its gds and sign that off first

Lock, size, design, structure, bench, crossings, equiv, placement, parasitics, electrical, grid,
corners, coverage, rtl, antenna, power, macros, constrained, exceptions, sdc and gatesim pass too.
The routing trace finds no short between the top's fill, wires and straps and the partitions'
obstructions. LVS takes a partition as clean only after its own sign-off passed DRC, which the
partition's density misses. The density rules of the top's DRC give the figures below; the rest of
its DRC is not in this record.

Density
-------

The kit's density rules as sign-off ran them, global densities:

=================  =====  =======  =====  =====  =====  ======  =====  =========  =========
Level              Activ  GatPoly  M1     M2     M3     M4      M5     TopMetal1  TopMetal2
=================  =====  =======  =====  =====  =====  ======  =====  =========  =========
Minimum            35%    15%      35%    35%    35%    35%     35%    25%        25%
trf_part, part-11  36.6%  22.7%    37.7%  29.6%  29.7%  35.00%  36.2%  27.0%      25.5%
trf_top, top-20    36.4%  22.1%    37.9%  31.8%  30.8%  36.1%   37.0%  26.3%      40.3%
=================  =====  =======  =====  =====  =====  ======  =====  =========  =========

Metal4 shows 35.00% in the partition and misses the rule by less than the figure's last digit.
Metal2 and Metal3 stay near 30% at both levels, and the top also has two 800 um windows under 25% of
Metal2 (rule M2Fil.h). Every other density rule passes, TopMetal2 in the partition's lanes too. A trial on the partition's routed layout with other keep-outs, Metal2 to Metal5
only::

  keep-out from clock wires   Metal2   Metal3   Metal4   Metal5
  2.0 um, 1.0 um over/under   29.7%    29.7%    35.0%    36.2%    (as built)
  1.0 um, 0.45 um over/under  32.2%    31.3%    39.1%    38.6%
  none                        33.9%    32.2%    44.1%    40.6%

Even with no keep-out from the clock wires, Metal2 and Metal3 stay under 35%. Between the routed
tracks there is too little room for tiles of at least 1 um (MFil.a1) with 0.42 um to the wires, so
fill alone cannot meet the rule on those layers. Supply straps on Metal2 and Metal3 in the cell
area would add drawn metal, and are the next attempt. A keep-out of 1.0 um from clock wires would
carry Metal4 over its minimum.

Own checks
----------

::

  CHECK fill_overlap_part PASS fill=199970,touching=0
  CHECK fill_overlap_top PASS fill=235392,touching=0
  CHECK fill_capacitance_part PASS total=+6.54%,gained=15170,lost=0
  CHECK fill_capacitance_top PASS total=+2.78%,gained=11920,lost=0
  CHECK flat_fill_func_slow FAIL with_fill:setup=-0.317/-6.504,hold=0.173,insertion=3.044,skew=0.469;
        without_fill:setup=-0.256/-4.243,hold=0.161,insertion=3.016,skew=0.472
  CHECK flat_fill_func_fast PASS with_fill:hold=0.042,insertion=1.467,skew=0.379; without_fill:hold=0.043
  CHECK flat_fill_shift_slow PASS with_fill:setup=0.230,hold=0.173; without_fill:setup=0.340,hold=0.161
  CHECK flat_fill_shift_fast PASS with_fill:hold=0.042; without_fill:hold=0.043
  CHECK clock_transition_fill_trf_part PASS with_fill:worst=0.293; without_fill:worst=0.286
  CHECK clock_transition_fill_trf_top PASS with_fill:worst=0.374; without_fill:worst=0.373

The fill adds 6.5% to the partition's total capacitance and 2.8% to the top's. Hold, transition,
skew and insertion meet their limits with and without fill. Only the top's setup at slow misses.

Causes and next steps
---------------------

- The top's recovery miss is on the core reset tree, whose nets carry chains of slew buffers that
  the ECO's slew repair adds at each round. The fill adds capacitance to those long nets. Keeping
  fill off the reset tree as off the clock tree, and building the reset tree once on the final
  loads, are the next attempts.
- The top's setup miss is in the east strip, where the decap cells, held in place through the ECO,
  and the spares leave repair little room. The top needs no decap cells for its Activ density, so
  they can go at the top.
- The ECO keeps 0.5 ns of setup margin from the time it read the router's extraction. It now reads
  sign-off's extraction with fill, so that margin can be derived anew.

Not run: the hand-off views and ``make check-liberty`` on these layouts, and the own checks that
read sign-off's files (flat timing without fill on sign-off's SPEF, IR share).
