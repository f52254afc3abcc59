top-11 and top-12: the rebuild after the packed arrays
======================================================

The first whole sign-off of the top (on ``top-10``) passed every layout and
timing check, but its ``rtl`` check could not read the RTL::

  ERROR rtl  read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The mask ring, the bin data and the trigger registers were unpacked arrays
written entry by entry behind their own clock gates, which the reader kept
as memories. As packed arrays they are plain registers, and the same check
passed on the rebuilt top (``rtl: 6 of 6 items passed``). The testbench
passed all twelve runs on the changed RTL, and the outline did not move, so
the partition was not rebuilt. The top's new synthesis gave a new placement,
and the ECO stage's margins, set on ``top-10``, no longer held:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - top-10
     - top-11
     - top-12
   * - Setup slack, slow
     - +0.127 ns
     - -0.152 ns (9 endpoints)
     - -0.083 ns (7 endpoints)
   * - Worst path
     - 
     - ``u_cfg.calo_skew`` to ``u_cfg.mask_missing``
     - ``u_cfg.cfg_addr`` to ``u_cfg.response_rdata``
   * - Worst slew (limit 0.9 ns)
     - 0.780 ns
     - 0.969 ns, clock-gate enables on ``scan_en``
     - passes
   * - Flow's setup slack after the ECO
     - +0.116 ns
     - +0.050 ns
     - +0.073 ns

For ``top-12`` the ECO stage keeps 30% of the slew limit in hand (from 20%),
and repairs setup below 0.5 ns (from 0.3 ns), because the flow read these
long top routes 0.2 ns optimistic. The slew misses went away. Setup did not
reach the margin: the remaining misses are the configuration read-back,
where ``cfg_addr`` selects among every register, the counters, the
partitions' answers and the two table outputs in one cycle, across the
south strip. That path is a candidate for a register stage in the RTL,
since the APB handshake takes any number of cycles; it stands in the open
items with its figure.
