Semois-TRF specification
========================

Semois-TRF finds track roads in one drift-chamber sector of the trigger
processor ASIC. Hits arrive from the link deserializers on the west side,
four identical partitions (``trf_part``) find segments and match them against
a road dictionary, and the top (``trf_top``) merges their candidates, checks
them against the calorimeter and forms 16 trigger bits for the coincidence
stage on the east side. The block runs on one core clock ``clk`` at 140 MHz
(7.14 ns). Its APB4 slave runs on its own asynchronous 50 MHz clock ``pclk``.
The block is implemented on IHP SG13G2 and signed off at end of life.

The grouping of roads by inner anchor and the shift-invariant road match
follow *Online trigger system to select particles generated in high
multiplicity environments* (Methods and Materials). The segment finder and
the road dictionary follow *The CLAS12 Trigger System* (section 3.3.3, Drift
Chambers), including its 4-of-6 layer segment threshold and its 5-of-6
superlayer road threshold.

Ports, registers and the outcome of colliding requests are given in the
interface specification (*Semois-TRF interface*). This document gives the
function, the formats, the pipeline and the physical plan.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Estimated cells
     - Cell ceiling
     - Macros
   * - Partition (hardened)
     - ``trf_part``
     - ``u_part0`` (south) to ``u_part3`` (north)
     - 17,000 each
     - 34,000
     - ``u_dict0``, ``u_dict1`` (64x64), ``u_attr`` (256x32)
   * - Top
     - ``trf_top``
     - 
     - 9,500 own
     - 30,000
     - ``u_calo_inner``, ``u_calo_outer`` (256x32)

The estimate is the planned size of the synthesized netlist. The ceiling is
the largest synthesized size that this specification accepts. It is twice
the first estimates of 17,000 and 15,000 cells, because synthesis settings
alone move the count by about half, and sign-off judges the count against
it. The top was first estimated at 15,000 cells. It synthesizes to 9,488
cells with every function of this specification in it, so its estimate is
the measured size. Nothing was added to reach the first figure and nothing
was left out.

All four partitions are the same module with no parameter override. The
sizing parameter ``HISTORY_DEPTH`` (bins of hit history, 1 to 3) is in the
package ``trf_pkg``. Every SRAM is an ``RM_IHPSG13_1P_*_c2_bm_bist`` macro
behind a wrapper (``trf_sram_64x64``, ``trf_sram_256x32``). Clock gates
(``trf_clock_gate``) and synchronizers (``trf_sync``, ``trf_reset_sync``,
``trf_core_reset``) are wrapped too.

Notation
--------

Cycle numbers count core clock cycles. Cycle 0 of a bin is the cycle in
which its last hit beat (beat 11) is present at the pins with ``hit_valid``
high. A value "in cycle n" is present at the named pins during cycle n and
is sampled by the rising edge that ends it. Wire positions count from 0.
Signed offsets are two's complement.

Hit input and bins
------------------

A time bin is 12 beats of 384 bits on ``hit_data``. Beat ``b`` (0 to 11)
carries superlayer ``b/2``, layers ``3*(b%2)`` to ``3*(b%2)+2``. Within a
beat, bit ``128*l + w`` is wire ``w`` (0 to 127) of the beat's layer ``l``
(0 to 2). ``hit_sob`` marks beat 0. A beat is any cycle with ``hit_valid``
high. The beats of a bin may have gaps, but the twelfth beats of two completed
bins are at least 16 cycles apart, whatever abandoned bins lie between them.
The block relies on that spacing and does not check it.

Bin acceptance
~~~~~~~~~~~~~~

Triggers are held off by the run enable (``CONTROL.RUN``), which acts at bin
boundaries:

- A beat with ``hit_sob`` high starts a new bin when run enable is set in
  that cycle. The following 11 beats belong to that bin, whatever run enable
  does meanwhile, so a bin in progress is always completed.
- A beat with ``hit_sob`` high while run enable is clear starts nothing.
- A beat that belongs to no bin is ignored and counted (``BEATS_IGNORED``).
  This covers beats while run enable is clear, beats before the first
  ``hit_sob``, and beats after the twelfth of a bin.
- A ``hit_sob`` before the twelfth beat of the current bin abandons that bin.
  The slices already sent to the partitions enter their hit history as those
  of any bin, and the abandoned bin gives no road output.
- Accepted bins, abandoned ones included, are numbered from 0 after a core
  reset and counted in ``BINS``. The low 8 bits of that number are the bin
  tag in the road output.

