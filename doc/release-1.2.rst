Semois-TRF release 1.2
======================

Release 1.2 is the release 1.1 base masks with a metal-only ECO in the
partition. Every base layer of both levels is that of release 1.1, and the
masks that change are Metal1, Via1, Metal2, Via2 and Metal3. The top's own
layout is unchanged; its GDS holds the new partition.

Release 1.2 is commit ``8a882c7``. The figures in this note come from the
release run (``runs/release-1.2.rst``): a clean checkout whose build folder
had been filled by ``make part top`` from the same release 1.1 sources, then
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at ``130004e``, ``make
handoff``, ``make handoff-readback`` and ``make handoff-checksums``, and
``signoff run --release`` at both levels. The release commit adds to
``130004e`` the figures that the run recorded and two changes to the make
rules that no stage reads.

The change
----------

In a busy bin a partition's best four could fill with high-count candidates
that have no hodoscope hit, and every trigger bit with ``NEED_HODO`` then
rejected them, while a hodoscope-confirmed candidate of lower count in the
same bin was never kept. Bit 2 of each partition's ``HODO_WINDOW``,
``HODO_ONLY`` (RW while idle, reset 0), keeps a candidate whose hodoscope bit
is 0 out of the best four. The candidate is still admitted and read, so the
queue, ``MATCHES``, ``MATCHES_REFUSED`` and the overflow flag are unchanged,
and no counter is added. With ``HODO_ONLY`` clear the block behaves as
release 1.1 (*Semois-TRF specification*, Scoring and best four).

``ID`` stays 0x54524601. Software tells the releases apart by writing 4 to
``HODO_WINDOW`` while the block is idle and reading it back: release 1.2
returns 4 and release 1.1 returns 0 (*Semois-TRF interface*, Partition
registers). Latency (53 cycles), throughput (16 cycles per bin), every port
and the top's RTL are unchanged.

The RTL change is ``eco/rtl.patch`` on the frozen RTL. The release 1.1 RTL,
scripts and constraints are unchanged, so ``make`` still rebuilds the
release 1.1 database, and ``make signoff`` builds release 1.2 on it
(``mk/eco.mk``).

Changed masks
-------------

``make check-masks`` compares both GDS files with those of release 1.1, layer
by layer and datatype by datatype.

.. list-table::
   :header-rows: 1

   * - Layer
     - ``trf_part``
     - ``trf_top``
   * - Metal1, Via1, Metal2, Via2, Metal3 (drawing)
     - changed
     - changed (inside the partitions)
   * - Metal1 to Metal3 fill
     - changed along the new wires
     - changed (inside the partitions)
   * - Via3 to TopMetal2, every datatype
     - unchanged
     - unchanged
   * - Activ and its fill, GatPoly, Cont, pSD, NWell and every other base
       layer
     - unchanged
     - unchanged

The new wires are 1,714 um long (Metal1 28 um, Metal2 643 um, Metal3
1,042 um) with 151 vias, on 19 nets. Fill on Metal1 to Metal3 was taken out
where the new wires came near it and drawn again along them (197 shapes out,
204 in). Sign-off's ``frozen`` check shows no cell added, removed, moved or
resized, and no change to ports, pins, outline, placement, base layers, the
clock tree or Via3 to TopMetal2.

Spares used
-----------

Six spares of each partition, from two groups (*Semois-TRF specification*,
Spare cells):

.. list-table::
   :header-rows: 1

   * - Instance
     - Place (um)
     - Use
   * - ``spare_g19_flop_0``
     - 1258.6, 302.4
     - ``HODO_ONLY`` register; scan enable as write enable, scan data as
       written bit, ``D`` holds, core reset
   * - ``spare_g19_inv_0``
     - 1228.3, 317.5
     - write enable from its complement
   * - ``spare_g19_nand2_0``
     - 1229.8, 306.2
     - read-back select (``HODO_ONLY`` and local address 0x201)
   * - ``spare_g19_mux2_0``
     - 1247.0, 313.7
     - read-back term into bit 2 of the answer
   * - ``spare_g17_inv_0``
     - 1623.4, 366.7
     - inverted ``scored_valid``
   * - ``spare_g17_a21oi_0``
     - 1634.4, 366.7
     - entry condition of the best four

Free spares left in each partition, by kind: 46 inverters, 47 NAND2, 48
NOR2, 23 ``a21oi``, 23 multiplexers, 24 buffers, 23 flip-flops and 24 clock
gates. The top's 176 spares are all free.

