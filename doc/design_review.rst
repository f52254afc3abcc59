Design review
=============

The plan was reviewed once before design work, against the requirements
alone, in three independent passes: ordinary operation, limits and mode
changes, and the budgets. Each finding below came with a worked failing case.
The plan was fixed before the RTL was written, and the specification holds
the fixes. The last column names the testbench run (``+test=NAME``) or the
layout run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 28 9 33 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Roads across a partition boundary are lost. Partition 1, anchor at
       local 30, middle offset +3, outer offset +6: slots 32 to 37 lay
       outside 0 to 31, the count was 2 against a threshold of 5, and no
       other partition held the anchor.
     - Serious
     - Each partition exchanges the nine edge positions of its superlayer 1
       to 5 masks with its neighbours through one top register, so slots run
       from -9 to 40.
     - ``boundary``: tracks across each internal boundary in both directions
       and at wires 0 and 127.
   * - A busy bin takes the next bin's queue entries (16 anchors of 8
       matches left 15 entries, and 7 of the next bin's 8 matches were
       lost), and late anchors got no attribute reads (2 of 6 scored while
       14 reads went unused).
     - Serious
     - Two queue banks by bin parity, admission only while a bin holds fewer
       unread entries than its window has reads left, every refused match
       counted, and the window moved to end four cycles after the last
       anchor's matches (eight since the second review below).
     - ``overload``: an overloaded bin then a light one (light bin
       unchanged, ``MATCHES_REFUSED`` equal to the refused matches), and a
       bin with matches only on its last anchors.
   * - Table access collides with bins still in the pipeline. An APB write
       13 to 22 cycles after run enable was cleared reached the attribute
       SRAM while a bin was still reading it.
     - Serious
     - An idle status (run enable clear and 64 cycles without an accepted
       beat). Tables and thresholds are accessible only when idle, the
       wrappers switch only then, and any other table access ends with
       ``pslverr`` and no effect.
     - ``idle``: clear run enable mid-traffic and write at once (error, no
       change, bins in flight unchanged), then write after idle (success).
   * - The west strip cannot carry four central slices: at least 440
       vertical wires through one cut of a 120 um strip with about 375
       usable tracks, and 2,530 flip-flops in it.
     - Serious
     - Slice at the pins: each partition's 96 ``hit_data`` pins and its
       slice unit sit beside it, and only the overlap bits and two control
       bits run along the strip.
     - The top's global-route congestion map and the pin-side check in CI
       (``scripts/check_floorplan.py``).
   * - A planned SRAM clock advance of 0.5 ns left 0.1 ns of the 0.6 ns flat
       skew target for 20,000 flip-flops in five trees.
     - Serious
     - No planned advance. SRAM input hold is met by delay cells, about 4%
       of cell area.
     - The flat skew and hold-buffer-area scripts, and sign-off slack at both
       corners on the routed levels.
   * - Run enable mid-bin and stale history. Enabling between beats 5 and 6
       put superlayer 3 to 5 wires into superlayer 0 to 2, and a restart
       fired layers on hits from before the hold-off.
     - Moderate
     - Run enable acts at bin boundaries, and a start clears the history,
       the assembly and the mask ring.
     - ``runenable``: run enable toggled mid-bin, and a restart after a bin
       with tracks.
   * - A short core reset re-performs an APB write that was reported as
       failed: after an 8 ns reset the request was still high, so the core
       performed the write again.
     - Moderate
     - A core-ready level that falls at reset and rises only after the core
       has seen the request low. Transfers start only while it is high and
       end with ``pslverr`` if it falls first.
     - ``corereset``: a one-cycle core reset at each phase of a write and a
       read.
   * - SRAM timing was quoted at a sharp clock edge. At a 0.45 ns edge the
       slow-corner hold is 1.18 to 1.25 ns and the derated clock-to-output
       5.85 ns.
     - Moderate
     - The specification quotes the figures at a 0.25 ns edge, and hold
       fixing is sized from the tree's real edge.
     - Sign-off slack at both corners on the routed partition.

Points left open by the plan and settled in the specification: the packing
of the candidate and road records, the outcome of a transfer cut by an APB
reset, the mask input's arrival window, and the top's 15 core-clock chains,
which are close to 450 flip-flops each.

Review of the floorplan change
------------------------------