A start is the first accepted bin after run enable has been clear (or after
a core reset). A start clears the hit history in the partitions, the
superlayer assembly and the mask ring, so no hit or mask from before a
hold-off is used. The mask ring is also held empty for as long as run enable
is clear. While the core is in reset, and while run enable is clear, hit and
mask beats are ignored.

Slicing
~~~~~~~

The top slices at the pins. Partition ``p`` (0 to 3) covers wires ``32p`` to
``32p+31``. The 96 bits of those wires in the three layers of a beat enter on
the west edge beside partition ``p``, where its slice unit registers them.
On an even beat the unit holds layers 0 to 2 of the superlayer. On the odd
beat it adds layers 3 to 5 and sends the partition one slice of 6 layers by
36 wires. Bit ``36*l + i`` of ``sl_data`` is layer ``l`` (0 to 5), wire
``32p - 2 + i`` (``i`` = 0 to 35). Wires outside 0 to 127 are 0. The two
overlap wires per side come from the neighbouring slice units.

.. list-table:: Slice bus
   :header-rows: 1

   * - ``sl_valid``
     - ``sl_index``
     - Meaning
   * - 1
     - 0 to 5
     - ``sl_data`` holds the slice of that superlayer of the current bin
   * - 1
     - 7
     - Start: the partition clears its hit history. ``sl_data`` is 0.
   * - 0
     - any
     - Nothing

The slice of beat pair ``(2s, 2s+1)`` is on the bus two cycles after beat
``2s+1`` is at the pins, so superlayer 5 of a bin is on the bus in cycle 2.
The start marker is on the bus two cycles after the beat 0 that starts the
run.

Hit history
~~~~~~~~~~~

A partition keeps ``HISTORY_DEPTH-1`` earlier slices of each superlayer.
When slice ``s`` of a bin arrives, a layer fires at a wire if that wire was
hit in this slice or in any of the stored slices of superlayer ``s``. The
slice is then stored as the newest and the oldest is dropped. The start
marker clears every stored slice. ``HISTORY_DEPTH`` is 3, so a partition
keeps two earlier slices of each superlayer.

Segments
--------

For each superlayer, each anchor position ``w`` (0 to 31, a wire of layer 0)
and each slope class ``k`` (0 to 3), layer ``l`` is looked at on wire
``w + d(k, l)``:

.. list-table:: Slope patterns, offset ``d(k, l)`` in wires
   :header-rows: 1

   * - Class
     - Layer 0
     - Layer 1
     - Layer 2
     - Layer 3
     - Layer 4
     - Layer 5
   * - 0 (straight)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 1 (rising)
     - 0
     - 0
     - +1
     - +1
     - +2
     - +2
   * - 2 (falling)
     - 0
     - 0
     - -1
     - -1
     - -2
     - -2
   * - 3 (staggered)
     - 0
     - +1
     - 0
     - +1
     - 0
     - +1

Wire ``w + d`` is slice bit ``36*l + w + d + 2``. A segment exists at
``(w, k)`` when at least 4 of the 6 layers fire there.

- Superlayer 0 gives the anchor vector, 128 bits. Bit ``4*w + k`` is set when
  a segment exists at ``(w, k)``.
- Superlayers 1 to 5 each give a 32-bit segment mask. Bit ``w`` is set when a
  segment exists at ``w`` for any class.

Mask edges
~~~~~~~~~~

A road that crosses a partition boundary is still matched by the partition
that holds its anchor. To that end each partition sends the nine lowest and
nine highest positions of its superlayer 1 to 5 masks to its neighbours:
bit ``9*(s-1) + i`` of ``edge_lo_out`` is mask ``s`` position ``i``, and of
``edge_hi_out`` mask ``s`` position ``23 + i`` (``s`` = 1 to 5, ``i`` = 0 to
8). The top passes them through one register: ``edge_lo_in`` of partition
``p`` is ``edge_hi_out`` of partition ``p-1`` one cycle earlier, and
``edge_hi_in`` of partition ``p`` is ``edge_lo_out`` of partition ``p+1``.
Partition 0's ``edge_lo_in`` and partition 3's ``edge_hi_in`` are 0.

A partition then sees each of its masks ``s`` = 1 to 5 over positions -9 to
40: -9 to -1 from ``edge_lo_in`` (position ``i - 9`` is bit ``9*(s-1) + i``),
0 to 31 of its own, and 32 to 40 from ``edge_hi_in`` (position ``32 + i``).

Anchors and dictionary
----------------------

