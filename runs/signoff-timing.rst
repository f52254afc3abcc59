Flow timing against sign-off: the via resistance
================================================

After ``part-4`` and ``top-5`` reached GDS, sign-off's ``slack`` and ``electrical`` groups read
both levels worse than the flow had.

=========================  ==============  ===============  ==============  ==============
Figure                     part-4 flow     part-4 sign-off  top-5 flow      top-5 sign-off
=========================  ==============  ===============  ==============  ==============
Setup slack, slow          +0.618 ns       +0.500 ns        -0.000 ns       -0.777 ns
Hold slack, fast           +0.002 ns       -0.026 ns        +0.071 ns       -0.077 ns
Slew over 0.9 ns, slow     none            none             none            68 pins
=========================  ==============  ===============  ==============  ==============

The partition's miss was one scan input::

  fail hold/func/fast_1p32V_m40C: -0.026269 ns (at least 0), scan_in[0] to u_slots.dict1_word[3]$_DFF_P_/SCD

The top's worst setup path ran from a register behind the configuration bus's clock gate::

  fail setup/func/slow_1p08V_125C: -0.77731 ns (at least 0), u_cfg.cfg_addr[4]$_DFF_P_/Q to u_cfg.calo_skew[1]$_DFFE_PP0P_/D; 57 of 10618 endpoints miss
  fail slew/func/slow_1p08V_125C: 68 pins over; worst rebuffer171/A 1.848 ns (at most 0.9), u_cfg.response_rdata[1]$_DFF_P_/RESET_B 1.848 ns

Diagnosis
---------

Sign-off extracts with the resistance of each via cut that the kit's technology LEF states (20 ohm
on Via1 to Via4, 4 ohm on TopVia1). The platform's wire values, which the flow sourced, set 2 and
0.4 ohm, both for estimates and, because they also change the database's layers, for the flow's own
extraction. The flow therefore read every routed path with many vias too fast, the clock tree
above all.

The slew misses at the top lay on reset-tree nets, which the flow kept as built (dont_touch) from
placement on, so that no later repair could size them.

Fix
---

- The flow keeps the LEF's cut resistances after sourcing the platform's wire values, for estimates
  and extraction alike.
- The ECO stage counts hold below 0.06 ns as a miss and repairs to that margin, to cover what is
  left between the flow's extraction and sign-off's.
- The reset trees are released from dont_touch at the routing stage, so that repair on global
  routes can size them.

With these the partition (``part-5``) read as follows:

=========================  ==============  ==============
Figure                     part-5 flow     part-5 sign-off
=========================  ==============  ==============
Setup slack, slow          +0.288 ns       +0.230 ns
Hold slack, fast           +0.094 ns       +0.086 ns
Electrical                 --              pass
=========================  ==============  ==============

Sign-off's ``placement``, ``grid``, ``macros``, ``antenna``, ``routing`` and ``clocks`` groups also
passed on ``part-5``. All these sign-off runs were partial (``--only``).

The top on the same fixes (``top-6``) still read worse at sign-off, though hold now agreed:

=========================  ==============  ==============
Figure                     top-6 flow      top-6 sign-off
=========================  ==============  ==============
Setup slack, slow          +0.007 ns       -0.424 ns
Hold slack, fast           +0.094 ns       +0.092 ns
Slew over 0.9 ns, slow     none            69 pins
Hold cells                 13.0%           --
=========================  ==============  ==============

::

  fail setup/func/slow_1p08V_125C: -0.42399 ns (at least 0), u_cfg.cfg_write$_DFF_P_/Q to u_cfg.response_rdata[24]$_DFF_P_/D; 35 of 10619 endpoints miss, by 4.517 ns in all
  fail slew/func/slow_1p08V_125C: 69 pins over; worst u_capture0.list[63]$_DFF_P_/RESET_B 1.811 ns (at most 0.9)

The slew misses are not on a reset tree. ``u_capture0.list[63]$_DFF_P_`` has no reset, and its
``RESET_B`` is tied high. The net came from a buffer behind a tie cell (``rebuffer828``, a
``sg13g2_buf_1`` at (2000, 1166) um) that drove seven registers around y = 505 um, through
0.22 pF of wire. The flow's timer propagates no slew on a constant net, so neither repair nor the
ECO stage's check saw it. The routing stage now removes the buffers behind tie cells and gives each
tie load its own tie cell (``repair_tie_fanout``) before global routing.

The hold repair of the ECO stage at a margin of 0.06 ns brought the top's hold cells from 8.6% to
13% of the cell area, over the 10% target, for a sign-off hold slack of 0.092 ns. The top now
repairs to 0.03 ns in its ECO stage. The setup gap of 0.43 ns on the top's long routes remains
unexplained; the top's ECO stage aims at 0.3 ns of setup slack to cover it.