Moving the calorimeter tables to the south strip, with the outline derived
from the synthesized areas, changed the plan, so it was reviewed once more
in the same way, by a pass that had no part in it. The pass worked the
cross-die paths, the strips' routing capacity and the outline arithmetic
against the top's routed layout (run ``top-7``).

.. list-table::
   :header-rows: 1
   :widths: 28 9 33 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The calorimeter read registers are not at the table pins. The placer
       pulls them toward the configuration read-back, up to 864 um from
       ``A_DOUT``: 0.349 ns of wire plus 0.567 ns of late table clock
       against 0.876 ns available gave -0.040 ns at the slow corner on nine
       endpoints.
     - Serious
     - Proposed: place the 64 read registers in the rows beside each
       table's output pins before global placement. Done instead: the ECO
       stage clocks the tables' branch earlier (run ``top-9``), and the
       registers still stand away from the pins.
     - Sign-off slack at the top: these paths meet timing in ``top-10`` and
       ``top-12``, whose one open setup path is the configuration
       read-back.
   * - The pipeline table still placed the calorimeter steps in the east
       strip.
     - Minor
     - The table now names the south strip for the reads and read
       registers.
     - This document and the specification.

Every other case worked passed: merge to table address (+1.74 ns), match and
trigger counts (+0.61 ns), road outputs (+0.75 ns), mask inputs (+0.46 ns),
hodoscope broadcast (+1.11 ns), configuration data to partition 3
(+0.45 ns), the partition interfaces (+3.8 ns and more), the east strip's
routing (about 92% of its raw track capacity, no overflow from ``top-4``
on) and the outline (1.5002, 52.0%, 37.8 um channels). The top's own clock
skew of 0.801 ns, from the mask-ring registers to a gated branch, is over
the 0.6 ns target and stands in the open items.

Second review of the plan
-------------------------

A second reading of the plan against the requirements, with nothing run,
gave six cases. Each got a directed test or an own check on the design as
it stood. Three failed there and were fixed at the cause, and three held
already.

.. list-table::
   :header-rows: 1
   :widths: 28 9 33 30

   * - Failing case
     - Severity
     - Outcome
     - Covered by
   * - A core reset that falls between clock edges clears the registers
       that drive the SRAM address, enable and port select at once, inside
       the macro's setup and hold window, so stored words can be disturbed
       although the plan keeps the tables over a core reset.
     - Serious
     - Fixed. The core reset is synchronized on both edges. The SRAM
       enables go off on the second edge after the pin falls and the
       registers clear one edge later, so every macro pin moves only at a
       clock edge.
     - ``corereset``: resets that fall between clock edges during
       dictionary reads and during table writes, then the tables read
       back. The own SRAM-pin check flagged 828 pin changes between edges
       on the old design and none now.
   * - Masks carry no bin number, so a missing mask could shift every
       later mask by one bin, and a mask before the start could be taken
       for the first bin.
     - Serious
     - Held. Arrival windows are tied to bin completion, the ring
       advances once per completed bin with or without a word, and the
       start clears what came before it.
     - ``masks``: the missing mask of bin 11 at skew 0, bin 12 starting
       one cycle after bin 11 completes, and a word before the starting
       beat.
   * - After a short hold-off the partitions could OR the first new bin
       with hits from before it, since they have no run or start input.
     - Serious
     - Held. Every start sends the start marker on the slice bus, and the
       partitions clear their history on it.
     - ``runenable``: run enable cleared for 32 cycles, with hits before
       the hold-off that would complete segments of the first new bin.
   * - APB byte strobes could be lost, so a partial write would erase the
       other road of a dictionary half.
     - Moderate
     - Held. A write with ``pstrb`` other than 1111 ends with ``pslverr``
       and leaves the word unchanged.
     - ``registers``: a half-word write with ``pstrb`` 0011 over
       0x11223344 in the dictionary, attribute and calorimeter tables and a
       trigger register, read back unchanged.
   * - The last anchor's matches lose reads. With reads ending four cycles
       after the last anchor's matches, only four of its eight matches
       entered an empty queue, although earlier reads had gone unused.
     - Serious
     - Fixed. The read window and every later step move four cycles later
       (reads in cycles 18 to 33, latency 53), so every anchor keeps at
       least eight reads.
     - ``overload``: only the last of 16 anchors matches, with all eight
       roads and the best ones late in road order. The old design refused
       four of them.
   * - The block can turn idle with a bin still open. Its later beats are
       still accepted, idle falls, and a table write admitted while idle
       finds the SRAM back on its functional port.
     - Serious
     - Fixed. A bin still open when the block turns idle is abandoned in
       the same cycle, and its later beats are ignored and counted.
     - ``idle``: run enable cleared after beat 5 and a pause of 70 cycles,
       then a table write and read-back between the late beats.