The ``HODO_ONLY`` register is a spare flip-flop off the scan chains, so scan
does not test it or the five gates round it (*Semois-TRF specification*,
Clocks, clock gating and scan).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``trf_part_eco`` (``part-14`` with ``eco-1``)
     - ``trf_top_eco`` (``top-28``)
   * - ``signoff run``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks
   * - ``frozen``
     - ports, pins, pin order, outline, placement, base layers, clock tree
       and Via3 to TopMetal2 unchanged; 20 nets rerouted
     - ports, netlist, clock tree and logic unchanged against the release
       1.1 netlist
   * - Goals: cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, (not measured), 0
   * - Equivalence with the resynthesized patched RTL, and with the RTL
     - pass, pass
     - pass, pass
   * - Setup slack, slow, end of life
     - +1.077 ns
     - +0.159 ns
   * - Hold slack, fast
     - +0.090 ns
     - +0.053 ns
   * - Flat timing with fill, the project's extraction
     -
     - setup +0.164 ns, hold +0.032 ns (+0.029 ns without fill), transition
       slack +0.050 ns, skew 0.490 ns slow and 0.403 ns fast, insertion
       3.205 ns slow
   * - Density, global: Activ, GatPoly, Metal1 to Metal5, TopMetal1,
       TopMetal2
     - 36.55%, 22.75%, 39.84%, 37.96%, 36.25%, 44.43%, 47.18%, 26.95%,
       25.50%
     - 36.30%, 22.10%, 40.15%, 39.63%, 37.57%, 44.83%, 47.81%, 26.43%,
       40.25%, partitions included
   * - DRC (main and extra rules, density) and LVS
     - clean, matched
     - clean, matched
   * - IR drop
     - 0.035%
     - 0.134%
   * - Power on the workload with ``HODO_ONLY`` set
     - 5.60 mW
     - 35.7 mW, partitions included
   * - Bench, coverage (lines, branches), mutants (all, control)
     - pass; 100%, 100%; 96.7%, 75%
     - pass; 99.8%, 99.7%; 93.3%, 90%
   * - Faults planted in the changed lines
     - 6 of 6 caught by the bench
     -
   * - Own checks on the ECO layout
     - all pass
     - all pass

The top's ``levels`` check read the partition's ECO run (SIGNOFF PASS), and
the top was timed by the partition's new views. The own checks (``make
eco-checks``) are the flat checks in both modes at slow and fast on sign-off's
parasitics and on the project's extraction without and with fill, the clock
pins, hold share, clock trunks, the IR share (0.160% on VSS against 1% for
each level), the scan shift through all 80 chains and the chain count (the
same 80 chains, longest 333), fill overlap and fill capacitance, the
four-state reset on the patched RTL and netlists, the SRAM pins, the mask
comparison and ``check-top-kept``.

Views
-----

``make handoff`` collected the release 1.2 views in ``build/handoff/`` as for
release 1.1 (*Integration notes*, Views): the ECO layouts' GDS and netlists,
the partition's views from its extraction with fill, the top's views written
again with them, derated Liberty views, parasitics and constraints for
integration at three corners. ``make handoff-readback`` read every view back
(33 lines, none failed); it did not read the clock-trunk report or the
project's own constraints. The checksums are those of the collection's
``SHA256SUMS``, copied to ``doc/handoff-1.2.sha256``. Against release 1.1,
these files are the same: ``clock_trunks.txt``, ``longlife.sdc``, the top's
abstract, netlist and project constraints, all the top's constraints for
integration, and the partition's at the typical corner. The GDS files, the
partition's netlist, every Liberty view, the parasitics and the partition's
constraints for integration at slow and fast are new. The partition's
abstract file differs from release 1.1's only in the order of its supply
pins and their direction; its pins, obstructions and size are the same
(``eco/same_abstract.py``). The SPEF files carry the date of their writing,
so they differ between builds.

