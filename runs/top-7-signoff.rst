part-6 and top-7: the last misses at sign-off
=============================================

Both runs took the fixes of ``signoff-timing.rst``: the kit's via resistance, buffers behind tie
cells removed and one tie cell for each tie load, and ECO margins of 0.06 ns hold at the partition
and 0.03 ns hold with 0.3 ns setup at the top.

The partition passed every sign-off group that was run (``--only``), at both modes and all three
corners:

=========================  ======================
Group                      part-6
=========================  ======================
slack                      pass, setup +0.190 ns, hold +0.088 ns
electrical                 pass
placement                  pass, utilization 57.7%
grid, macros               pass
antenna                    pass
routing                    pass, 0 router violations
clocks                     pass, latency 1.653 ns, skew 0.181 ns, clock slew 55 ps
ir                         pass, 0.031% (0.37 mV)
=========================  ======================

The ``ir`` group reported static drop with ideal supplies over the TopMetal1 pins. The ``power``
group, which gives the workload's current, was not run in this session.

At the top, ``placement``, ``grid``, ``macros``, ``antenna``, ``routing`` and ``clocks`` passed, and
the top missed ``slack`` and ``electrical`` by little:

=========================  ==============  ==============
Figure                     top-7 flow      top-7 sign-off
=========================  ==============  ==============
Setup slack, slow          -0.026 ns       -0.040 ns
Setup TNS, slow            -0.084 ns       -0.188 ns (9 endpoints)
Hold slack, fast           +0.069 ns       +0.043 ns
Slew over 0.9 ns           none            1 pin, 0.932 ns
Hold cells                 8.3%            --
=========================  ==============  ==============

::

  fail setup/func/slow_1p08V_125C: -0.039852 ns (at least 0), u_calo_outer.u_mem/A_DOUT[7] to u_calo.outer_read[7]$_DFF_P_/D; 9 of 10619 endpoints miss, by 0.1883 ns in all
  fail slew/func/slow_1p08V_125C: 1 pins over; worst load_slew14598/A 0.9316 ns (at most 0.9)

Sign-off's ``clocks`` group gave the top a clock latency of 2.598 ns and a skew of 0.801 ns over
the top's own registers (clock slew 57 ps). The skew is over the 0.6 ns target, which no locked
limit checks, so the group passed. The partition's skew was 0.181 ns.

The setup misses are the read paths of a calorimeter table. The table's clock pin is reached at
2.80 ns and its read register at 2.19 ns, so the tree gave the read path 0.61 ns less than a
balanced one. The tree was built with a skew bound of 0.3 ns on placement estimates. The slew miss
is 3% over the limit, on a net that the ECO stage's repair left just under it by the flow's
extraction.

top-8: a tighter tree, worse
----------------------------

``top-8`` bounded the top's tree at 0.2 ns and kept 10% of the slew limit in hand in the ECO
stage. It was worse on every count, so the top went back to the settings of ``top-7``:

=========================  ==============  ==============
Sign-off figure            top-7           top-8
=========================  ==============  ==============
Setup slack, slow          -0.040 ns       -0.282 ns
Setup TNS, slow            -0.188 ns       -2.468 ns
Failing setup endpoints    9               29
Hold slack, fast           +0.043 ns       +0.063 ns
Slew over 0.9 ns           1 pin           3 pins
Capacitance over limit     none            1 pin
Hold cells (flow)          8.3%            9.6%
=========================  ==============  ==============

::

  fail setup/func/slow_1p08V_125C: -0.28232 ns (at least 0), u_cfg.cfg_addr[0]$_DFF_P_/Q to u_cfg.response_rdata[0]$_DFF_P_/D; 29 of 10619 endpoints miss, by 2.468 ns in all
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_calo_outer.u_mem/A_DOUT[2] 70.37 fF (at most 64)

The tighter bound moved the partitions' clock pins earlier (0.60 to 0.78 ns at the slow corner,
against 0.63 to 0.92 ns before) and the configuration block's paths, which cross the south strip,
lost more than the table's read paths gained. Neither the bound nor the slew margin addresses the
cause, which is that the routed tree differs from the planned one by up to 0.6 ns. The top-level
misses of ``top-7`` stay open.