Review of the fill and spare-cell plan
--------------------------------------

A review of the plan for release 1.1, fill at both levels and spare cells
for metal-only ECOs, gave five cases. Each is covered by a stage of the
flow, a sign-off check or an own check on the runs ``part-11`` and
``top-20``, and again in the release 1.1 run (``part-14`` and ``top-28``).
Until the release commit, ``make own-checks`` left out the four
``check-flat-fill-*`` checks, since their list was set after the own-check
list read it; they had been run by name on the runs that name them, and the
release run ran them within ``make own-checks``.

.. list-table::
   :header-rows: 1
   :widths: 28 9 33 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The partition's TopMetal2 fill meets the top's TopMetal2 straps, or
       the top draws fill over a partition. Either is a short or a spacing
       fault that only the merged GDS shows.
     - Serious
     - The partition fills TopMetal2 only in lanes between the straps, at
       4.9 um from them, and its abstract obstructs the lanes. The straps
       stand at a pitch of 51.84 um, 14 to the partitions' pitch, so that
       all four partitions see them at one phase, and the top's floorplan
       stops on any other pitch. The top draws no fill over a partition's
       outline on any layer.
     - The top's sign-off DRC on the merged GDS (TopMetal2 spacing and the
       fill rules) and sign-off's routing trace, which counts fill inside a
       partition's obstruction as a short.
   * - A spare flip-flop that cannot be touched stops the tree builder.
     - Serious
     - Only the combinational spares and the clock gate are kept by
       ``dont_touch``. The spare flip-flops stay free, with ``CLK`` on
       ``clk`` as ordinary sinks of the tree, and are kept off the scan
       chains by name. Their inputs are constant, so hold repair has no path
       to them.
     - The tree stage's sink count (24 and 16 more than release 1.0), the
       scan stitching's report, which leaves them out, and sign-off's
       ``clocks`` check.
   * - Fill drawn after the last ECO, so that no repair sees it.
     - Serious
     - The ``fill`` stage runs right after detailed routing, and the ECO
       starts from the filled layout. After the ECO only the fill round the
       changed nets is removed and drawn again, with the same keep-outs.
     - The stage order of the flow (``5_3_fill`` ahead of ``6_1_eco``),
       the ECO's timing on the extraction with fill, and
       ``check-fill-overlap`` on each level's final DEF.
   * - Hold judged only without fill. Fill can slow a capture branch more
       than its launch branch.
     - Moderate
     - Hold is judged on the extraction with fill and on the one without.
     - ``check-flat-fill-*``, which print both figures side by side and
       fail on either.
   * - Hand-off views taken without the fill, so that the chip times the
       block faster than it is built.
     - Serious
     - The partition's views for the top, the hand-off Liberty and the
       SPEF come from the extraction with fill, with sign-off's rules and
       corners.
     - ``make handoff`` and ``make check-liberty``, which compares the
       hand-off Liberty with the routed netlist on that extraction.
   * - Release 1.2 drawn over a base that make rebuilt from changed
       inputs. A change to a flow library, constraint or fill script that a
       release 1.1 stage hashes rebuilds the partition, and the ECO's metal
       then lands on a layout whose base masks were never made.
     - Serious
     - The ECO's scripts, patches and fill steps live in ``eco/`` and
       ``mk/eco.mk``, which no release 1.1 stage reads. Every ECO step
       depends on a gate that stops unless both rebuilt release 1.1 GDS files
       have the checksums of the release 1.1 hand-off list.
     - ``scripts/base_gate.py``, which its tests show failing on a file with
       one byte changed, a missing file and a name absent from the list; the
       gate's line in the release 1.2 run.
   * - The fill redraw after the ECO changes layers that the ECO did not
       route on. The flow's fill step clears and redraws all seven metals
       round a changed net, so Metal4 to TopMetal2 would change too.
     - Serious
     - The ECO's layer set (Metal1 to Metal3 with Via1 and Via2) is chosen
       first. Only nets that release 1.1 routes on those layers are touched,
       and fill is taken out and drawn again only on them, in windows along
       the new wires.
     - ``make check-masks`` (changed masks exactly the layer set) and
       sign-off's ``frozen`` check, which keeps Via3 to TopMetal2 of the
       partition.
   * - A metal-only claim that no check of the masks supports. Sign-off's
       ``frozen`` check reads the database, where Activ fill does not exist
       and the partition is a black box at the top.
     - Serious
     - An own check compares the ECO's partition GDS and the merged top GDS
       with the release 1.1 GDS layer by layer and datatype by datatype.
     - ``make check-masks``; its tests fail on an added Activ shape and a
       moved cell.
   * - An all-layer fallback released under a metal-only name, when the
       spares or the router cannot reach part of the change.
     - Moderate
     - The README and the release note call release 1.2 metal-only only
       while the mask comparison passes. A fallback would drop
       ``base_layers`` from the ECO's ``[frozen]`` table with its reason and
       list the base masks that change.
     - ``make check-masks`` and the ``frozen`` item ``base_layers`` in the
       release 1.2 run.
   * - A revision bump to tell release 1.2 from 1.1. A new ``ID`` value changes
       the top's read-back multiplexer, which is on the top's critical path,
       and the top's RTL and layout would no longer be frozen.
     - Serious
     - ``ID`` stays 0x54524601. Software writes 4 to ``HODO_WINDOW`` while
       idle and reads it back (4 on release 1.2, 0 on 1.1).
     - The release 1.2 bench's ``registers`` run, and the top's ``frozen``
       check, which keeps its netlist and logic.

