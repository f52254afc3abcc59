top-4 and top-5: the top routed, hold cells near their limit
============================================================

``top-4`` took the settings of ``top-3``. Global routing converged (44,785 tracks over at the
first routes, none at the end) and the router left no marker. The ECO stage mended the setup and
hold misses of the extracted layout. The GDS merge then failed::

  merge_gds: 1 cells have no layout, such as trf_part
  Warning: Macro not found in LEF file: trf_part - creating dummy macro (line=74637, cell=, file=trf_top.def)

KLayout takes relative LEF and GDS paths from the DEF's folder, and the partition's abstract and GDS
were the only inputs given by relative path. The merge script now makes every path absolute. The
empty-cell check, which stopped the merge, is the one that caught it.

``top-5`` also took the partition of ``part-4`` and the skew bound of 0.3 ns, and reached GDS.

Hold cells
----------

After the clock tree stage the top needed few hold cells (0.17% of the cell area). At global route
the fast corner missed hold by up to 0.56 ns (TNS -109 ns), and repair there brought the hold cells
to 8.6%. The worst paths run inside the mask ring, from a free-running register to a register
behind a clock gate::

  u_mask_ring.word[55]$_DFF_P_/CLK                  1.03
  u_mask_ring.entry[2][55]$_DFF_P_/D                1.21   data arrival time
  u_mask_ring.g_entry[2].u_entry_gate.u_cell/GCLK   1.01
  clkbuf_0__01243_/X (sg13g2_buf_16, 0.66 pF)       1.09
  clkbuf_2_2_0__01243_/X (sg13g2_buf_8)             1.70
  u_mask_ring.entry[2][55]$_DFF_P_/CLK              1.86
                                                   -0.56   slack (VIOLATED)

The gated branch reaches registers spread along the 3 mm east strip, and on global routes its
first buffer drives 0.66 pF, which the placement estimate did not show. That branch arrives about
0.8 ns after the register that feeds it. The hold cells are within the 10% target, but with little
room, and the cause is the gated branch, not the data paths. A tree that clusters the gated
registers by place, or that is evened out again after global routing, should remove most of them.
That is not done yet.

Figures
-------

Timing is the flow's own: after global routing on the routes' estimates, after detailed routing
and after the ECO stage on extracted wires.

========================================  ================  ================
Figure                                    top-4             top-5
========================================  ================  ================
Overflow at the first routes, at the end  44,785, 0         46,555, 0
Setup WNS after routing, slow             -0.365 ns         -0.478 ns
Setup TNS after routing, slow             -0.762 ns         -4.315 ns
Hold WNS after routing, fast              -0.004 ns         -0.113 ns
Setup WNS after the ECO, slow             +0.058 ns         -0.000 ns
Hold WNS after the ECO, fast              +0.064 ns         +0.071 ns
Router markers                            0                 0
Cell area                                 488,917 um2       491,663 um2
Hold cells                                8.3%              9.3%
GDS                                       failed            written
========================================  ================  ================

The setup slack of ``top-5`` after the ECO stage is -0.4 ps, which the report rounds to -0.000.
