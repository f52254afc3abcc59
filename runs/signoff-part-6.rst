Sign-off of the partition, run part-6
=====================================

The whole sign-off of ``trf_part`` ran on the routed database and GDS of
``part-6`` (``signoff run signoff/trf_part.toml --record``), after the
testbench's reset start was fixed for gate-level simulation and the 32
unread inputs were listed. Every check passed. It ran again, with the same
result, once the top's RTL took packed arrays and the testbench its final
reset pulse, since the level check at the top compares the RTL files. The
figures of that second run stand in ``runs/signoff.csv``.

::

  PASS  lock, design, size, placement, structure, grid, bench, antenna,
        crossings, equiv, coverage, macros, parasitics, electrical, corners,
        slack, gatesim, exceptions, constrained, clocks, sdc, power,
        routing, ir, rtl, mutants, lvs, drc
  SIGNOFF PASS trf_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - part-6
   * - Setup slack, slow corner
     - +0.190 ns
   * - Hold slack, worst corner
     - +0.088 ns
   * - Clock latency and skew
     - 1.653 ns, 0.181 ns
   * - Clock slew at the pins, typical
     - 55 ps
   * - Static IR drop
     - 0.031% (fed at the TopMetal1 pins)
   * - Power on the workload
     - 5.17 mW
   * - Cells after synthesis, placed cells
     - 17,711, 26,088
   * - Utilization at the end
     - 57.7%
   * - Coverage, lines and branches
     - 100%, 99.3%
   * - Mutants caught, all and control
     - 96.7%, 75%
   * - DRC and LVS
     - clean, matched (the SRAMs as black boxes)

The first whole run, on ``part-1``, had failed ``electrical`` (132 reset
pins at 1.53 ns), ``structure`` (the unread inputs), ``gatesim`` (the
testbench's reset start) and ``record``. The kit's DRC deck took 34
minutes of the run, with its extra rules on. Density was not checked.
