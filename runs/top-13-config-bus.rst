top-13: the configuration bus, the mask inputs and the hold cells
=================================================================

``top-13`` is the first top built on the RTL of the second review (reset
synchronized on both edges, later queue window, idle with an open bin, and
the read-back decode registered), over the partition of ``part-7``. Its
flow read -0.147 ns of setup after the ECO stage, and sign-off's timing
groups (``--only logic,timing``) read worse.

Sign-off's misses
-----------------

::

    fail setup/func/slow_1p08V_125C: -0.31858 ns (at least 0),
      u_cfg.cfg_wdata[13]$_DFF_P_/Q to u_part3/cfg_wdata[13]; 33 of 10698 endpoints miss

- ``u_cfg.cfg_wdata`` to the north partition (-0.319 ns). The 3 mm run from
  the south strip went through 17 buffers, most of them ``sg13g2_buf_1``
  and ``sg13g2_buf_2``, in 5.3 ns. The flow read +0.021 ns there, so its
  repair stopped short.
- The mask inputs (-0.21 ns at ``u_mask_ring.word``). Each carried up to six
  hold cells, 1.5 to 2.7 ns, put in before the late clock branches were sped
  up. Sign-off then read 0.38 ns of hold slack on the same path at the fast
  corner, so most of that delay was not needed.
- The merge (``u_merge.pick_region``, -0.159 ns): the launch register sat
  0.56 ns later on the tree than the capture register behind its clock
  gate.

Fix
---

- The read-back decode already has a cycle of its own. The configuration
  bus to the partitions gets two cycles (a multicycle path). ``trf_cfg``
  loads ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` at least two cycles
  before a partition sees ``cfg_req`` and holds them to the answer. The
  assertion ``bus_settled`` checks this in every bench run, and it was seen
  to fire on a copy that sent the request one cycle early.
- The top's ECO stage takes out every hold cell on the extracted wires,
  puts the port buffers back, and repairs slew and load before and after a
  fresh hold repair. The route and ECO stages hold every clock trunk to
  Metal4 and Metal5. Both changes were tried first on a copy of ``top-12``
  (99.7% trunk share, 7.67% hold cells, electrical clean).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-13``
     - ``top-14``
   * - Flow setup after the ECO, slow
     - -0.147 ns
     - +0.161 ns
   * - Flow hold after the ECO, fast
     - +0.063 ns
     - +0.065 ns
   * - Sign-off setup, slow
     - -0.319 ns (33 endpoints)
     - +0.073 ns (SIGNOFF PASS, run again as ``top-15``)
   * - Hold cells, share of cell area
     - 11.53%
     - 6.97%
   * - Clock-trunk share on Metal4/Metal5
     - not measured
     - 99.7%

The merge path was not changed directly. It met timing in ``top-14``
without a change of its own, which is read as the effect of the
placement after the hold cells came out, not as a fix.