Up to 16 anchors per bin are issued, one per cycle, in increasing order of
``4*w + k``. Further anchors are dropped and counted (``ANCHORS_DROPPED``).
Each issued anchor reads both dictionary banks at address
``{k[1:0], w[4:1]}``, so a word serves an anchor zone of two wires and one
slope class. Each issued anchor tests eight roads and adds 8 to
``ROADS_TESTED``. 16 anchors by 8 roads by 4 partitions gives 512 roads
tested per bin, and the dictionary holds 4 x 2 x 64 x 4 = 2,048 roads.

.. list-table:: Dictionary word (64 bits, four roads)
   :header-rows: 1

   * - Bits
     - Field
   * - ``16r+3 : 16r``
     - Middle offset of road ``r`` (signed, -8 to 7)
   * - ``16r+7 : 16r+4``
     - Outer offset of road ``r`` (signed, -8 to 7)
   * - ``16r+15 : 16r+8``
     - Road class of road ``r``. Class 0 marks an empty slot.

Bank 0 holds roads 0 to 3 of an anchor and bank 1 roads 4 to 7.

Slot check
~~~~~~~~~~

Offsets count from the anchor position ``a``, so a road matches the same way
at every position. A superlayer confirms a road when its mask has a bit set
within one wire of the slot (at slot - 1, slot or slot + 1):

.. list-table::
   :header-rows: 1

   * - Superlayer
     - Slot
   * - 1
     - ``a``
   * - 2 and 3
     - ``a + middle``
   * - 4 and 5
     - ``a + outer``

The anchor counts as one superlayer, so the superlayer count is 1 to 6. A
road matches when its class is not 0 and its count is at least the match
threshold (``MATCH_THRESHOLD``, 5 after reset). Slots lie between -9 and 39,
inside the range that the mask edges cover.

Candidate queue
---------------

Matches enter one of two 16-entry queue banks, one per bin parity, so a busy
bin never takes the next bin's entries. The matches of one anchor enter in
road order (0 to 7), and anchors enter in issue order. The attribute table is
read once per cycle in a fixed 16-cycle window per bin (cycles 18 to 33).
Each read takes the oldest unread entry of the bin's bank, if there is one.

A match is admitted only while its bin holds fewer unread entries than its
window has reads left after the cycle of admission. Unread entries are
counted after the read of the same cycle and include the earlier matches
admitted in that cycle. For a match admitted in cycle ``t`` the reads left
are ``min(16, 33 - t)``. This is the largest admission for which every
admitted match is still read. Every match that is not admitted is counted
(``MATCHES_REFUSED``, the candidate-queue overflow) and sets the bin's
overflow flag. Matches are admitted in cycles 10 to 25 (anchor ``k`` in cycle
``10 + k``), and the window ends eight cycles after the last anchor's
matches. Every anchor therefore finds at least eight reads left, so all eight
matches of any anchor enter an empty queue, and a match is refused only when
the queue holds as many unread entries as its window has reads left. With a
window four cycles earlier, the last anchor could place only four of its
matches although the earlier reads had found the queue empty.

.. list-table:: Attribute word (32 bits, addressed by road class)
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - Momentum bin
   * - 5
     - Charge
   * - 10:6
     - Time-of-flight paddle
   * - 18:11
     - Calorimeter region
   * - 31:19
     - Stored, not used

Scoring and best four
~~~~~~~~~~~~~~~~~~~~~

The hodoscope bit of a candidate is set when any bit of the bin's 32-bit
hodoscope mask from ``paddle - W`` to ``paddle + W`` is set, where ``W`` is
``HODO_WINDOW`` (0 to 3) and bits outside 0 to 31 do not exist. The score is
``2 * count + hodoscope bit``. The best four by score are kept, the earlier
read first on a tie, and leave on ``cand_valid`` and ``cand_data`` in cycle
34. The bin's overflow flag is set when it dropped anchors or refused
matches.

With ``HODO_ONLY`` set (``HODO_WINDOW`` bit 2, from release 1.2), a candidate
whose hodoscope bit is 0 is not entered among the best four. It was still
admitted to the queue and read, so the queue, ``MATCHES``,
``MATCHES_REFUSED`` and the overflow flag are the same as with the bit clear,
and no counter is added. The best four then hold the highest-scoring
hodoscope-confirmed candidates, where in a busy bin candidates of higher count
without a hodoscope hit would otherwise fill them and be rejected by every
trigger bit with ``NEED_HODO``. A bin whose hodoscope field was missing (taken
as 0) keeps no candidate while ``HODO_ONLY`` is set, and its road word still
flags the missing field. With ``HODO_ONLY`` clear the block behaves as release
1.1, bit for bit.

