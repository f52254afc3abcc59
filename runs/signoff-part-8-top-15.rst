Sign-off of both levels, runs part-8 and top-15
===============================================

Both levels ran the whole sign-off (``signoff run ... --record``) on the RTL
of the second review of the plan, the partition on the routed database and
GDS of ``part-8`` and the top on those of ``top-15`` with the partition's
views and GDS of ``part-8``. Every check passed at both levels, and the
figures stand in ``runs/signoff.csv``.

::

  PASS  lock, design, size, structure, placement, bench, grid, antenna,
        crossings, macros, coverage, equiv, parasitics, electrical, corners,
        slack, gatesim, exceptions, constrained, clocks, sdc, power,
        routing, ir, rtl, mutants, lvs, drc
  SIGNOFF PASS trf_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

  PASS  lock, size, design, placement, structure, bench, grid, antenna,
        parasitics, electrical, crossings, slack, equiv, corners, macros,
        coverage, rtl, gatesim, power, exceptions, clocks, constrained, sdc,
        routing, ir, mutants, lvs, drc, levels, goals
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS trf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - part-8
     - top-15
   * - Setup slack, slow corner
     - +1.036 ns
     - +0.073 ns
   * - Hold slack, worst corner
     - +0.090 ns
     - +0.057 ns
   * - Clock latency and skew
     - 1.626 ns, 0.207 ns
     - 2.810 ns, 0.486 ns
   * - Clock slew at the pins, typical
     - 53 ps
     - 75 ps
   * - Static IR drop
     - 0.032%
     - 0.083%
   * - Power on the workload
     - 5.36 mW
     - 32.6 mW, partitions included
   * - Cells after synthesis, placed cells
     - 17,677, 27,898
     - 9,488 own, 26,231 placed
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.8%, 99.7%
   * - Mutants caught, all and control
     - 96.7%, 75%
     - 93.3%, 90%
   * - DRC and LVS
     - clean, matched (the SRAMs as black boxes)
     - clean with the main rules, matched (partitions and SRAMs as black
       boxes)

The partition's run took its bench from the working tree a few minutes
before the testbench's last edit (``tb/tb_trf.sv``). The final bench passed
in the top's whole run, on the same RTL, and in the function checks of CI.
The top's drc ran the kit's main rules only (``[decks] extra_rules =
false``); the partition's GDS passed the extra rules in its own run. The
design's claimed latency in ``design.json`` was 49 during these runs and is
53 now, which the run's figure gives (the goal is not judged).