::

  062a6bd1cc0b85437435800e79ab1900c5a5aa37afe6fc0f0417bb76151cb8a6  clock_trunks.txt
  2bf1e99b32498594726c676e5384308a5f63b5d8099ba239952352ff3ec1c469  longlife.sdc
  90054ba6f909a2bcc0bef8445d87fc22d697c46cb68fe7e583e3fbebf6207585  trf_part.func.fast.sdc
  5a70121b9d8bdaa5f31af11dba833bbc5979d77c37578e049590dfb3d56a6edf  trf_part.func.slow.sdc
  7439519b37746f97b967d50682d5ca445e606a31ab811c88dbe7cbb086b41749  trf_part.func.typ.sdc
  c21d17f5085ac0df69fb4726f73866b69ee5ded8a1f4ff179806df99b1d36931  trf_part.gds
  1bacae1a49ed30fba346ccb2123596bb5e396a711a47e7aeb4fafa7d9301c940  trf_part.lef
  4ee26da4fe53b6fe54c79642e8483075de5479c993a3085ad18574436f1b23d3  trf_part.shift.fast.sdc
  ff8eb09e478e63e1ab9d02e1ad6445d5221d0bcb8c390bc75fef9dc9d768d059  trf_part.shift.slow.sdc
  e610e54f7e720b7e4b81ff0ec09f478a9d5aff03636a0ada6ae123f81f4865d2  trf_part.shift.typ.sdc
  b213028b84b68a453ac1bfe6b2a54c07feb461b51b4a798335502a01106542fb  trf_part.v
  1ceeb3da32bc6c82e54d5d8f510de75782427f290256f6201dc13ddee079101a  trf_part_fast.lib
  123df7ad193ace1e6beac68c66be81a97b279568ee9b183714f303cde07d7bb4  trf_part_fast.spef
  f0a69366c2be894cd4346200ed9dac78e303a58d5bb6effa9826ce23a613c9c9  trf_part_fast_derated.lib
  3d5686f5761b96d54960f5858f4302e601b6b8ae7f59b32cd9e1b289fd71dddc  trf_part_slow.lib
  5aae1ca91ce85f03def0a1287c6dc0ead7cb51f89c3312719d9537ac2a912575  trf_part_slow.spef
  baf6b4cc5e2ada9e94de68cbafb77bbe9571d248cfc56ab350659f39a30390d3  trf_part_slow_derated.lib
  e730a1bfee19139a5ace0bca354edf73392d964f2644e1af70df5d0595211fcf  trf_part_typ.lib
  25cd31e3fea5995a5cf0f58191c3515a00619706d7bf1fad0de0c4fd17eedb3b  trf_part_typ.spef
  3ffa609c3b61f76d227a3f9d4440e381e8893f63334fca773cfa195d7979bb1d  trf_part_typ_derated.lib
  5fdd2b722de7f476b7404a27d114512a547d37f7010f2f1a8be9b547ed9444d2  trf_top.clocks.sdc
  cebfaa5e34e05af71d0ffe41a863f398442bdc7320fdfb04ef0544f47660f567  trf_top.func.fast.sdc
  f4d6962e634bc32e038f9a6cec8c54cf4e8fbf3018efcdb34faacda4593e9be0  trf_top.func.sdc
  78e8e00abcc7c79779fd522f0c0fb91880a44942a3217458c4464ca5bbe9b624  trf_top.func.slow.sdc
  6edf119f646e4ec26d5e6cab9b0775449e7061d9949f9a4a03f9263fab8ddd80  trf_top.func.typ.sdc
  f5178e5fd6a1e9a38e8f16d5900b624d8943faedc16d25a11c837521c946d33d  trf_top.gds
  ece09e51b354ca148c16ab4c78aaa1625813425f26b85c1d6d762197d61b1be6  trf_top.lef
  1e6585c61f76925f08e0d4b124503ac70218285712aff545249874a5c738d59c  trf_top.shift.fast.sdc
  e4ad9c56b157b6e37e8ab896b3e329eb5bf5166efa184b3733d0ea48e66977d5  trf_top.shift.sdc
  346ff6945576a9e86ca90723559b3a8533759a5202eb4a555c2d835548291b57  trf_top.shift.slow.sdc
  80eefcf9535ea550737f3dd466972d7d01ef7999e993378829a3b1dc49ba13fa  trf_top.shift.typ.sdc
  fc716414f315a38e30636e558adb96190843c5c932f6076b93cded72ca720625  trf_top.v
  71a0effaf18bb880cd708c9aa2ad9ccfd0280d6426cc1770a5c1e0ad55d46917  trf_top_fast.spef
  5637baaaf529dd95864f71c99bcda2492d860f0d93fdb737fd33250a3a746620  trf_top_fast_derated.lib
  b909ede5fc0eace4111788a288091b54731f63e1208a375bba8dd2d62b2fa11a  trf_top_slow.spef
  6405b1355cae9fc7724b1bc945198a8086f08b38cbe74cb5b458b4ba76e38b94  trf_top_slow_derated.lib
  d6b019dfcaf510bcfc0ddf36674d7e53ccdfffc8ca23c2e4a0d6d8ce0fa97c6f  trf_top_typ.spef
  5bb0b9e8845e2d3ae506f13a4658bf19de34db52d4c4eef2a40e623585e3d13c  trf_top_typ_derated.lib

Known limits
------------

- Scan does not test the ``HODO_ONLY`` register of each partition or its five
  gates.
- The partition's timing views moved by up to 10.4 ps at slow
  (``cfg_rdata[20]``), 6.1 ps at typical and 3.3 ps at fast
  (``runs/eco-1.rst``).
- The top's ``frozen`` table starts from the release 1.1 netlist, because
  sign-off refuses a start DEF equal to the final one; the own check
  ``check-top-kept`` holds the top's DEF, netlist and database to release
  1.1's byte for byte.
- The flow's shift scene at the top reads setup about -30 ns with
  ``scan_en`` and ``test_mode`` free, where sign-off holds them and passes
  (``runs/top-shift-scene.rst``). The next all-layer build should hold them
  for setup in that scene.
- The limits of release 1.1 hold on (*Semois-TRF release 1.1*, Known
  limits).

Open items
----------

- The equivalence check of the placed partition passes with ``test_mode``
  held at 0 and held at 1; with ``test_mode`` free it ends without an
  answer, so a pulse on the clears while ``test_mode`` changes is not
  checked (``signoff/pending``, ``equivalence_test_mode_change``).
- Timing at the pads of a chip was not run.
- The kit's own deck was not run outside sign-off on the release GDS.
- ``make check-liberty`` was not run on release 1.2.
- The bench's bin with the hodoscope field missing has the calorimeter
  fields missing too (mask skew 0), so no case has the hodoscope field
  missing alone with ``HODO_ONLY`` set.