Failing cases of the release 1.3 change
---------------------------------------

Release 1.3 mends the mask ring's read against a clear of run enable by a
metal-only ECO of the top. Each case below is covered by a test, a gate of
the ECO's make rules or a check of its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 28 9 33 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A run-enable gate one cycle ahead of the state that it clears. The
       ring refused the word of the first cycle with run enable clear, but
       a copy in that cycle still read the entries, which cleared only at
       its end.
     - Serious
     - Both present terms are qualified with ``run_sampled``. Bin
       acceptance and the start flag read ``run_sampled`` in the same cycle
       as the state that they change.
     - The ring sweeps of the ``masks`` run, which fail on the release 1.2
       RTL, and the faults ``eco_ring_hodo_ungated`` and
       ``eco_ring_calo_ungated``.
   * - A cycle-exact case whose input the bench times only within a window.
       A sweep that moves the bin one cycle a run can still skip the one
       cycle that shows the fault, since the write's landing moves with
       the ``pclk`` phase, and then passes on the faulty RTL.
     - Serious
     - The writes of a sweep are due 1000 core cycles (357 ``pclk`` cycles)
       apart, so all land alike, and the bins cover the whole landing
       window. Each swept bin allows either outcome of the rule, the same
       for both beats.
     - The generator's check of each sweep, the short-sweep case of
       ``tests/test_cases_current.py``, and the ``masks`` run failing on
       the release 1.2 RTL.
   * - The ECO's new load on the ring's critical paths. The path from
       ``start`` through ``stale_copy`` had 0.23 ns of setup slack at the
       slow corner, and ``run_sampled``, 500 um from the nearest spares,
       drives bin, slice and counter paths with about 0.3 ns. A branch of
       ``run_sampled`` to the spares gave -0.549 ns (flat, with fill).
     - Serious
     - The gates sit on the ``start_recent`` input of the same OR, whose
       path had 1.46 ns, and a spare flip-flop beside them registers run
       enable as ``run_sampled`` does, from a copy of ``run_enable`` with
       3.3 ns of slack, so ``run_sampled`` takes no new load.
     - Sign-off's ``slack``, ``rtl`` and ``equiv`` checks of
       ``trf_top_ring`` and the own flat timing with fill (+0.164 ns, as in
       release 1.2).
   * - A change to the scripts that both levels' ECOs share moves the
       release 1.2 partition's routes, so that release 1.3 no longer holds
       the release 1.2 partition.
     - Serious
     - The top's ECO starts only if the rebuilt release 1.2 partition GDS
       and top GDS have the release 1.2 list's checksums.
     - ``scripts/base_gate.py`` on the release 1.2 list, which stopped the
       build once, when every net of one pin was held as special wiring.
   * - A router marker on a changed net among the tens of thousands that
       the held wiring gives in the scratch layout.
     - Serious
     - The splice step fails on any marker that names a changed net.
     - ``tests/test_splice_markers.py``, and the splice lines of both
       levels in the release 1.3 build.