.. list-table:: Candidate record (40 bits, record ``j`` at ``cand_data[40j+39:40j]``, best first)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Road class
   * - 12:8
     - Anchor position (0 to 31)
   * - 14:13
     - Slope class
   * - 17:15
     - Superlayer count
   * - 18
     - Hodoscope bit
   * - 23:19
     - Momentum bin
   * - 24
     - Charge
   * - 29:25
     - Paddle
   * - 37:30
     - Calorimeter region
   * - 38
     - Valid
   * - 39
     - The bin's overflow flag (the same in all four records)

A record that holds no candidate has bits 38:0 at 0.

Masks and deskew
----------------

The 96-bit mask input carries a 32-bit hodoscope field (``mask_data[31:0]``),
an inner calorimeter field (``[63:32]``) and an outer one (``[95:64]``). The
masks of a bin arrive up to three bins ahead of its hits, so the top delays
each field by its own skew (``MASK_SKEW.HODO`` and ``MASK_SKEW.CALO``, 0 to 3
bins) in a four-entry ring.

- Arrival window. Window ``n`` runs from cycle 3 of bin ``n-1`` to cycle 2 of
  bin ``n``, as seen at the pins (window 0 from the start of the run). A mask
  word in window ``n`` is written to ring entry ``n mod 4``. A later word in
  the same window replaces it.
- Copy. In cycle 3 of bin ``n`` the top takes the hodoscope field from entry
  ``(n - HODO) mod 4`` and the calorimeter fields from entry
  ``(n - CALO) mod 4``. Here ``n`` counts the completed bins of the run from
  0, so an abandoned bin neither opens a window nor takes a copy. A word at the
  pins in the cycle of the starting beat belongs to window 0, and words before
  it are cleared by the start. A bin whose cycle 1 or 2 holds the
  ``hit_sob`` of a start finds both fields missing. A field whose entry
  holds no word of its window is taken as 0 and counted
  (``MASK_MISSING``, once for the hodoscope field and once for the
  calorimeter fields) and flagged in the road output.
- The hodoscope field is broadcast to the partitions on ``hodo_valid`` and
  ``hodo_mask`` in cycle 4. The calorimeter fields travel with the bin to the
  calorimeter check.
- Entry ``n+1 mod 4`` is emptied when window ``n+1`` begins, after the copy of
  bin ``n``. The ring is held empty while run enable is clear. Bin ``n``
  takes its fields only if run enable is still set in its cycle 2, the last
  cycle of its window.

Merge, calorimeter check and trigger bits
-----------------------------------------

The top captures the four partitions' records and merges the 16 candidates
into the best eight by score. On a tie the lower partition wins, and within a
partition the record order holds. Invalid records come last. Each candidate's
anchor position becomes the global position ``32p + a`` (7 bits).

Each of the eight is looked up in the inner and outer calorimeter-region
tables (256 x 32, addressed by its calorimeter region). The inner match is set
when the entry AND the bin's inner field is not 0, and likewise the outer
match.

Each trigger bit ``j`` (0 to 15) counts the valid candidates that meet its
condition register ``TRIGGER[j]``: momentum bin between ``MOM_MIN`` and
``MOM_MAX`` inclusive, charge accepted (``CHARGE0`` for charge 0, ``CHARGE1``
for charge 1), and the hodoscope bit, inner match and outer match where
``NEED_HODO``, ``NEED_INNER`` and ``NEED_OUTER`` are set. The bit is set when
``MULT`` is not 0 and the count is at least ``MULT``. All trigger registers
are 0 after reset, so every trigger bit is 0 until one is configured.

Road output
-----------

Every accepted bin that completes gives exactly two beats on ``road_data``,
with ``road_valid`` high in both and ``road_first`` high in the first, in
cycles 52 and 53 of the bin. The latency from the last hit beat to the second
road beat is 53 cycles for every bin. The two beats form a 256-bit word, the
first beat bits 127:0 and the second 255:128.

.. list-table:: Road word
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Bin tag
   * - 23:8
     - Trigger bits 15:0
   * - 27:24
     - Candidate count (valid candidates, 0 to 8)
   * - 28
     - Overflow: a partition dropped anchors or refused matches in this bin
   * - 29
     - Hodoscope field missing
   * - 30
     - Calorimeter fields missing
   * - 31
     - First bin of a run
   * - ``32+28c+27 : 32+28c``
     - Candidate record ``c`` (0 to 7, best first)

