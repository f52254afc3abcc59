trunk-1: why the clock trunks leave Metal4 and Metal5 (trial, not in the flow)
==============================================================================

The own clock-trunk report reads 94.7% of the partition's trunk length
(run ``part-6``) and 88.3% of the top's (``top-10``) on Metal4 and Metal5 at
double width, against 95%. The rest was traced on a scratch build of both
levels, outside the build that was signed off.

Causes
------

- Every trunk net carries the double-width rule, so the rule is not the
  cause. The missing length is wire at the rule's width on Metal2 and
  Metal3.
- The router's clock layers (``set_routing_layers -clock``) apply only to
  clock nets that reach no register clock pin, and a clock gate's clock pin
  counts as one. The 18 trunk nets into clock gates in the partition and 21
  at the top got guides on Metal1 to Metal3 only (for example
  ``clknet_leaf_15_clk``). That is 2.0% and 2.4% of the trunk length.
- At the top the detailed router also moved long runs of buffer-to-buffer
  trunks down to Metal2 (``clknet_0__01243_``: 98 um of Metal2 guides, 650 um
  of routed Metal2; 3,910 um in pieces of 50 um or more).
- Stubs to the leaf buffers' pins are small (about 1,650 um in the
  partition).

Trial
-----

Giving every trunk net the trunk layers by name, in the route and ECO
stages, took the share to 99.6% in the partition and 99.5% at the top. The
top's hold cells were traced in the same build: most went in during the
route stage's hold repair on global routes, before the ECO speeds up the
late clock branches, and many then held far more than the margin
(``u_capture1.list[110]``: +0.61 ns through two delay cells). Taking them all
out on the extracted wires and repairing hold again to the same margin
brought the share from 10.75% to 7.08%.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-6
     - partition, trial
     - top-10
     - top, trial
   * - Trunk share
     - 94.7%
     - 99.6%
     - 88.3%
     - 99.5%
   * - Hold-cell share
     - 2.00%
     - 1.52%
     - 10.75%
     - 7.08%
   * - Sign-off setup slack, slow
     - +0.190 ns
     - +0.106 ns
     - +0.127 ns
     - -0.097 ns
   * - Sign-off hold slack
     - +0.088 ns
     - +0.073 ns
     - +0.070 ns
     - +0.042 ns

The trial top missed setup on the configuration read-back and failed
``electrical`` (a NOR3 output at 1.09 ns slew, 77 fF on a calorimeter
table output), so it was not taken into the flow. The trunk-layer change is
the part to take next, together with a register stage on the read-back
path, and the top's ECO must then be judged again at sign-off. Flat timing,
DRC and LVS were not run on the trial.
