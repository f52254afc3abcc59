Flat clock balance, run top-16
==============================

The specification's skew limit of 0.6 ns covers every flip-flop of the block, flat. On the layouts
of ``part-8`` and ``top-15`` the flat check read 0.883 ns at the slow corner, with setup -0.167 ns
at ``scan_out[78]`` in the functional mode. The top's tree balanced the partitions' ``clk`` pins by
the clock-tree arcs of the partition's views, on placement estimates, and that balance held: with
the partition's own late range (1.36 to 1.58 ns behind its pin at slow) the partitions' flip-flops
came out at 2.60 to 2.86 ns. The top's own flip-flops did not. On the same routed database the
estimates put them at 2.64 to 2.93 ns and the extracted wires at 2.78 to 3.30 ns. The late end lay
behind clock gates whose flip-flops spread over the whole die (the mask ring's four entry gates
drive 96 flip-flops each, from the south strip to the top of the east strip), and whose trunks run
from a channel round the partition column, about 2.7 mm, twice what the estimates took. The same
trunks gave the only clock pins over 0.45 ns: 0.482, 0.477 and 0.452 ns at three tree buffers, which
sign-off does not judge since it reads slew at register clock pins only.

Estimating the clock layers with more capacitance moved every arrival alike and left the error
between estimate and extraction at 0.127 ns (one standard deviation), so the fix went into the ECO
stage, on extracted wires, in this order:

- a clock pin over 0.36 ns (the router's extraction reads these about a sixth below sign-off) gets a
  buffer halfway along the way its wire takes round the partitions;
- buffers on the paths of the latest flip-flops grow one size, as before;
- a leaf buffer whose flip-flops all lie more than 0.45 ns ahead of the latest gets a buffer ahead
  of it;
- each partition's branch gets buffers ahead of its pin until the partition's earliest flip-flop
  meets the top's earliest;
- the constraints are read again on the routed tree before hold repair, because the port budgets
  count from the mean clock arrival that the steps above move.

Trials
------

Each trial ran the ECO stage on the routed database of ``top-15`` (``top-14`` and ``top-15`` are the
same layout), and was judged by the flat check on sign-off's parasitics of the trial's final DEF.
The router's own figure is given where sign-off's was not read.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Flat skew, slow
     - Flat setup, slow
     - Flat hold, fast
     - Worst clock pin
   * - ``top-15``
     - none
     - 0.883 ns
     - -0.167 ns
     - +0.042 ns
     - 0.482 ns
   * - 1
     - partition branches to the middle of the top's range
     - 0.562 ns (router)
     - 
     - 
     - 
   * - 2
     - and early leaf buffers delayed
     - 0.493 ns
     - +0.021 ns
     - +0.015 ns
     - 0.493 ns
   * - 3
     - and a buffer at the straight midpoint of slow clock pins
     - 0.859 ns (router)
     - 
     - 
     - 
   * - 4
     - 0.8 um trunk rule on those nets in place of the buffer
     - 0.509 ns
     - -0.006 ns
     - +0.019 ns
     - 0.510 ns
   * - 5
     - tree builder with 500 um between tree cells
     - 0.446 ns
     - -0.369 ns
     - +0.054 ns
     - 0.195 ns
   * - 6
     - buffer halfway round the partitions, routed before the balance
     - 0.547 ns
     - +0.060 ns
     - +0.017 ns
     - 0.336 ns
   * - 7
     - window 0.40 ns
     - 0.501 ns
     - +0.067 ns
     - -0.003 ns
     - 0.336 ns
   * - 8
     - and hold margin 0.05 ns, partitions to the middle
     - 0.501 ns
     - -0.012 ns
     - -0.042 ns
     - 0.347 ns
   * - 9
     - window 0.45 ns, partitions to the top's earliest, constraints read again
     - 0.543 ns
     - +0.085 ns
     - +0.023 ns
     - 0.336 ns

Trial 3's buffers were legalized up to 363 um from where they were put, inside the partition
column. Trial 4's wider rule left the slew where it was. Trial 5 met skew and slew but deepened the
tree to 3.6 ns, and the end-of-life derates on the longer clock paths cost 0.37 ns of setup. In
trials 7 and 8 the road outputs missed hold at fast because the port budgets still counted from the
mean arrival before the balance (their required time rose from 1.46 to 1.51 ns). In trial 8 a
partition output (``u_part2/cfg_ack`` to ``u_cfg.cfg_req[1]``) missed setup, because every buffer
on a partition's branch delays its outputs too, so trial 9 delays the partitions only as far as the
top's earliest flip-flop.

Trial 9 is what the ECO stage now does. ``top-16`` is the top built with it from a clean checkout,
on the partition of ``part-8`` built again (its DEF is the same). Its figures are in the closure
record, ``closure-part-8-top-16.rst``.

Not done
--------

- The skew is met with 0.06 ns to spare at slow. The router's extraction reads the flat spread about
  0.09 ns below sign-off's, mostly on the repeated trunks, and the ECO stage steers by the router's.
- The mask ring's gated branches still span the die. Copies of each entry gate beside its flip-flops
  would shorten them; the tree builder made none when allowed to.
