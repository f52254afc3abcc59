Hit-history depth from the first synthesis
==========================================

``HISTORY_DEPTH`` is the one sizing parameter of the partition. The
specification sets it at the first synthesis to the value whose partition
cell count comes nearest the planned 17,000 cells. The run synthesized
``trf_part`` alone at each of the three accepted values, with the flow's
synthesis script, the slow-corner libraries and the partition's functional
constraints, before scan insertion and hold repair.

.. list-table::
   :header-rows: 1

   * - ``HISTORY_DEPTH``
     - Cells
     - Flip-flops
     - Cell and macro area (um2)
     - Distance from 17,000
   * - 1
     - 11,466
     - 2,857
     - 372,170
     - -5,534
   * - 2
     - 14,267
     - 4,087
     - 446,605
     - -2,733
   * - 3
     - 17,714
     - 5,317
     - 527,186
     - +714

``HISTORY_DEPTH`` is set to 3. Each extra bin of history costs 1,230
flip-flops (six superlayer slices of 216 bits) and 2,800 to 3,400 cells with
the OR into the segment finder. The test cases were regenerated for depth 3
and all twelve bench runs pass.

Cells and area are from each run's result report, and flip-flops are the
``sg13g2_dfrbpq_*`` instances of its cell-usage report.
