Semois-TRF release 1.3
======================

Release 1.3 is the release 1.2 masks with a metal-only ECO of the top's own
logic. Every base layer of both levels is that of release 1.1, the
partitions are those of release 1.2, and the masks that change at the top
are Metal1, Via1, Metal2, Via2 and Metal3.

The figures in this note come from ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` at commit ``1c4ba37`` on a build folder whose release
1.1 base and release 1.2 partition passed their checksum gates, and from
``make handoff``, ``make handoff-readback`` and ``make handoff-checksums`` on
the same layouts (``runs/eco-2.rst``). The release bars (``signoff run
--release``) were not run on release 1.3, and no release run from a clean
checkout was made.

The change
----------

A clear of run enable whose core-side update lands in cycle 2 of a bin left
that bin the mask word of cycle 1 (at ``MASK_SKEW.HODO`` 1, the word of
entry ``n - 1``), where both of its fields should have been missing. The
ring refused the word of the first cycle with run enable clear, but a copy
in that cycle still read the ring's entries, which cleared only at the end
of the cycle. Both present terms of the ring are now qualified with
``run_sampled``, so bin ``n`` takes its fields only if run enable is still
set in its cycle 2 (*Semois-TRF specification*, Masks and deskew). No
other behaviour, port, register or latency changes, and ``ID`` stays
0x54524601. Releases 1.1 and 1.2 keep the old behaviour.

The RTL change is ``eco/mask_ring.patch``, applied with ``eco/rtl.patch``
(release 1.2) to a copy of the frozen RTL. ``make`` still rebuilds the
release 1.1 database, and ``make signoff`` builds release 1.2's partition and
release 1.3's top on it (``mk/eco.mk``). The top's ECO starts only if the
rebuilt release 1.2 partition and top GDS files have the release 1.2
checksums.

Changed masks
-------------

``make check-masks`` compares the partition GDS with release 1.1's and the
top GDS with release 1.1's and release 1.2's, layer by layer and datatype by
datatype.

.. list-table::
   :header-rows: 1

   * - Layer
     - ``trf_part``
     - ``trf_top`` against release 1.2
   * - Metal1, Via1, Metal2, Via2, Metal3 (drawing and fill)
     - unchanged against release 1.2
     - changed, in the top's own area
   * - Via3 to TopMetal2, every datatype
     - unchanged
     - unchanged
   * - Activ and its fill, GatPoly, Cont, pSD, NWell and every other base
       layer
     - unchanged
     - unchanged

The new wires are 1,628 um long (Metal1 14 um, Metal2 447 um, Metal3
1,167 um) with 154 vias, on nine nets of the top. Fill on Metal1 to Metal3
was taken out where they came near it and drawn again along them (125
shapes out, 72 in). The partition GDS is release 1.2's byte for byte.

.. image:: images/trf_top_eco.png
   :width: 600
   :alt: The top's new wires (highlighted) from the ring's gates in the channel between partitions 1 and 2 to spare group 10 in the east strip

Spares used
-----------

Three spares of the top's group 10 (*Semois-TRF specification*, Spare cells):

.. list-table::
   :header-rows: 1

   * - Instance
     - Place (um)
     - Use
   * - ``spare_g10_flop_0``
     - 2002.1, 1731.2
     - copy of ``run_sampled``: ``D`` and ``SCD`` from ``u_cfg.run_enable``
       (through ``net6667``), ``SCE`` on its tie, core reset, ``clk``
   * - ``spare_g10_inv_1``
     - 1978.1, 1731.2
     - inverted ``start_recent``
   * - ``spare_g10_nand2_1``
     - 1980.5, 1735.0
     - ``start_recent`` or not run enable, into the ring's ``stale_copy``
       (``remap14712/A``)

``run_sampled`` itself takes no new load, since its bin, slice and counter
paths have about 0.3 ns of setup slack at the slow corner
(``runs/eco-2.rst``). Free spares left at the top, by kind: 31 inverters,
31 NAND2, 32 NOR2, 16 ``a21oi``, 16 multiplexers, 16 buffers, 15 flip-flops
and 16 clock gates. The partitions' spares are as release 1.2 left them.

The copy of ``run_sampled`` is a spare flip-flop off the scan chains, so scan
does not test it, the branch of ``run_enable`` into it or the two gates of
the read (*Semois-TRF specification*, Clocks, clock gating and scan).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``trf_part_eco`` (``part-14`` with ``eco-1``)
     - ``trf_top_ring`` (``top-28`` with ``eco-2``)
   * - ``signoff run``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks
   * - ``frozen``
     - as release 1.2, against the release 1.1 DEF
     - ports, pins, pin order, outline, placement, base layers, clock tree
       and Via3 to TopMetal2 unchanged against the release 1.1 DEF
   * - Goals: cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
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
   * - DRC (main and extra rules, density) and LVS
     - clean, matched
     - clean, matched (Metal3 density 37.56%)
   * - Power on the workload
     - 5.60 mW
     - 35.7 mW, partitions included
   * - Bench, coverage (lines, branches), mutants (all, control)
     - pass; 100%, 100%; 96.7%, 75%
     - pass; 99.8%, 99.7%; 93.3%, 90%
   * - Faults planted in the changed lines
     - 6 of 6 caught by the bench
     - 2 of 2 caught by the bench
   * - Own checks on the ECO layouts
     - all pass
     - all pass

The top's ``levels`` check read the partition's run (SIGNOFF PASS). The
own checks (``make eco-checks``) are those of release 1.2 without
``check-top-kept``, with the top's masks compared with release 1.2 as well
as release 1.1.

Views
-----

``make handoff`` collected 39 files as for release 1.2, and ``make
handoff-readback`` read them back (33 lines, none failed; the clock-trunk
report and the project's own constraints were not read). The top's abstract
gives the same 873 pins, obstructions and size as release 1.1's
(``eco/same_abstract.py``). Against release 1.2 the partition's files are
the same but for the parasitics, whose SPEF files carry the date of their
writing. At the top the GDS, netlist, abstract file (its supply pins come
first; the content is release 1.1's), derated Liberty views, parasitics and
the typical-corner constraints for integration are new. The checksums are in
``doc/handoff-1.3.sha256``::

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
  b8fcb8e20e009496c9b4b360ae7c63d06dfd37613b62544aef7f1b064da3d309  trf_part_fast.spef
  f0a69366c2be894cd4346200ed9dac78e303a58d5bb6effa9826ce23a613c9c9  trf_part_fast_derated.lib
  3d5686f5761b96d54960f5858f4302e601b6b8ae7f59b32cd9e1b289fd71dddc  trf_part_slow.lib
  a193b7cea576e0ada52b12a46d900727a587eba110792a9ad0561fad8f8a019a  trf_part_slow.spef
  baf6b4cc5e2ada9e94de68cbafb77bbe9571d248cfc56ab350659f39a30390d3  trf_part_slow_derated.lib
  e730a1bfee19139a5ace0bca354edf73392d964f2644e1af70df5d0595211fcf  trf_part_typ.lib
  e317ba8bcb92b8f022489bcac23bda95efa6bf9691695bb07686f84ef1628ba5  trf_part_typ.spef
  3ffa609c3b61f76d227a3f9d4440e381e8893f63334fca773cfa195d7979bb1d  trf_part_typ_derated.lib
  5fdd2b722de7f476b7404a27d114512a547d37f7010f2f1a8be9b547ed9444d2  trf_top.clocks.sdc
  cebfaa5e34e05af71d0ffe41a863f398442bdc7320fdfb04ef0544f47660f567  trf_top.func.fast.sdc
  f4d6962e634bc32e038f9a6cec8c54cf4e8fbf3018efcdb34faacda4593e9be0  trf_top.func.sdc
  78e8e00abcc7c79779fd522f0c0fb91880a44942a3217458c4464ca5bbe9b624  trf_top.func.slow.sdc
  db799f8db85ea4ae4bf619e3508a5b46159559362cd0ba4586a526877ef5e746  trf_top.func.typ.sdc
  a4f3ba58de95d7bc962361f3a628987084ee506b8e9a114f851a0fc2cf895490  trf_top.gds
  4dd58689ed2f1adc68c758bced25ae6632efdcb9192e57ce5e6c55405aed5ba0  trf_top.lef
  1e6585c61f76925f08e0d4b124503ac70218285712aff545249874a5c738d59c  trf_top.shift.fast.sdc
  e4ad9c56b157b6e37e8ab896b3e329eb5bf5166efa184b3733d0ea48e66977d5  trf_top.shift.sdc
  346ff6945576a9e86ca90723559b3a8533759a5202eb4a555c2d835548291b57  trf_top.shift.slow.sdc
  0eccb26fc19575b69e5bc9360a16556dc41ca310f33e46aa492a73eb8706c149  trf_top.shift.typ.sdc
  f394e6c576e2247d61408a663e1d04ff3146d0b320f683b1083c49a2d1de6da3  trf_top.v
  b0cfd9118a0601e6167fc73ac5638beae4b393a60c6005829f663d2fdab115c0  trf_top_fast.spef
  c0d207898b74e1b31b864cb021df66f3b2a2958d9bffd45f8a258c2599318708  trf_top_fast_derated.lib
  a46a732d4cadc70e0e5bc9db727997e22d9b6946e2e325a82301c3f080272195  trf_top_slow.spef
  da6bb46c1d2208883204919182fbe50a181ac9c73611dfd7ff1aa4dcd3c273a3  trf_top_slow_derated.lib
  7811ebeff29a15411d0e88a1c73211410ff1dd87926750e6c1cbcc1bc2e76bcd  trf_top_typ.spef
  a03173859dd2bf58a52526779874ca8afb4aeb5c1c6bc186b8eb372290b791ab  trf_top_typ_derated.lib

Known limits
------------

- Scan does not test the copy of ``run_sampled`` at the top or its two
  gates, nor each partition's ``HODO_ONLY`` register and its five gates.
- The bench's case of a clear in cycle 2 relies on the nominal clocks, at
  which every write of a sweep lands alike (*Testbench*, Known gaps).
- The limits of releases 1.1 and 1.2 hold on (*Semois-TRF release 1.2*,
  Known limits), except that the top is no longer kept byte for byte.

Open items
----------

- The release bars and a release run from a clean checkout.
- The equivalence check of the placed partition with ``test_mode`` free
  (``signoff/pending``, ``equivalence_test_mode_change``).
- Timing at the pads of a chip, the kit's own deck outside sign-off, and
  ``make check-liberty`` on releases 1.2 and 1.3.
