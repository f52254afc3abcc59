part-2 to part-4: the partition on the new outlines
===================================================

These runs carried the partition through the changes that the top asked for. None of them failed.

- ``part-2`` added the reset trees (see ``part-1``) on the first outline (1728.00 x 699.30 um).
- ``part-3`` took the second outline, after the calorimeter tables left the top's east strip
  (see ``top-2``): 1799.04 x 672.84 um.
- ``part-4`` bounded the clock tree's skew at 0.3 ns instead of 0.6 ns.

Clock tree
----------

With the bound at 0.6 ns, the tree builder clocked the three SRAMs up to 0.4 ns ahead of the
registers, which the specification does not allow (no planned advance)::

  clock scene sinks count min_ns max_ns spread_ns
  clk slow registers 5317 1.250 1.603 0.353
  clk slow macros 3 0.836 0.992 0.157

With the bound at 0.3 ns the SRAMs are clocked inside the registers' range at the fast corner and
at most 0.23 ns before the earliest register at the slow one::

  clk slow registers 5317 1.245 1.594 0.349
  clk slow macros 3 1.015 1.264 0.249
  clk fast registers 5317 0.542 0.717 0.174
  clk fast macros 3 0.476 0.546 0.069

The arrivals are the timer's at the clock pins, late derates included, after the shift-mode pass.

Figures
-------

Timing is the flow's own on extracted wires after the ECO stage, at the slow corner for setup and
the fast corner for hold. Hold cells are those that hold repair added, over the cell area without
fill.

==================  ==========  ==========  ==========
Figure              part-2      part-3      part-4
==================  ==========  ==========  ==========
Setup WNS           +0.592 ns   +0.561 ns   +0.618 ns
Hold WNS            +0.013 ns   +0.050 ns   +0.002 ns
Overflow            0           0           0
Router markers      0           0           0
Cell area           543,906     542,482     544,654 um2
Hold cells          0.99%       0.70%       1.07%
==================  ==========  ==========  ==========

The ECO stage found nothing to mend in any of them. Hold at the fast corner in ``part-4`` is met by
2 ps only, below the flow's hold margin of 0.03 ns, because the ECO stage acts on misses alone.
