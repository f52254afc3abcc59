part-7: reset and tie nets after the reset moved to a register
==============================================================

With the core reset synchronized on both edges, each partition clears its
registers from its own delay flip-flop (``u_reset.delayed``) instead of
from the ``rst_n`` pin. The first builds on that RTL (``part-7``, three
rounds on one netlist) were judged by sign-off's layout, logic and timing
groups (``--only``) on snapshots of each round.

Cause
-----

- Recovery and removal now start at a register, so timing-driven global
  placement rebuffered the reset net, with inverter pairs. The flow's root
  search for the reset trees passed buffers only and stopped at the first
  inverter, so the partition got 146 small trees. One ``sg13g2_inv_1``
  (``rebuffer270``) drove the inputs of five of them, and sign-off read
  0.9246 ns of slew at ``rebuffer112/A`` against 0.9 ns (six pins over).
- Once the search passed inverters, it also reached the tie cells behind
  registers without a reset, which placement had rebuffered the same way.
  Those chains were no longer found as tie buffers, and 184 ``RESET_B``
  pins read up to 1.409 ns of slew (``u_slots.dict1_word[8]``).
- Hold repair for the new path from ``rst_n`` to the SRAM enables split
  the pin's net. The test-mode reset mux was left on the pin itself, and
  ``port_buffers`` failed on ``rst_n``.

Fix
---

- Every reset load and every tie load goes back onto its root net, and the
  buffers and inverters below it are deleted, before the reset trees are
  built and before the tie cells are repaired. A load behind an odd number
  of inverters stops the flow. The partition now has one reset tree (999
  nets kept), and 469 reset and 439 tie buffers and inverters were taken
  out.
- The ``rst_n`` pin net stays untouched after its input buffer, in the
  detailed-placement stage and again after the route stage frees the
  reset trees.
- The partition's ``rst_n`` budget went from 4.8 ns to 3.0 ns, like the
  other data inputs, since the request now turns the SRAM enables off
  within the cycle (the flow read +0.03 ns on that path at 4.8 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - First round
     - After the fix (``part-8``)
   * - Reset trees
     - 146
     - 1
   * - ``electrical`` at sign-off
     - 6 slew misses (0.9246 ns), ``rst_n`` without a buffer
     - pass
   * - Setup slack, slow, at sign-off
     - not read
     - +1.036 ns
   * - Hold slack at sign-off, fast
     - not read
     - +0.090 ns

Setup has about 1 ns more slack than in ``part-6`` (+0.190 ns). Part of
that is the reset leaving the port, whose 4.8 ns budget bounded the
recovery paths, and part is a different placement from a changed netlist.
It was not traced further.
