part-1: reset nets strung into buffer chains
============================================

The first pass of the partition through clock tree, repair, routing, ECO and GDS, on the outline of
the first derivation (core 1728.00 x 699.30 um).

Result
------

The layout reached GDS. Global routing ended without overflow after three extra rounds (3,177
tracks over at the first routes), and the router left no marker. The flow's timing on extracted
wires met at both corners, and the ECO stage found nothing to mend.

Sign-off's ``slack`` passed, but ``electrical`` failed on the slew at the asynchronous resets::

  fail slew/func/slow_1p08V_125C: 132 pins over; worst u_slots.dict1_word[8]$_DFF_P_/RESET_B 1.531 ns (at most 0.9)
  fail slew/func/typ_1p20V_25C: 9 pins over; worst u_slots.dict1_word[8]$_DFF_P_/RESET_B 0.924 ns (at most 0.9)

Diagnosis
---------

The ``rst_n`` net reaches every register with a reset. Placement-time repair buffered it for
fanout and length as it went, and setup repair then rebuffered the slow branches with inverter
pairs. The result was a chain rather than a tree, with single weak buffers driving long branches
near the SRAM strips. The flow did not see the slew, because its own check after routing reads the
limits at the scenes it loads, while sign-off extracts afresh.

The top showed the same defect far worse (see ``top-1``).

Fix
---

The placement stage now builds a tree for every asynchronous reset net before any repair. Each
register's ``RESET_B`` is traced back through buffers to its root, the buffers below each root are
removed, and the tree builder builds the reset trees (leaves of at most eight). Their nets are kept
as built (dont_touch), so that later repair does not string them again.

=========================  ==========  ==========
Figure                     part-1      part-2
=========================  ==========  ==========
Sign-off setup slack       0.148 ns    0.490 ns
Sign-off hold slack        0.044 ns    0.042 ns
Slew failures at slow      132 pins    none
Flow setup WNS, slow       +0.226 ns   +0.592 ns
Flow hold WNS, fast        +0.043 ns   +0.013 ns
=========================  ==========  ==========

Both sign-off runs were ``--only slack,electrical``.
