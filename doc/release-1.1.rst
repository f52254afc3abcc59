Semois-TRF release 1.1
======================

Release 1.1 of the track-road finder is commit ``f85c389``. The figures in
this note come from the release run (``runs/release-1.1.rst``): a clean
checkout of ``7942d7e`` with an empty build folder, ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` for both levels and the project's own checks; then,
on the same build with the checkout moved to the release commit, ``make
own-checks``, ``make check-floorplan``, ``make handoff``, ``make
handoff-readback``, ``make check-liberty`` and ``make handoff-checksums``,
and ``signoff run --release`` at both levels. The release commit adds to
``7942d7e`` the figures that the recording run wrote, the open list without
the flat checks with fill, the own-check list with those four checks (which
it had left out), and the top's abstract in ``make handoff``; no layout stage
reads these files, and no stage ran again. The run built the partition
``part-14`` and the top ``top-28``.

What changed from 1.0
---------------------

The function, the RTL and the bench are those of release 1.0. The layout of
both levels changed:

- **Fill.** Both levels carry metal fill on Metal1 to TopMetal2 and Activ fill,
  drawn by the project's own tiled fill with the kit's rules, so that each
  level's GDS meets the kit's density rules on its own and the top's merged
  GDS with the partitions' fill in it (*Floorplan derivation*, Fill). The fill
  keeps off the clock nets, the pins, the SRAMs' outlines on Metal1 to Metal4
  and a keep-out from the signal wires. The partition fills TopMetal2 only in
  the lanes between the top's straps, which now stand at a pitch of 51.84 um,
  and the top draws no fill over the partitions.
- **Fill in the timing.** The ECO stages, the partition views that the top
  reads, the hand-off Liberty, parasitics and constraints, and ``make
  check-liberty`` all use the project's own extraction of the filled layout,
  with sign-off's rules and the fill as grounded metal, since sign-off's
  extractor skips fill (*Integration notes*, Parasitics). The own checks time
  both levels without and with fill side by side.
- **Fill before the last ECO.** Fill is drawn after detailed routing, the ECO
  stages start from the filled layout, and after each change only the fill
  round the changed nets is drawn again. The top's ECO ends with a repair on
  routes where setup is short (``top-28`` needed none) and a check of slew
  and load on the filled extraction.
- **Spare cells.** Both levels hold groups of spare cells for metal-only ECOs
  (*Semois-TRF specification*, Spare cells), and ``make spares-near`` lists
  the free spares of a kind nearest to a point.
- **Decap cells** fill gaps ahead of detailed routing.
- **Floorplan.** The top's east strip is 20.16 um wider and the west strip as
  much narrower, so the partitions stand at x = 111.84 um in place of 132.00
  um; the die and its outline are those of 1.0. The pin placer placed the
  ports again (*Integration notes*, Pins).
- **Reset trees** are kept as built through routing, with antenna diodes
  where needed.
- **Sign-off** judges the kit's density rules at both levels.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``trf_part`` (``part-14``)
     - ``trf_top`` (``top-28``)
   * - ``signoff run``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - Setup slack, slow, end of life
     - +1.077 ns
     - +0.159 ns
   * - Hold slack, fast
     - +0.090 ns
     - +0.053 ns
   * - Flat timing across the levels, sign-off's parasitics
     -
     - setup +0.156 ns, hold +0.029 ns, skew 0.492 ns slow and 0.395 ns
       fast, insertion 3.139 ns slow
   * - Flat timing with fill, the project's extraction
     -
     - setup +0.164 ns, hold +0.032 ns (+0.029 ns without fill), transition
       slack +0.050 ns, skew 0.490 ns slow and 0.403 ns fast, insertion
       3.205 ns slow
   * - Transition at every clock pin, with fill
     - 0.295 ns
     - 0.332 ns
   * - Density, global: Activ, GatPoly, Metal1 to Metal5, TopMetal1,
       TopMetal2
     - 36.55%, 22.75%, 39.84%, 37.96%, 36.26%, 44.43%, 47.18%, 26.95%,
       25.50%
     - 36.30%, 22.10%, 40.15%, 39.63%, 37.58%, 44.83%, 47.81%, 26.43%,
       40.25%, partitions included
   * - DRC (main and extra rules, density) and LVS
     - clean, matched
     - clean, matched
   * - Power on the workload
     - 5.60 mW
     - 35.7 mW, partitions included
   * - Own checks
     - all pass
     - all pass

The top is signed off on the partition of ``part-14``, whose own sign-off
run the top's checks name, and its flow read the partition's views written
on the partition's own extraction with fill. The density minimums are 35%
for Activ and Metal1 to Metal5, 15% for GatPoly and 25% for the top metals;
no 800 um window misses its minimum.

Views
-----

``make handoff`` on the release build collected the views in
``build/handoff/``: GDS, abstracts and netlists of both levels, derated
Liberty views at slow, typical and fast, the partition's views that go with
the top's netlist, parasitics at the three corners from the project's own
extraction with the fill as grounded metal, constraints for integration by
level, mode and corner, the project's constraints for reference, and the
clock-trunk report (*Integration notes*, Views and Parasitics). Every timing
view, the parasitics and the constraints for integration were written on
that extraction with fill, one corner a session. ``make handoff-readback``
read every view back in fresh sessions (33 lines, none failed); it did not
read the clock-trunk report or the project's own constraints, which source
the sign-off installation. ``make check-liberty`` passed at both levels at
slow and fast, within 10 ps. The checksums are those of the collection's
``SHA256SUMS``, which ``make handoff-checksums`` copied to
``doc/handoff-1.1.sha256``, where ``sha256sum -c`` can read them:

::

  062a6bd1cc0b85437435800e79ab1900c5a5aa37afe6fc0f0417bb76151cb8a6  clock_trunks.txt
  2bf1e99b32498594726c676e5384308a5f63b5d8099ba239952352ff3ec1c469  longlife.sdc
  eaa4afc87734d407df7a7b0bf913dc20cfef68f74dcfc4d63956cfcf7dddfeda  trf_part.func.fast.sdc
  2316b7ddbc4152328f5e5c48df109b677df46c2ef282403cd35d8189d0e9b8a7  trf_part.func.slow.sdc
  7439519b37746f97b967d50682d5ca445e606a31ab811c88dbe7cbb086b41749  trf_part.func.typ.sdc
  eab0d9799cfdeb62a6274f22b3ffea176006540df8afdf737fb265df8c6e0e93  trf_part.gds
  c6de06543fd859efe5b1577a93fe53c3f949f6c06cae26878dc1867667c9179d  trf_part.lef
  93f88da893e9d86df23b5bcfacb17bf881e9cb16fb09d7763294839f7a139a2b  trf_part.shift.fast.sdc
  0515c94e1bff1260ea56d6eac106d234f630ae00891a127d72a9f18e81bcf481  trf_part.shift.slow.sdc
  e610e54f7e720b7e4b81ff0ec09f478a9d5aff03636a0ada6ae123f81f4865d2  trf_part.shift.typ.sdc
  c863b13fac04f4ad885bd0f322942a4c4b3704a175723943a9078ddb082c5263  trf_part.v
  a740c8252f0322406b4f8e329447103e3d88a4b72aaca972a255b50acee9f8f9  trf_part_fast.lib
  ae263b4caf4970ee37aaeb3471b90751bacc43045e35a752b5255237cd997670  trf_part_fast.spef
  fb230e0bd59b6c836b4cbf772813195ed13330e17aa7fbd6ab228df284173b78  trf_part_fast_derated.lib
  a72cda445f473e5b7136a176dd9ea1b4ffde770f4ee583dcd314e90321a5992f  trf_part_slow.lib
  a920e9c63886e079255d01aaed54995f8ed06d6b239e05195b3050994163ba71  trf_part_slow.spef
  d84d97de21d6132311744823383f2b344d202ff022c4536f70638fd4d9b38739  trf_part_slow_derated.lib
  bfd1a05428cbbac2db0ed0d6324c0680a01cd60c33c5060245d04bd4365af0a6  trf_part_typ.lib
  85d02022e1d547cf54a4eeb356d3dcc47a7059584a30fcab148b20ce1c125b76  trf_part_typ.spef
  6bade4fe387a0ed23c4680e8089dc2b8bf5fe5a5ec911abf30bec92403b6607e  trf_part_typ_derated.lib
  5fdd2b722de7f476b7404a27d114512a547d37f7010f2f1a8be9b547ed9444d2  trf_top.clocks.sdc
  cebfaa5e34e05af71d0ffe41a863f398442bdc7320fdfb04ef0544f47660f567  trf_top.func.fast.sdc
  f4d6962e634bc32e038f9a6cec8c54cf4e8fbf3018efcdb34faacda4593e9be0  trf_top.func.sdc
  78e8e00abcc7c79779fd522f0c0fb91880a44942a3217458c4464ca5bbe9b624  trf_top.func.slow.sdc
  6edf119f646e4ec26d5e6cab9b0775449e7061d9949f9a4a03f9263fab8ddd80  trf_top.func.typ.sdc
  5ff0b0f62960e0489033db23c33f5ba372cc0cc785712ce5cf5bcf76164fa6e4  trf_top.gds
  ece09e51b354ca148c16ab4c78aaa1625813425f26b85c1d6d762197d61b1be6  trf_top.lef
  1e6585c61f76925f08e0d4b124503ac70218285712aff545249874a5c738d59c  trf_top.shift.fast.sdc
  e4ad9c56b157b6e37e8ab896b3e329eb5bf5166efa184b3733d0ea48e66977d5  trf_top.shift.sdc
  346ff6945576a9e86ca90723559b3a8533759a5202eb4a555c2d835548291b57  trf_top.shift.slow.sdc
  80eefcf9535ea550737f3dd466972d7d01ef7999e993378829a3b1dc49ba13fa  trf_top.shift.typ.sdc
  fc716414f315a38e30636e558adb96190843c5c932f6076b93cded72ca720625  trf_top.v
  3061e4488e7853fdbd09b7eda70a23b852d6b663ff3c3af187ad57819ea1e82a  trf_top_fast.spef
  2648923460d49a75b99d62b8b8247bf274259e8001993ee44976bba940bd378b  trf_top_fast_derated.lib
  a0dfd5f615b33535f64b2563dc507cc7ef52884fbfc89447384d1729fac96630  trf_top_slow.spef
  cfc322ec8627fd3b3d499a8cca9f93cbfce9119fe1ef97d616f4c8f04e0f7580  trf_top_slow_derated.lib
  ce8b9df48a0b443887fc77435fedd57686b6c572305a717ff9983a2286de0717  trf_top_typ.spef
  810ca29b0696dbe4fcf39ab5bede57e6ebb6fdd1885fc952fa22e55e882e4b8e  trf_top_typ_derated.lib

Known limits
------------

- The top's spare cells with their tie cells are 0.9% of its final cells,
  where its repair and hold cells count and each partition counts as one
  cell; against its synthesized cells they are 1.9% (the partition: 1.3% of
  its final cells, 1.5% of its synthesized cells).
- The top's ECO steers flat skew by the project's extraction with fill
  (0.507 ns at slow in its last reading); the flat check reads 0.492 ns on
  sign-off's parasitics and 0.490 ns with fill, so the margin to 0.6 ns is
  about 0.11 ns.
- The derated Liberty views carry the derates in their arcs, so a chip
  session must not derate these cells again. A Liberty arc takes one
  derate: the clock-to-output arcs take the cell derate on their wires
  too, so they are pessimistic by that difference on the wires' delay (at
  the top's slow corner up to 41.8 ps above the layout's figure between
  table points).
- The view step raised the top's setup tables behind long inputs by up to
  37.7 ps at slow (``mask_data[45]``) and two of the partition's by up to
  1.3 ps (``scan_in[3]``), since the model writer keeps an input wire at one
  delay; a timer that does the same reads these inputs that much
  pessimistic.
- Sign-off takes the kit's SRAMs and, at the top, the partitions as black
  boxes; the partitions are signed off in their own run. The kit's own deck
  was not run outside sign-off on the release GDS; on the GDS of
  ``top-16`` it had marked 3,072 off-grid shapes, all on Metal1 pin shapes
  inside the kit's SRAM macros.
- The pins of the top were placed again with the new east strip, so their
  positions differ from release 1.0 (*Integration notes*, Pins).
- The top uses 9,488 cells of its own against the plan's 15,000, with every
  specified function; nothing is padded.

Open items
----------

- The equivalence check of the placed partition passes with ``test_mode``
  held at 0 and held at 1; with ``test_mode`` free it ends without an
  answer, so a pulse on the clears while ``test_mode`` changes is not
  checked (``signoff/pending``, ``equivalence_test_mode_change``).
- Timing at the pads of a chip was not run.
- A metal-only change inside a partition needs the top's layout kept as it
  is and its GDS merged again with the new partition, which the flow does
  not do yet (*Integration notes*, Spare cells).
