eco-1: the release 1.2 ECO on the release 1.1 layout
====================================================

``eco-1`` is the metal-only ECO of release 1.2 (``HODO_ONLY``, *Semois-TRF
specification*, Scoring and best four) on the partition ``part-14`` of the
release 1.1 build, with the top ``top-28`` kept as it is. It was developed on
the release 1.1 build of ``runs/release-1.1.rst`` (``make eco-part eco-views
eco-top``, four threads), whose GDS files pass the checksum gate, and judged
there by a whole sign-off run of the partition's ECO configuration and
partial runs of the top's.

Base
----

A clean checkout of ``74d110a`` with an empty build folder (``make part top
THREADS=8``, 38 minutes) gave both GDS files with the checksums of the
release 1.1 list, and the final DEF files and the partition's netlist equal
byte for byte to those of the release build. The rebuilt base is therefore the
released one, and ``scripts/base_gate.py`` passes on it::

  ok trf_part.gds eab0d979...cb8a6 (build/trf_part/final/trf_part.gds)
  ok trf_top.gds 5ff0b0f6...fa6e4 (build/trf_top/final/trf_top.gds)
  PASS: 2 base files match doc/handoff-1.1.sha256

The gate fails on a copy of the partition GDS with one byte changed, on a
missing file and on a name absent from the list (its tests).

Spares and nets
---------------

Synthesis of the patched RTL gave the gates to build: a register written
like ``HODO_WINDOW``, a term in bit 2 of the answer, and the entry condition
of the best four. Groups 19 (x = 1,228 to 1,273 um, y = 298 to 317 um, beside
the configuration decode) and 17 (x = 1,619 to 1,668 um, y = 362 to 370 um,
beside the best-four logic) were nearest.

The first choice took the write enable (``_01348_``), the inverted write flag
(``net2231``), bit 2 of the read data at the answer register (``_00986_``)
and a copy of bit 2 of the write data (``net2131``). Release 1.1 routes these
four on Metal4 and Metal5, so routing them again would have changed Metal4,
Metal5, Via3 and Via4. The patch takes nets that release 1.1 routes on Metal1
to Metal3 only:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Connected to
   * - ``HODO_ONLY`` register
     - ``spare_g19_flop_0``
     - ``D`` = ``Q``, ``SCE`` = write enable, ``SCD`` = ``net2134`` (bit 2
       of the write data), ``RESET_B`` = ``clknet_leaf_394__01282_``
   * - Write enable
     - ``spare_g19_inv_0``
     - ``_01347_`` (its complement)
   * - Read-back select
     - ``spare_g19_nand2_0``
     - ``HODO_ONLY`` and ``_00949_`` (local address 0x201)
   * - Read-back term
     - ``spare_g19_mux2_0``
     - holds ``_00978_`` at 0 on its way to ``_13258_``, which forms bit 2
       of the answer as not ((``_00978_`` and ``_00985_``) or write)
   * - Entry condition
     - ``spare_g17_inv_0``, ``spare_g17_a21oi_0``
     - ``entering`` = ``scored_valid`` and not (``HODO_ONLY`` and
       ``_09872_``, the inverted hodoscope bit); the five gates that read
       ``scored_valid`` read ``entering``

Nineteen nets gained or lost a pin: six of the release, five tie nets of
the two groups, the tie net left without loads (it keeps its tie cell as
driver, so that no cell leaves the netlist; a first try that removed it made
sign-off's ``frozen`` check count one cell removed), and seven new nets.

Routing
-------

The router of the flow moves neighbouring wires in an incremental route, so
the changed nets were routed alone in a scratch layout read from DEF, in
which the 28,412 other routed nets were special wiring and the fill was
taken out. The router placed the 19 nets on Metal1 to Metal3 with no marker
on them::

  Total wire length = 1714 um.
  Total wire length on LAYER Metal1 = 28 um.
  Total wire length on LAYER Metal2 = 643 um.
  Total wire length on LAYER Metal3 = 1042 um.
  Total number of vias = 151.

Its report lists about 25,300 markers, all between held special wires and
cell pins, which the scratch layout's special wiring does not exempt; none
names a changed net. The routes were spliced into the patched DEF, and the
fill on Metal1 to Metal3 was taken out where the new wires came too near and
drawn again in 381 windows along them (Metal1: 5 out, 2 in; Metal2: 74 out,
72 in; Metal3: 118 out, 130 in). The final DEF differs from the release's in
those nets and those fill shapes only.

The abstract written from the ECO layout gives the same pins, obstructions
and size as the release's. The files differ in the order of the supply pins
and in their direction, which the database read back from DEF sets; the
make rule compares the content.

Masks
-----

``scripts/mask_compare.py`` on the partition GDS against the release's
(44 layer and datatype pairs, 103 s)::

  Metal2.filler        10/22   metal    45604    45602  changed  flat
  Via2.drawing         29/0    metal   217212   217245  changed  flat
  Metal3.drawing       30/0    metal   282505   282573  changed  flat
  Activ.filler         1/22    base      2350     2350  same     cells
  changed masks: Metal1 Via1 Metal2 Via2 Metal3
  base layers: unchanged

Ports
-----

The partition's timing views against the release's, port by port
(``eco/port_timing.py``, largest change of any arc):

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest change
     - Port
   * - slow
     - 10.4 ps
     - ``cfg_rdata[20]``, then ``cand_data[55]`` (10.0 ps), ``cfg_addr[0]``
       (5.9 ps)
   * - typ
     - 6.1 ps
     - ``cfg_rdata[20]``
   * - fast
     - 3.3 ps
     - ``cfg_rdata[20]``

The changes come from the fill redrawn near these ports' paths and from the
view writer's choice of table indices (two tables gained an index point).
The top timed with the new views: setup +0.159 ns and hold +0.053 ns, as with
the release's views (partial run of ``trf_top_eco``: ``frozen``, ``equiv``,
``macros`` and ``slack`` passed).

