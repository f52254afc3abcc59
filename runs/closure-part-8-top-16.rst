Closure run, part-8 and top-16
==============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of commit ``6ec2178`` with an
empty ``build/``. It synthesized and laid out both levels, ran the whole sign-off of the partition and
then of the top, and then ``make own-checks``. The partition came out the same as ``part-8``, DEF for
DEF. The top is ``top-16``, the top's route of ``top-15`` with the ECO stage that balances the clock
over both levels (``top-16-flat-clock.rst``). Both levels passed, and every own check passed.

::

  SIGNOFF PASS trf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

  CHECK longlife_sdc PASS 0_lines_differ same_as_generated
  CHECK flat_timing_func_slow PASS setup=0.085/0.000,hold=0.235/0.000,insertion=3.475,skew=0.543,unannotated=0
  CHECK flat_timing_func_fast PASS setup=1.437/0.000,hold=0.023/0.000,insertion=1.614,skew=0.431,unannotated=0
  CHECK flat_timing_shift_slow PASS setup=1.003/0.000,hold=0.235/0.000,insertion=3.475,skew=0.543,unannotated=0
  CHECK flat_timing_shift_fast PASS setup=4.838/0.000,hold=0.023/0.000,insertion=1.614,skew=0.431,unannotated=0
  CHECK clock_transition_trf_part PASS worst=0.277,over=0 clock_pin_transition<=0.45ns
  CHECK clock_transition_trf_top PASS worst=0.336,over=0 clock_pin_transition<=0.45ns
  CHECK clock_trunk_part PASS 99.6%_of_123761um >=95%
  CHECK clock_trunk_top PASS 99.5%_of_157485um >=95%
  CHECK hold_share_part PASS 1.83% <10%
  CHECK hold_share_top PASS 6.68% <10%
  CHECK ir_drop_shared PASS VDD_0.117% <=1%_each_<=2%_sum
  CHECK scan_shift_final_part PASS 16/16_chains_intact_longest_333 all_intact_longest<=450
  CHECK scan_shift_final_top PASS 80/80_chains_intact_longest_333 all_intact_longest<=450
  CHECK xprop_rtl_part, xprop_rtl_top, xprop_synth_part, xprop_synth_top PASS no_X_in_200_cycles
  CHECK scan_chains_part PASS clk:16, scan_chains_top PASS clk:15,pclk:1
  CHECK sram_pins PASS 0_changes_off_edge

The flat skew is set by the top's own flip-flops. At the slow corner they are clocked from 2.933 ns
(``u_slice2.sl_data[150]``) to 3.475 ns (``u_mask_ring.entry[37]``), and the partitions' flip-flops
lie inside that range (2.962 to 3.266 ns over the four copies). The SRAM clock pins, reported beside
them, lie at 2.805 to 2.940 ns in the partitions and 3.025 to 3.080 ns at the top.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - part-8 and top-15
     - part-8 and top-16
   * - Top setup and hold slack (sign-off)
     - +0.073 ns, +0.057 ns
     - +0.092 ns, +0.060 ns
   * - Partition setup and hold slack (sign-off)
     - +1.036 ns, +0.090 ns
     - the same
   * - Flat setup, functional mode, slow
     - -0.167 ns at ``scan_out[78]``
     - +0.085 ns
   * - Flat hold, fast
     - +0.042 ns
     - +0.023 ns
   * - Flat clock skew, slow and fast
     - 0.883 ns, 0.462 ns
     - 0.543 ns, 0.431 ns
   * - Flat clock insertion, slow
     - 3.315 ns
     - 3.475 ns
   * - Worst transition at a clock pin, top
     - 0.482 ns, 3 pins over 0.45 ns
     - 0.336 ns
   * - Drivers read without parasitics, flat
     - 5 (the unread inputs ``paddr[1:0]`` and ``pprot[2:0]``, which have no wire)
     - 0 loaded, the same 5 listed apart
   * - Top's own clock latency and skew (sign-off)
     - 2.810 ns, 0.486 ns
     - 2.860 ns, 0.515 ns
   * - Hold cells, top
     - 6.97%
     - 6.68%
   * - Clock-trunk share, top
     - 99.7%
     - 99.5%
   * - Top cell area, placed cells
     - 502,128 um2, 26,231
     - 511,706 um2, 26,711
   * - Top power on the workload, partitions included
     - 32.6 mW
     - 34.1 mW
   * - Top static IR drop
     - 0.083%
     - 0.087%

The "before" flat figures were read by the current flat check on the layouts of ``part-8`` and
``top-15``, which a rebuild of the earlier commit reproduces. The flat timing before counted the SRAM
clock pins into the skew. The flat checks now run in both modes at both corners, and fail on any
loaded net without parasitics on either side of a partition pin.

Release bars
------------

After the closure run, ``signoff run --release`` ran on the same build at both levels, each into a
folder of its own, with every check and the release bars:

::

  SIGNOFF PASS trf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS trf_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` passed at both levels (21 and 23 items), since the figures are those of this run. This is
not release 1.0: the release commit, its own clean build and the hand-off views are still to come.

What was not run
----------------

- The top's drc ran the kit's main rules only (``[decks] extra_rules = false``), as in every run
  before. The kit's deck was also run on the GDS of ``top-16`` with the extra rules and without the
  density rules, four parts at a time. Every table of the main rules and the angle table ended with
  no marker. The off-grid table gave 3,072 markers, all on Metal1 pin shapes of the SRAM macros: 512
  in the kit's 256x32 layout and 512 in its mirrored copy at the top, and 2,048 at the 64x64
  macros' pins in the partitions (y = 37.72 to 38.32 um and 645.96 to 646.56 um of the partition,
  along the pin rows of ``u_dict1`` and ``u_dict0``). None lies on the block's own wires or cells.
  The extra rules' table (``sg13g2_maximal``) had run for over two hours on one part and not ended when
  this record was written, so the extra rules are not judged.
- The density rules and timing at a chip's pads were not run.
- ``make check-liberty`` was not part of this run; it ran afterwards on the same build (see the
  integration notes, Liberty against layout).
