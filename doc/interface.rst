Semois-TRF interface
====================

This is what is seen at the ports and registers of Semois-TRF, given fully
enough to verify the block from. The function and the formats are in the
*Semois-TRF specification*, whose cycle numbering (cycle 0 is the last hit
beat of a bin at the pins) is used here.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - west
     - Core clock, 7.14 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - Core reset, active low
   * - ``hit_valid``
     - in
     - 1
     - ``clk``
     - west
     - Hit beat present
   * - ``hit_sob``
     - in
     - 1
     - ``clk``
     - west
     - Beat 0 of a bin
   * - ``hit_data``
     - in
     - 384
     - ``clk``
     - west
     - Three layers of 128 wires
   * - ``mask_valid``
     - in
     - 1
     - ``clk``
     - east
     - Mask word present
   * - ``mask_data``
     - in
     - 96
     - ``clk``
     - east
     - Hodoscope [31:0], inner calorimeter [63:32], outer calorimeter [95:64]
   * - ``road_valid``
     - out
     - 1
     - ``clk``
     - east
     - Road beat present
   * - ``road_first``
     - out
     - 1
     - ``clk``
     - east
     - First of the two beats of a bin
   * - ``road_data``
     - out
     - 128
     - ``clk``
     - east
     - Road word, bits 127:0 then 255:128
   * - ``pclk``
     - in
     - 1
     - 
     - south
     - APB clock, 20 ns
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - south
     - APB4 control
   * - ``paddr``
     - in
     - 16
     - ``pclk``
     - south
     - Byte address, bits 1:0 ignored
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - Write data
   * - ``pstrb``
     - in
     - 4
     - ``pclk``
     - south
     - Write strobes, must be 1111 on a write
   * - ``pprot``
     - in
     - 3
     - ``pclk``
     - south
     - Not used
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - south
     - Read data, 0 on an error or a write
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - south
     - Transfer complete
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - Transfer failed (see Transfers)
   * - ``scan_en``
     - in
     - 1
     - 
     - north
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - north
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 80
     - 
     - north
     - Chain inputs: 0 to 63 the partitions' (16 each, partition ``p`` at
       ``16p``), 64 to 79 the top's
   * - ``scan_out``
     - out
     - 80
     - 
     - north
     - Chain outputs, numbered as ``scan_in``

Outputs hold between transfers. ``road_data`` keeps the second beat of the
last bin until the next bin's first beat (0 after a core reset), and
``road_first`` is low whenever ``road_valid`` is low. ``prdata`` keeps the
value of the last completed transfer (0 after a write, an error or an APB
reset), and ``pready`` and ``pslverr`` are high for one ``pclk`` cycle at the
end of a transfer.

Input and output budgets, counted from the mean clock arrival at the block's
registers: hit inputs 3.2 ns, mask input and road output 4.65 ns, APB 8 ns in
and out, scan ports 40% of the period.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - west
     - Core clock, core reset request from the top's synchronizer. The
       partition holds its SRAM enables off at once and clears its registers
       one cycle later.
   * - ``sl_valid``, ``sl_index``, ``sl_data``
     - in
     - 1, 3, 216
     - west
     - Slice bus
   * - ``edge_lo_out``, ``edge_hi_out``
     - out
     - 45 each
     - west
     - Own mask edges, positions 0 to 8 and 23 to 31
   * - ``edge_lo_in``, ``edge_hi_in``
     - in
     - 45 each
     - west
     - Neighbours' mask edges, positions -9 to -1 and 32 to 40
   * - ``hodo_valid``, ``hodo_mask``
     - in
     - 1, 32
     - east
     - Hodoscope mask of the latest bin, in its cycle 4
   * - ``cand_valid``, ``cand_data``
     - out
     - 1, 160
     - east
     - Best four candidates, in cycle 38
   * - ``cfg_idle``
     - in
     - 1
     - east
     - Block idle: SRAMs on the configuration port
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 10, 32
     - east
     - Configuration access, one cycle
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - east
     - Configuration answer, one cycle
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 16, 16
     - west
     - Test

Every partition input is registered in its first flip-flop, and every output
comes straight from a flip-flop. ``edge_*_out`` are stable from cycle 5 of a
bin until cycle 4 of the next. The top sends ``cfg_req`` only when the
previous access has been acknowledged, and sends table and threshold accesses
only while ``cfg_idle`` is high. A partition answers every request exactly
once, five cycles after ``cfg_req``, with ``cfg_rdata`` 0 for a write.

Address map
-----------