Sign-off
--------

A first partial run of ``trf_part_eco`` failed ``frozen`` on Metal1 to
Metal3: the table's ``layers`` names the layers that must not change, not
those that may. The table now keeps Via3 to TopMetal2. At the top, sign-off
refused a start DEF equal to the final one (``frozen.start is the final
layout itself``), so the top's table starts from the release netlist and the
own check ``check-top-kept`` holds the DEF, netlist and database to the
release's byte for byte (it fails on a DEF with one changed byte).

The whole run of ``trf_part_eco`` on the development build then passed 30
checks: ``frozen`` (15 items: ports, pins, pin order, outline, placement,
base layers, clock tree and Via3 to TopMetal2 unchanged; 20 nets rerouted),
``goals`` (no cell added, removed, moved or resized), ``equiv`` and ``rtl``
against the resynthesized patched RTL, ``drc`` with density, ``lvs``,
``routing`` (0 violations, 0 shorts), ``slack`` (setup +1.077 ns, hold
+0.090 ns, as release 1.1), ``ir`` (0.035%), bench, coverage, mutants and
gate simulation. Only ``record`` failed, since ``runs/signoff.csv`` had no
row for the ECO's configurations yet.

The new paths, timed by the flow's procedures on the project's extraction
with fill (a session of its own on the development build):

.. list-table::
   :header-rows: 1

   * - Through
     - Setup, slow
     - Hold, fast
   * - ``spare_g17_a21oi_0`` (entry condition, to the best four)
     - +2.40 ns
     - +0.31 ns
   * - ``spare_g17_inv_0``
     - +3.09 ns
     - +0.31 ns
   * - ``spare_g19_flop_0`` (``HODO_ONLY``)
     - +2.59 ns
     - +0.30 ns
   * - ``spare_g19_mux2_0`` (read-back, to ``cfg_rdata[2]``)
     - +2.77 ns
     - +0.38 ns
   * - ``spare_g19_inv_0`` (write enable)
     - +3.62 ns
     - +0.40 ns

The whole partition read setup +1.066 ns at slow and hold +0.087 ns at fast
in that session, as ``part-14`` did at its ECO stage. No exception names the
new paths.

Own checks
----------

The own checks of ``make eco-checks`` on the development build, without
those that read sign-off's parasitics or reports of both levels (the flat
checks and clock pins on sign-off's SPEF, and the IR share), since the top's
whole ECO run had not been made: the flat checks
with fill in both modes at slow and fast, the clock pins with fill, hold
share, clock trunks, the scan shift through all 80 chains, fill overlap and
fill capacitance, the masks, ``check-top-kept``, the four-state reset on the
patched RTL and netlists, and the SRAM pins passed, with the figures of
release 1.1 (flat with fill: setup +0.164 ns, hold +0.032 ns, skew 0.490 ns
and 0.403 ns, insertion 3.205 ns). The chain count failed::

  FAIL: chain [11] does not end on scan_out[11]
  CHECK scan_chains_part FAIL clk:16 chains_per_clock_as_planned,<=450_flops

The floorplan check's chain trace took every scan data pin that a chain's
net reaches for the next flip-flop of the chain. ``net2134``, which the
spare flip-flop now takes as write data, lies on chain 11's path from
``u_cfg.sram_wdata[2]`` through two inverters and a hold buffer, so the trace
found two candidates and stopped. The scan shift simulation had shifted
chain 11 intact. The trace now counts a flip-flop only if its scan enable
comes from ``scan_en``; with that, the chain count passes on the ECO layout
and on release 1.1's (16 chains on ``clk``), and a test shows a spare with
its scan data on a chain's net passing and one on ``scan_en`` breaking the
chain.
