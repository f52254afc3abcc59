top-9 and top-10: the top's last misses closed in the ECO stage
================================================================

``top-9`` and ``top-10`` start from the routed database of ``top-7``, whose stages up to routing are
unchanged. Only the top's ECO stage differs. Each was judged by sign-off's ``slack``, ``electrical``
and ``clocks`` groups (``--only``), with the partition's views as they stood after ``part-6``.

Where the spread of the tree came from
--------------------------------------

The late arrival of ``clk`` was read at every clock pin of the routed ``top-7`` at the slow corner, and
each pin was traced back through the tree. The top's 4,450 registers on ``clk`` lay between 2.434 and
3.267 ns:

- The early end is the plain leaves of the tree. 448 registers are below 2.55 ns, among them the read
  registers of the calorimeter tables on ``clkbuf_leaf_23_clk`` (2.46 ns).
- The late end is in the subtrees behind the clock gates of ``u_mask_ring`` entries 0 and 1 and of
  ``u_bin_data`` fields 0 and 2. 52 registers are above 3.1 ns. Their chains of ``sg13g2_buf_4`` after
  the gate take 0.3 to 0.54 ns a stage on long wires.
- Both tables hang on one branch (``clkbuf_leaf_14_clk`` down to ``clkbuf_leaf_175_clk`` and
  ``clkbuf_leaf_176_clk``) whose 353 sinks all lie between 2.73 and 3.00 ns, so the tables were
  clocked at 2.73 and 2.76 ns, 0.3 ns after their early read registers.

``pclk`` has a tree of its own (89 registers, 0.83 to 0.87 ns) and does not enter the skew of ``clk``.
Sign-off's figure of 0.801 ns is the spread of ``clk`` alone.

The slew miss at ``load_slew14598/A`` is on a scan-enable net, a 0.22 pF wire driven by an
``sg13g2_buf_2``. The functional mode holds ``scan_en`` at 0, so the flow propagated no slew along
that net and read 0.37 ns at the pin, against 0.93 ns at sign-off. The ECO stage timed only the
functional mode, so its repair never saw the net.

Fix
---

The top's ECO stage (``flow/trf_top/eco.tcl``) now works in this order:

1. Every buffer on the clock path of a register later than the earliest by more than 0.55 ns, and on
   the path of each table, grows one size, unless some sink below it lies within 0.25 ns of the
   earliest. 195 buffers grew. A second round found nothing more to grow.
2. Setup is repaired on the functional scenes only, because the flow leaves ``scan_en`` free in the
   shift mode and shift setup is not met there by design.
3. The shift mode is added. Its slews on the scan-enable nets are real, so ``repair_design`` with the
   case ports sees them.
4. Hold is repaired in both modes, the changes are routed, and hold is repaired again on the
   extracted wires. The first hold repair aimed at +0.03 ns on global routes, and hold came out at
   -0.02 ns once routed. The second pass added about 100 hold cells.

``top-9`` kept 10% of the slew limit in hand. Sign-off then read the worst slew at 0.887 ns on another
scan-enable net (``u_cfg.u_bins_gate.u_cell/SCE``), where the flow read 0.81 ns. ``top-10`` keeps 20%
in hand, so that about 10% is left at sign-off.

Results
-------

=========================  ==============  ==============  ==============
Sign-off figure            top-7           top-9           top-10
=========================  ==============  ==============  ==============
Setup slack, slow          -0.040 ns       +0.110 ns       +0.127 ns
Setup TNS, slow            -0.188 ns       0               0
Hold slack, fast           +0.043 ns       +0.070 ns       +0.070 ns
Worst slew (limit 0.9)     0.932 ns        0.887 ns        0.780 ns
Clock skew, clk            0.801 ns        0.504 ns        0.503 ns
Clock latency, clk         2.598 ns        2.564 ns        2.563 ns
Port skew                  0.385 ns        0.233 ns        0.233 ns
Hold cells (flow)          8.3%            9.1%            9.1%
=========================  ==============  ==============  ==============

::

  PASS  electrical   19 of 19 items passed, 83 s
  PASS  slack        45 of 45 items passed, 84 s
  PASS  clocks       16 of 16 items passed, 274 s
  figures: period_ns=7.14 setup_slack_ns=0.12707 hold_slack_ns=0.069741
  load_slew14600/A                        0.900000    0.780005    0.119995 (MET)

``top-10`` was built by ``make top-final`` from the repository. It rebuilt every stage of the top,
since the ECO script is among the inputs of each, and the stages before the ECO gave the same reports
as ``top-7``. Its ECO stage wrote the same DEF as a direct run of the stage.

What stays open
---------------

- The flow's own clock-path slew limit of 0.45 ns is over at three clock pins (0.60, 0.59 and 0.50 ns
  at ``clkbuf_leaf_2__01259_/A``, ``clkbuf_leaf_1__01259_/A`` and ``clkbuf_2_2_0__01241_/A``).
  ``top-7`` had the same three (0.67, 0.66 and 0.48 ns). Sign-off's ``electrical`` group passes them.
- Hold cells are 9.1% of the cell area, near the bound of 10%.
- The own check of the clock trunks fails at both levels: 88.3% of the top's trunk length is on
  Metal4 and Metal5 under the long-life rule (88.6% in ``top-7``) and 94.7% of the partition's, against
  95%. ``make handoff`` stops at that check, so no complete hand-off folder was made.
- Skew across the levels still misses. The flat timing of ``make check-flat-slow`` was run by hand, with
  the top's parasitics from the ``--only`` runs above and the partition's from its whole sign-off run
  that was still going on. The make target itself found no clock, because ``TOP_SDC`` is not set in
  ``mk/checks.mk``, and reported ``no_clock_sinks``. The figures, at the slow corner:

  =========================  ==============  ==============
  Flat figure                top-7           top-10
  =========================  ==============  ==============
  Setup slack                -0.247 ns       -0.239 ns
  Setup TNS                  -0.669 ns       -0.314 ns
  Hold slack                 +0.024 ns       +0.141 ns
  Insertion of clk           3.346 ns        3.026 ns
  Skew of clk                1.128 ns        0.808 ns
  =========================  ==============  ==============

  The earliest sink is an SRAM inside a partition (``u_part2/u_attr.u_mem/A_CLK``, 2.218 ns) and the
  latest is on the top (``u_bin_data.fields[0][28]``, 3.026 ns). The flat setup miss is the path from
  ``u_part0/u_cfg.sram_wdata[24]``, the end of a partition's scan chain, to ``scan_out[10]``, which the
  top's sign-off with the partition's Liberty view reads with positive slack. Nine drivers had no
  parasitics in the flat run. The fast corner was not run.
- ``top-9`` and ``top-10`` were not judged by the sign-off groups other than ``slack``, ``electrical``
  and ``clocks``.