.. list-table:: Candidate record in the road word (28 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - Momentum bin
   * - 5
     - Charge
   * - 13:6
     - Road class
   * - 20:14
     - Global anchor position (0 to 127)
   * - 23:21
     - Superlayer count
   * - 24
     - Hodoscope bit
   * - 25
     - Inner calorimeter match
   * - 26
     - Outer calorimeter match
   * - 27
     - Valid

An invalid candidate record is all 0.

Pipeline and latency
--------------------

.. list-table:: Cycles of one bin
   :header-rows: 1

   * - Cycle
     - Step
     - Where
   * - 0
     - Last beat at the pins, top input register
     - west strip
   * - 1
     - Assembly and slicing beside each partition, slice register
     - west strip
   * - 2
     - Slice on ``sl_*``, partition input register
     - partition
   * - 3 to 4
     - History OR and segment finding (two stages), masks and anchors
       loaded into the active buffer at the end of cycle 4
     - partition
   * - 5
     - ``edge_*_out`` valid, top edge register
     - partition, west strip
   * - 6
     - ``edge_*_in`` valid, partition edge register
     - partition
   * - 5 to 20
     - 16 anchor issues (one per cycle)
     - partition
   * - 6 to 21
     - Dictionary reads (address at the SRAM pins)
     - partition
   * - 7 to 22
     - Read register at the SRAM pins, slot windows aligned
     - partition
   * - 8 to 23
     - Slot select
     - partition
   * - 9 to 24
     - Count and compare
     - partition
   * - 10 to 25
     - Queue admission and append
     - partition
   * - 18 to 33
     - 16 queue reads, attribute address register
     - partition
   * - 19 to 34
     - Attribute reads (address at the SRAM pins)
     - partition
   * - 20 to 35
     - Attribute read register
     - partition
   * - 21 to 36
     - Hodoscope bit and score
     - partition
   * - 22 to 37
     - Best-four insertion, output register at the end of cycle 37
     - partition
   * - 38
     - ``cand_*`` valid, top capture register
     - partition, east strip
   * - 39 to 46
     - Merge, one candidate per cycle
     - east strip
   * - 40 to 47
     - Calorimeter reads (address at the SRAM pins)
     - south strip
   * - 41 to 48
     - Calorimeter read registers, at the table pins
     - south strip
   * - 42 to 49
     - Calorimeter match
     - south and east strips
   * - 43 to 50
     - Trigger condition counts
     - east strip
   * - 51
     - Trigger bits, road word, road register
     - east edge
   * - 52 to 53
     - Road beats on ``road_*``
     - east edge

The latency of 53 cycles leaves 3 cycles of margin against the 56 allowed.
Four of those cycles go to the queue's read window, which starts later than
the first matches need, so that the last anchor still has eight reads (see
Candidate queue).

The masks and anchor vector are double-buffered, because the next bin's
superlayers arrive while this bin's anchors are still being matched. The own
part of each slot window is taken when its anchor is issued and the edge part
from a register loaded once per bin in cycle 6, so the next bin may load its
active buffer at the end of its own cycle 4 (this bin's cycle 20 at the
earliest). The dictionary windows (cycles 6 to 21), attribute windows (19 to
34), best-four insertions (22 to 37) and calorimeter windows (40 to 47) of two
bins never overlap, since the bins' last beats are at least 16 cycles apart.
The queue banks, the overflow flags and the hodoscope masks in the partitions
are kept by bin parity, because a bin's queue fills while the previous bin's
is still read. The bin after next overwrites the same parity's hodoscope mask
and overflow flag at the end of its own cycle 5, which is this bin's cycle 37
at the earliest. This bin reads them last in cycles 36 and 37, so the read
window cannot move any later without a third buffer.

Control
-------

The APB4 slave (``trf_apb``) runs on ``pclk``. Each transfer crosses to the
core domain through a four-phase request and acknowledge handshake with
two-flop synchronizers. Address, data and direction are held stable while the
request is up. ``pready`` is low until the acknowledge returns.

The core sends a ready level to the APB side. It falls when the core reset
asserts and rises again only after the core reset has been released, the core
has seen the request low and the APB side has seen ready low. The last
condition matters for a core reset shorter than the synchronizer delay, which
the APB side could otherwise miss and launch a request on a stale ready. A transfer starts its request only while ready
is high and the acknowledge is low. It ends with ``pslverr`` if ready is low
at its start or falls before the acknowledge, so a request that was pending
at a core reset is never performed after it.

In the core domain ``trf_cfg`` decodes the address, holds the top registers
and counters, and drives a core-clock configuration bus to each partition.
The bus carries one access at a time: ``cfg_req`` is high for one cycle with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, and the partition answers with
``cfg_ack`` high for one cycle, with ``cfg_rdata`` valid in that cycle, a few
cycles later. ``cfg_idle`` tells the partition that the block is idle.

The block is idle when run enable is clear and no beat has been accepted for
64 cycles, which is longer than the pipeline. A beat 65 cycles after the last
accepted beat is still accepted. From 66 cycles on, with run enable clear, the
open bin is abandoned. Tables and thresholds can be
read and written only while the block is idle, and the SRAM wrappers switch to
the configuration port only then. A bin that is still open when the block
turns idle (run enable cleared in mid-bin and a pause of 64 cycles on the
link) is abandoned in the same cycle. Its remaining beats are ignored and
counted, it gives no road output and takes no mask copy, and it keeps its bin
number. Idle therefore ends only when software sets run enable, and a table
access admitted while idle always finds the configuration port. Any other table or threshold access ends
with ``pslverr`` and no effect. Counters and status can be read at any time.
A 64-bit dictionary word is written as two 32-bit halves through the SRAM bit
mask, so no read-modify-write is needed. The interface specification lists
every register and every error case.

Resets
------

Both reset pins are active low and asynchronous to the clocks. ``presetn``
asserts the APB domain's reset at once and is released through a two-flop
synchronizer. ``rst_n`` is synchronized on both edges by ``trf_core_reset``,
because an SRAM whose address, enable or port select changes between clock
edges can lose stored words:

- Two flip-flops give the reset request, which falls on the second ``clk``
  edge after the pin. From then on every SRAM enable is held off.
- One cycle later, on the third edge, the core registers are cleared (the top
  by a third flip-flop in ``trf_core_reset``, each partition by its own
  ``trf_reset_delay`` on the request, which enters on its ``rst_n`` port).
- On release the request rises on the second edge after the pin and the
  registers leave reset on the third.

``clk`` must therefore run while ``rst_n`` is low, for at least three cycles.
Until the third edge the block runs on, so a road beat may still leave in the
two cycles after the pin falls. In ``test_mode`` the pins drive the resets
directly.

- A core reset alone (``rst_n``) clears the pipeline, the registers, the
  counters and run enable, and leaves the SRAM contents as they were. Bins in
  flight give no road output. Core ready falls, so an APB transfer in flight
  ends with ``pslverr`` and is not performed after the reset.
- An APB reset alone (``presetn``) returns the slave and the handshake to idle
  and leaves the core running. A transfer cut by it gives no response. Its
  access is performed if the core had already seen its request, and not
  otherwise. The first transfer after an APB reset waits until the core has
  dropped any acknowledge that was left up.

No port accepts a transfer while the logic behind it is in reset. After a core
reset, hits and masks are ignored until software sets run enable, and APB
transfers end with ``pslverr`` until core ready has been seen high.

Clocks, clock gating and scan
-----------------------------

``clk`` enters at the middle of the top's west edge. ``pclk`` has a small tree
of its own in the south strip. In the scan shift mode both clocks run at
50 ns. Register banks with an enable are clocked through ``trf_clock_gate``,
which is enabled by ``scan_en`` in test. Every flip-flop is a scan flip-flop,
and every one but the spares (Spare cells) is on a chain.
Chains hold at most 450 flip-flops, one clock each, and never cross a
partition boundary. Each partition has 16 chains on its own ``scan_in[15:0]``
and ``scan_out[15:0]``, brought out as top ports 0 to 63. The top's own 16
chains (15 on ``clk``, one on ``pclk``) use ports 64 to 79. Scan is inserted
after synthesis. The RTL declares the scan ports and ties the scan outputs
low.

From release 1.2 each partition's ``HODO_ONLY`` register is the spare
flip-flop ``spare_g19_flop_0``, which the ECO connected but could not put
on a chain. Scan therefore does not test it, nor the gates around it: its
write enable and data (``spare_g19_inv_0``), its read-back
(``spare_g19_nand2_0``, ``spare_g19_mux2_0``) and the entry condition of
the best four (``spare_g17_inv_0``, ``spare_g17_a21oi_0``). Their fan-in
flip-flops and the best-four and answer registers that they feed stay on
their chains.

From release 1.3 the top's spare flip-flop ``spare_g10_flop_0`` holds a copy
of ``run_sampled`` for the mask ring's read, and it is off the chains too.
Scan does not test it, the branch of ``u_cfg.run_enable`` into it, or the
two gates of the read (``spare_g10_inv_1``, ``spare_g10_nand2_1``).

The skew limit of 0.6 ns and the insertion limit of 5.1 ns hold over every
flip-flop of the block, flat, at the slow and the fast corner. The SRAM clock
pins are reported beside them. A partition's flip-flops lie 1.36 to 1.58 ns
behind its ``clk`` pin at the slow corner and 0.63 to 0.74 ns at the fast
corner, so the top's tree reaches the partition pins that much ahead of its
own flip-flops. The tree builder balances the pins by the clock-tree arcs of
the partition's timing views. Once the top is routed and extracted, the late
end of its own tree is sped up, leaf buffers whose flip-flops all come early
get a buffer ahead of them, and each partition's branch gets buffers ahead of
its pin until the middle of its flip-flops' arrivals meets the middle of the
top's. Transition is limited to 0.45 ns at every pin of a clock net, clock
gates and tree buffers included.

Memories
--------

Each SRAM wrapper ties ``A_DLY`` high and the BIST inputs off, and muxes the
configuration port onto the functional port while ``cfg_idle`` is high. It
holds the macro's enable low while the core reset request is low, so no
access is under way when the registers that drive the macro are cleared. At
the slow corner with a 0.25 ns clock edge, the SRAM clock-to-output is about
5.26 ns, or 5.8 ns with the end-of-life derate, which leaves about 0.85 ns
for the wire and skew (7.14 - 0.2 - 5.8 - 0.3). Every SRAM output therefore
goes straight into a register placed at its pins, with no logic between. The
SRAM clock pins are balanced with the flip-flops with no planned advance. The
SRAM inputs need about 1.1 ns of hold at the slow corner (1.18 to 1.25 ns at a
0.45 ns clock edge), which delay cells on the launching side provide (about
4% of the cell area).

Floorplan
---------

The outline is 1.5 times as tall as it is wide. Signals route on Metal1 to
Metal5.

- Partition, 1.81 mm by 0.69 mm at 50% starting utilization (cells and
  macros over the core). Its shape is derived from the synthesized areas so
  that the top comes out 1.5 times as tall as wide at 52% of its own area
  (*Floorplan derivation*). Dictionary bank 0 and the attribute table lie along
  the north edge with their pins facing south. Bank 1 lies along the south
  edge, mirrored, with its pins facing north. The logic band between them
  holds the history and segment finder near the west edge, the slot check
  under the bank pins, and the queue and scoring near the attribute table.
  ``sl_*``, ``edge_*``, ``clk`` and the scan ports are on the west edge, and
  ``hodo_*``, ``cand_*`` and ``cfg_*`` on the east edge, all in the band
  between the SRAM strips, which block Metal1 to Metal4. The partition grid
  is Metal5 and TopMetal1, with Metal5 straps crossing the SRAMs' Metal4
  supply pins, and its pins on TopMetal1.
- Top, 2.07 mm by 3.11 mm. The partitions stand in one column with
  channels of 37.8 um (ten rows, the widest under 40 um that keeps them on the
  row grid). A west strip (about 70 um) holds the four slice units, each
  beside its own partition and its own 96 ``hit_data`` pins, and the
  mask-edge registers. Only the overlap bits and ``hit_valid``, ``hit_sob``
  run along it. An east strip (about 107 um, wider than its cells' share for its wires) holds the mask ring, the capture
  registers beside each partition, the merge, the trigger logic and the road
  registers. A south strip (about 151 um) holds the APB slave, the
  synchronizers and the registers, and at its east end the two calorimeter
  tables, mirrored so that their pins face north. The tables left the east
  strip because the derived strip was too narrow to route beside them. Top utilization is 52% of the area outside the
  partitions and channels. The top grid is TopMetal1 and TopMetal2, with only
  TopMetal2 over the partitions.
- The outlines may not grow past the areas that the starting utilization
  gives at the RTL freeze: at most 1,245,000 um2 for the partition die (50%)
  and 6,436,000 um2 for the top die (52% of its own area, 1.5 times as tall
  as wide). A change that grows either needs a reason from a report.
- The static IR-drop limit of 2% is shared as 1% for each level, because the
  drops of the levels add.

Spare cells
-----------

Both levels carry groups of spare cells for metal-only ECOs. Every group
holds the same mix, with each input tied and each output open:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per group
     - Inputs
   * - ``inv``
     - ``sg13g2_inv_2``
     - 2
     - low
   * - ``nand2``
     - ``sg13g2_nand2_2``
     - 2
     - low
   * - ``nor2``
     - ``sg13g2_nor2_2``
     - 2
     - low
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 1
     - low
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - low
   * - ``buf``
     - ``sg13g2_buf_4``
     - 1
     - low
   * - ``flop``
     - ``sg13g2_sdfrbp_1``
     - 1
     - ``RESET_B`` high, ``D``, ``SCD`` and ``SCE`` low, ``CLK`` on ``clk``
   * - ``clockgate``
     - ``sg13g2_slgcp_1``
     - 1
     - low, ``CLK`` included

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Their tie cells
     - Spare cells against the synthesized cells
   * - ``trf_part``
     - 24
     - 264
     - 96
     - 1.5% of 17,677
   * - ``trf_top``
     - 16
     - 176
     - 64
     - 1.9% of 9,488 (own logic)

- The groups are placed after global placement and follow the logic. The
  placed standard cells, taken in the order of the Hilbert curve that the
  scan chains follow, are cut into one run of equal cell area for each
  group, and the group is put on the cell nearest the area centre of its
  run. Global placement keeps cells off the macros and their 10 um halos, so
  the groups stay off them too. Detailed placement legalises the spares
  with the other cells.
- Each group has its own tie cells, each with at most eight spare inputs,
  the fanout limit of the constraints.
- The combinational spares, the clock gates and the spares' tie cells and
  nets are dont_touch, so that no repair step sizes, removes or buffers them
  and the tie repair of the route stage leaves them as placed.
- The spare flip-flops are not dont_touch, because the tree builder stops
  on a flip-flop that it may not touch. They are sinks of the ``clk`` tree,
  so that an ECO finds them clocked like the other flip-flops. They are scan
  flip-flops on no chain. Their other inputs are constant, so no timing
  check ends at them and hold repair has nothing to mend there.
- Instances are named ``spare_g<group>_<kind>_<number>``, their tie cells
  ``spare_g<group>_tielo_<number>`` and ``spare_g<group>_tiehi_<number>``,
  and the tie nets ``spare_g<group>_low_<number>`` and
  ``spare_g<group>_high_<number>``.

Sizes and margins
-----------------

- Roads tested per bin: 16 anchors x 8 roads x 4 partitions = 512.
  Dictionary size: 4 partitions x 2 banks x 64 words x 4 roads = 2,048.
- Throughput: one bin every 16 cycles, set by the 16 anchor issues and the
  16-read attribute window of each bin.
- East ports: 7.14 - 4.65 - 0.2 (uncertainty) leaves about 2.3 ns inside the
  block before derate, so the east port registers sit at the east edge.
- West ports: 7.14 - 3.2 - 0.2 leaves about 3.7 ns from the pin to the first
  register of each slice unit.
- SRAM read: 7.14 - 0.2 (uncertainty) - 5.8 (derated clock-to-output) - 0.3
  (setup and skew) leaves about 0.85 ns from the SRAM pins to the read
  register.
- Floorplan: the partition holds 2 x (784.5 x 64.4) + 416.6 x 118.8 =
  150,500 um2 of macros. The synthesized areas (604,400 um2 for the
  partition's cells and macros, 436,400 um2 for the top's own) fix the
  outline, as *Floorplan derivation* shows.
- End of life: the cell and wire derates of each corner and the transition
  limits (the requirement's, or the kit's own where that is tighter) are
  derived from the installed kit by ``scripts/longlife.py`` and committed
  once, in ``constraints/longlife.sdc``, which the clock file of each level
  reads. Synthesis, the layout flow, flat timing and sign-off all take them
  from there. ``make check-longlife`` fails when the committed file differs
  from what the kit gives.

RTL freeze
----------

The RTL is frozen at commit ``19b7637``, after the first whole sign-off of
both levels. Later RTL changes need a reason from a report, a review or a
failing test. At the freeze the partition synthesizes to 17,711 cells
(5,317 flip-flops, planned 17,000) and the top's own logic to 9,370 cells
(planned 15,000). The top holds every function of this specification, so
its count stands as measured. These areas give the outline of *Floorplan
derivation*: the partition starts at 49.9% utilization and the top at 52.0%
of its own area, in a die 1.5 times as tall as wide.

The second review of the plan (*Semois-TRF design review*) changed the RTL
after the freeze: the core reset synchronized on both edges, the queue's
read window four cycles later, an open bin abandoned when the block turns
idle, and, from the sign-off reports of ``top-12`` and ``top-13``, a
register stage in the read-back decode and two cycles for the configuration
bus. The partition now synthesizes to 17,677 cells and the top's own logic
to 9,488, and the top starts at 52.5% of its own area.
