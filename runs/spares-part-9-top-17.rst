Spare cells, runs part-9, top-17 and top-18
===========================================

Release 1.1 adds groups of spare cells to both levels after global placement (*Semois-TRF
specification*, Spare cells). ``part-9`` is ``part-8`` with 24 groups, and ``top-17`` is ``top-16``
with 16 groups on the partition of ``part-9``. ``top-18`` was the same with 12 groups at the top.
Both levels were built from the place stage on (``make part THREADS=4``, then ``make top
THREADS=4``); the floorplan stage ran again as well, because its inputs include every file of
``flow/lib``, and gave the same floorplan. Sign-off ran as subsets, each with its own out folder::

  signoff run signoff/trf_part.toml --only placement,routing,clocks,electrical,slack,structure,equiv,rtl \
    --out /var/cache/so-spares-part -j 4
  signoff run signoff/trf_top.toml --only (the same) --out /var/cache/so-spares-top -j 4

The partition passes all eight checks. The top misses setup at the slow corner in ``top-17``, on
the merge paths of the east strip, and in ``top-18``, on the configuration read-back, and no failing
path runs through a spare. The spares moved the top's clock tree (16 more sinks) and its placement,
and the top's closure, which had +0.092 ns at sign-off in ``top-16``, did not hold. No fix was tried
beyond the group count, and the committed setting is 16 groups.

Sign-off
--------

::

  PASS  placement    3 of 3 items passed, 17 s     (part-9)
  PASS  structure    7 of 7 items passed, 21 s
  PASS  equiv        6 of 6 items passed, 85 s
  PASS  electrical   19 of 19 items passed, 254 s
  PASS  slack        42 of 42 items passed, 256 s
  PASS  routing      6 of 6 items passed, 320 s
  PASS  rtl          7 of 7 items passed, 425 s
  PASS  clocks       10 of 10 items passed, 480 s

  FAIL  slack        44 of 45 items passed, 233 s     (top-17)
        fail setup/func/slow_1p08V_125C: -0.19778 ns (at least 0), u_capture3.list[95]$_DFF_P_/Q to
        u_merge.pick_class[5]$_DFF_P_/D; 9 of 10698 endpoints miss, by 0.853 ns in all

  FAIL  slack        44 of 45 items passed, 301 s     (top-18)
        fail setup/func/slow_1p08V_125C: -0.32106 ns (at least 0), u_cfg.cfg_addr[1]$_DFF_P_/Q to
        u_cfg.selected_value[17]$_DFF_P_/D; 12 of 10698 endpoints miss, by 1.4 ns in all

Placement, structure, equiv, rtl, electrical, routing and clocks pass at the top too. Structure
needs no allowance for the spares, whose outputs drive no net.

The own checks on ``part-9`` and ``top-17``, flat timing on the parasitics of the two subsets::

  CHECK scan_chains_part PASS clk:16 chains_per_clock_as_planned,<=450_flops
  CHECK scan_chains_top PASS clk:15,pclk:1 chains_per_clock_as_planned,<=450_flops
  CHECK scan_shift_final_part PASS 16/16_chains_intact_longest_333 all_intact_longest<=450
  CHECK scan_shift_final_top PASS 80/80_chains_intact_longest_333 all_intact_longest<=450
  CHECK hold_share_part PASS 1.62% <10%
  CHECK hold_share_top PASS 7.23% <10%
  CHECK clock_trunk_part PASS 99.6%_of_123657um >=95%
  CHECK clock_trunk_top PASS 99.6%_of_170702um >=95%
  CHECK clock_transition_trf_part PASS worst=0.283,over=0 clock_pin_transition<=0.45ns
  CHECK clock_transition_trf_top PASS worst=0.447,over=0 clock_pin_transition<=0.45ns
  CHECK flat_timing_func_slow FAIL setup=-0.200/-1.014,hold=0.065/0.000,insertion=3.248,skew=0.583,...
  CHECK flat_timing_func_fast PASS setup=1.541/0.000,hold=0.023/0.000,insertion=1.578,skew=0.469,...
  CHECK flat_timing_shift_slow PASS setup=1.228/0.000,hold=0.065/0.000,insertion=3.248,skew=0.583,...
  CHECK flat_timing_shift_fast PASS setup=4.881/0.000,hold=0.023/0.000,insertion=1.578,skew=0.469,...

The equivalence check of the placed partition (``make equivalence``) and the CI's check of the
globally placed one both pass in the functional and the test mode, spares included.

Spares through the flow
-----------------------

- Every spare instance of the final DEF of both levels has its planned cell, every input on its
  group's tie net, no output on a net, and every tie net at most eight loads, all of them spares.
  The 24 and 16 spare flip-flops each sit on a leaf net of the ``clk`` tree.
- The tree builder counted 5,345 sinks on ``clk`` in the partition (5,321 in ``part-8``) and 4,510
  at the top (4,494). Stitching left the spares out: the chains hold 5,318 and 4,577 flip-flops, as
  before, with the same lengths.
- Hold and setup repair cannot reach the spare flip-flops. On the databases after the tree stage
  and after the ECO stage, ``report_checks`` to their ``D``, ``SCD``, ``SCE`` and ``RESET_B`` pins
  (minimum and maximum), from their clock pins and to the spare clock gates' enables answers "No
  paths found" at both levels, because every such pin is constant. Every other spare is
  dont_touch (336 of 360 in the partition, 224 of 240 at the top).
- The route stage's tie repair left the spare ties as placed and inserted as many tie cells as in
  ``part-8`` (2,505 high and 359 low). The first try took the spare inverters and buffers behind
  the spare ties for repair buffers and stopped on their open outputs; the spare ties are now left
  out of that step.
- A first netlist named each tie net like its tie cell, which sign-off's netlist reader refused;
  the nets are now named ``spare_g<group>_low_<number>`` and ``..._high_<number>``.
- At the fast corner the flat check's earliest flip-flop is a spare (``spare_g8_flop_0``, 1.108 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``part-8``
     - ``part-9``
     - ``top-16``
     - ``top-17``
     - ``top-18``
   * - Spare groups
     - 
     - 24
     - 
     - 16
     - 12
   * - Setup WNS, slow, flow's ECO stage
     - +1.046 ns
     - +1.071 ns
     - +0.255 ns
     - +0.017 ns
     - -0.102 ns
   * - Setup WNS, slow, sign-off
     - +1.036 ns
     - +1.073 ns
     - +0.092 ns
     - -0.198 ns
     - -0.321 ns
   * - Hold WNS, sign-off
     - +0.090 ns
     - +0.088 ns
     - +0.060 ns
     - +0.035 ns
     - +0.054 ns
   * - Clock skew, sign-off (level alone)
     - 0.207 ns
     - 0.243 ns
     - 
     - 
     - 
   * - Flat skew, slow and fast
     - 
     - 
     - 0.543, 0.431 ns
     - 0.583, 0.469 ns
     - 
   * - Worst clock pin transition
     - 0.277 ns
     - 0.283 ns
     - 0.336 ns
     - 0.447 ns
     - 
   * - Placed cells
     - 27,898
     - 28,168
     - 26,711
     - 28,977
     - 
   * - Cell area (um2)
     - 550,288
     - 555,451
     - 511,706
     - 533,635
     - 546,343

Not run: the whole sign-off at either level (DRC, LVS, antenna, power, IR drop, gate-level
simulation, crossings, levels and the rest), the hand-off views, ``make check-liberty`` and
``make check-ir``. The partition's views were rebuilt by ``make part`` and the top read them.