``paddr[15:12]`` selects a region and ``paddr[11:2]`` a 32-bit word in it.

.. list-table::
   :header-rows: 1

   * - Region
     - Bytes
     - Contents
   * - 0
     - 0x0000 to 0x0FFF
     - Top registers
   * - 1 to 4
     - 0x1000 to 0x4FFF
     - Partition ``region - 1``, word ``paddr[11:2]`` is its local address
   * - 5
     - 0x5000 to 0x53FF
     - Inner calorimeter-region table, entry ``paddr[9:2]``
   * - 6
     - 0x6000 to 0x63FF
     - Outer calorimeter-region table, entry ``paddr[9:2]``
   * - others
     - 
     - Unmapped

.. list-table:: Top registers
   :header-rows: 1

   * - Byte address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - R
     - 0x54524601
     - Block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``RUN``, run enable
   * - 0x008
     - ``STATUS``
     - R
     - 1
     - [0] ``IDLE``, [1] ``ACTIVE``, from an accepted ``hit_sob`` until the bin is
       abandoned or gives its first road beat
   * - 0x00C
     - ``MASK_SKEW``
     - RW, idle
     - 0
     - [1:0] ``HODO``, [5:4] ``CALO``, in bins
   * - 0x010
     - ``BINS``
     - R
     - 0
     - Accepted bins
   * - 0x014
     - ``MASK_MISSING``
     - R
     - 0
     - Mask fields taken as empty
   * - 0x018
     - ``BEATS_IGNORED``
     - R
     - 0
     - Hit beats that belonged to no bin
   * - 0x040 + 4j
     - ``TRIGGER[j]``
     - RW, idle
     - 0
     - [4:0] ``MOM_MIN``, [9:5] ``MOM_MAX``, [10] ``CHARGE0``, [11]
       ``CHARGE1``, [12] ``NEED_HODO``, [13] ``NEED_INNER``, [14]
       ``NEED_OUTER``, [19:16] ``MULT``

.. list-table:: Partition registers (local word address)
   :header-rows: 1

   * - Local address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000 to 0x07F
     - ``DICT0``
     - RW, idle
     - 
     - Dictionary bank 0. Address bits [6:1] select the word, bit [0] the
       half (0: bits 31:0, 1: bits 63:32)
   * - 0x080 to 0x0FF
     - ``DICT1``
     - RW, idle
     - 
     - Dictionary bank 1, as bank 0
   * - 0x100 to 0x1FF
     - ``ATTR``
     - RW, idle
     - 
     - Attribute table, entry = address bits [7:0]
   * - 0x200
     - ``MATCH_THRESHOLD``
     - RW, idle
     - 5
     - [2:0] superlayers needed for a match
   * - 0x201
     - ``HODO_WINDOW``
     - RW, idle
     - 0
     - [1:0] ``WINDOW``, paddles on each side, [2] ``HODO_ONLY``, keep only
       candidates with a hodoscope hit among the best four (release 1.2)
   * - 0x280
     - ``ROADS_TESTED``
     - R
     - 0
     - Roads tested, 8 for each issued anchor
   * - 0x281
     - ``ANCHORS_DROPPED``
     - R
     - 0
     - Anchors beyond 16 in a bin
   * - 0x282
     - ``MATCHES``
     - R
     - 0
     - Matches admitted to the queue
   * - 0x283
     - ``MATCHES_REFUSED``
     - R
     - 0
     - Matches refused (candidate-queue overflow)
   * - 0x284
     - ``PART_BINS``
     - R
     - 0
     - Bins whose superlayer 5 slice arrived

Unlisted bits read 0 and are not stored. SRAM contents are not reset. The
top byte address of a partition register is ``0x1000 * (p + 1) + 4 *
local``. Counters are 32 bits, count up from 0 after a core reset and wrap.

Release 1.2 differs from release 1.1 only in ``HODO_WINDOW.HODO_ONLY``. On
release 1.1 that bit is not stored and reads 0, as any unlisted bit. ``ID``
is 0x54524601 in both, because software compares the whole word. To tell them
apart, software writes 4 to ``HODO_WINDOW`` of a partition while the block is
idle and reads it back: release 1.2 returns 4 and release 1.1 returns 0.
Software written for release 1.1 that writes only bits [1:0] sees release 1.1
behavior on release 1.2. The partitions' ``HODO_ONLY`` bits are independent,
as are their windows.

Transfers
---------

Every transfer crosses to the core clock and back, so it has wait states. It
ends with ``pslverr`` high, ``prdata`` 0 and no effect when any of these holds:

- the address is unmapped, or names a word of a region that holds no register;
- it is a write to a read-only register (``ID``, ``STATUS``, a counter);
- it is a write with ``pstrb`` other than 1111;
- it reads or writes a table (``DICT0``, ``DICT1``, ``ATTR``, the calorimeter
  tables) or a threshold (``MASK_SKEW``, ``TRIGGER``, ``MATCH_THRESHOLD``,
  ``HODO_WINDOW``) while the block is not idle;
- core ready is low when the transfer starts, or falls before the
  acknowledge.

A transfer cut by a core reset is never performed after it, but a table write
that the core performed before the reset keeps its effect. Otherwise a write takes effect and a read returns the value. Counters, ``ID``,
``STATUS`` and ``CONTROL`` can be accessed at any time.

At the nominal clocks the access phase of a transfer, from the first cycle
with ``penable`` high to the cycle with ``pready`` high, lasts the number of
``pclk`` cycles below. Reads and writes take the same time, and the setup
phase adds one cycle.

.. list-table:: Access phase at the nominal clocks
   :header-rows: 1

   * - Transfer
     - ``pclk`` cycles
   * - Top register, or an error other than core ready
     - 6
   * - Calorimeter table entry
     - 7
   * - Partition register or table word
     - 8
   * - Core ready low when the transfer starts
     - 2

Two cases take longer. A transfer whose setup phase directly follows the
cycle in which the previous transfer had ``pready`` can take one more cycle,
while the previous acknowledge drops. After an APB reset the slave leaves
reset on the second rising edge of ``pclk`` after ``presetn`` rises, and its
synchronizers need two more edges, so a transfer whose setup phase starts at
the first rising ``pclk`` edge after ``presetn`` rises takes two more cycles,
and one that starts at the second edge takes one more.

These counts assume that every synchronizer takes a new level at the first
edge of its clock. One that takes it an edge later adds a cycle. The two clocks
may have any ratio. The counts above hold at the nominal clocks only, so a
master must wait for ``pready``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Table or threshold access against bins in flight
     - The access fails with ``pslverr`` unless the block is idle (run enable
       clear and 64 cycles since the last accepted beat). Bins in flight are
       never disturbed.
   * - Run enable set or cleared against a bin in progress
     - The bin in progress completes and gives its road output. A set takes
       effect at the next ``hit_sob``. A clear stops any later bin.
   * - Run enable cleared in mid-bin, then 64 cycles without a beat
     - The block turns idle and abandons the open bin in the same cycle. Its
       later beats are ignored and counted in ``BEATS_IGNORED``, and it gives
       no road output. Idle ends only when run enable is set.
   * - Write with ``pstrb`` other than 1111
     - Ends with ``pslverr`` and leaves the word as it was. To change one
       road of a dictionary word, software reads the word and writes it back
       whole while the block is idle.
   * - Run enable cleared and set again between two bins
     - The next accepted bin is a start: history, assembly and mask ring are
       cleared, and bit 31 of its road word is set.
   * - Counter read against a counter update in the same cycle
     - The read returns the value before or after the update. Either is
       correct.
   * - Core reset against an APB transfer in flight
     - The transfer ends with ``pslverr`` and is not performed after the
       reset. A table write may already have been performed whole (next
       row).
   * - Core reset against bins in flight
     - The bins give no road output from the third ``clk`` edge after the
       fall of ``rst_n``. SRAM contents are kept, because the SRAM enables
       are held off from the second edge, one cycle before the registers
       that drive the macros are cleared.
   * - Core reset against a table write in flight
     - The write is performed whole at its own address, before the second
       ``clk`` edge after the fall of ``rst_n``, or not at all. No other word
       changes.
   * - APB reset against a transfer in flight
     - No response is given. The access is performed if the core had
       already seen the request, and not otherwise (the order is free).
   * - First transfer after a core reset
     - Ends with ``pslverr`` while core ready is not yet seen high, which
       takes at most 5 core cycles plus 4 ``pclk`` cycles after ``rst_n``
       rises (5 core cycles plus 3 ``pclk`` cycles after a reset long
       enough for the APB side to have seen core ready low). Transfers
       started later complete normally.
   * - First transfer after an APB reset
     - Completes normally. ``pready`` stays low until any acknowledge left
       up by the cut transfer has dropped.
   * - First hit beat after a core reset
     - Ignored and counted, because run enable is clear.
   * - Mask word and copy in the same cycle
     - A word at the pins in cycle 2 of bin ``n`` belongs to window ``n``, and
       one in cycle 3 to window ``n+1``.
