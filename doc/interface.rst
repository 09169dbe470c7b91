Krakow-FXS interface
====================

This manual gives every top-level port and every register of ``fxs_switch``,
and the outcome wherever two requests can meet on one address or resource. The
behaviour behind them is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``ingress{i}_data`` (i = 0 to 3)
     - in
     - 132
     - west
     - ``west_clk``
     - block 0 in [65:0], block 1 in [131:66]
   * - ``ingress{i}_valid``
     - in
     - 2
     - west
     - ``west_clk``
     - valid bit per block
   * - ``ingress{i}_slot``
     - in
     - 5
     - west
     - ``west_clk``
     - slot of block 0
   * - ``ingress{i}_marker``
     - in
     - 1
     - west
     - ``west_clk``
     - the word carries slot 0
   * - ``west_clk``
     - out
     - 1
     - west
     - 
     - core clock forwarded to the FlexE shim
   * - ``egress{i}_data``, ``egress{i}_valid``, ``egress{i}_slot``,
       ``egress{i}_marker``
     - out
     - 132, 2, 5, 1
     - east
     - ``east_clk``
     - egress word, same format
   * - ``east_clk``
     - out
     - 1
     - east
     - 
     - core clock forwarded to the FlexE mux
   * - ``apb_clk``, ``apb_reset_n``
     - in
     - 1
     - north
     - 
     - APB clock (100 MHz) and reset (active low, asynchronous assertion)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - north
     - ``apb_clk``
     - APB control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - north
     - ``apb_clk``
     - byte address (bits [1:0] ignored), write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - north
     - ``apb_clk``
     - read data, ready, error
   * - ``apb_irq``
     - out
     - 1
     - north
     - ``apb_clk``
     - interrupt, active high, level
   * - ``ref_clk``
     - in
     - 1
     - south
     - 
     - 156.25 MHz PLL reference, scan clock in scan shift
   * - ``reset_n``
     - in
     - 1
     - south
     - 
     - core reset (active low, asynchronous assertion)
   * - ``scan_mode``, ``scan_enable``
     - in
     - 1
     - south
     - 
     - test mode, scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 50
     - south
     - ``scan_clk``
     - scan chains

Address map
-----------

Addresses are byte addresses of 32-bit registers. Registers below 0x100 are in
the APB domain. All others are in the core domain and are reached through the
bridge, which adds wait states.

.. list-table::
   :header-rows: 1

   * - Range
     - Block
   * - 0x000 to 0x0FF
     - top, APB domain
   * - 0x100 to 0x1FF
     - top, core domain
   * - 0x200 + 0x200 x b to 0x3FF + 0x200 x b
     - ingress bank b (b = 0 to 3)
   * - 0xA00 to 0xFFF
     - egress controller

An access to an address with no register, a write to a read-only register and a
refused write end with PSLVERR and change nothing. Reads of write-only bits
return 0. Counters are 32 bits, wrap, and are cleared by the core reset. Bits
not named read as 0.

Top, APB domain
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``IDENTITY``
     - RO
     - 0x4B465853
     - block identity
   * - 0x004
     - ``PLL_CONTROL``
     - RW
     - 0x00000107
     - [5:0] multiplier, [9:8] bandwidth, [16] bypass, [17] PLL reset
   * - 0x008
     - ``PLL_STATUS``
     - RO
     - 
     - [0] lock, [1] core domain in reset
   * - 0x00C
     - ``INTERRUPT``
     - RO
     - 0
     - [0] state of ``apb_irq``

``PLL_CONTROL`` is static once the PLL has locked. It is reset with the APB
domain only while the PLL is not locked, so an APB reset leaves the
configuration of a locked PLL as it is and returns that of an unlocked one to
0x00000107. Changing the multiplier or
setting the PLL reset unlocks the PLL and holds the core in reset until it
locks again. Setting the bypass also drops the lock and holds the core in
reset, like the PLL reset. The bypass serves scan.

Top, core domain
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x100
     - ``INTERRUPT_SUMMARY``
     - RO
     - 0
     - [3:0] bank b interrupt, [4] controller, [5] egress stages, each
       bit its source's interrupt after that source's enables
   * - 0x104
     - ``EGRESS_INTERRUPT_STATUS``
     - W1C
     - 0
     - [3:0] parity error seen on egress e
   * - 0x108
     - ``EGRESS_INTERRUPT_ENABLE``
     - RW
     - 0
     - [3:0]
   * - 0x10C
     - ``PARITY_INJECT``
     - WO
     - 0
     - [3:0] invert bit 2 (the first payload bit) of the next non-idle block
       of egress e, ahead of its parity check
   * - 0x110 + 4 x e
     - ``PARITY_ERRORS[e]``
     - RO
     - 0
     - blocks of egress e with a parity error, a valid sync header and no
       lane error flag
   * - 0x120 + 4 x e
     - ``ERROR_BLOCKS[e]``
     - RO
     - 0
     - blocks equal to the error block sent on egress e, any cause
   * - 0x130 + 4 x e
     - ``BLOCKS_SENT[e]``
     - RO
     - 0
     - blocks other than the idle block sent on egress e

``apb_irq`` is the OR of the enabled status bits of every partition and of the
egress stages, synchronized to ``apb_clk``.

Ingress bank
~~~~~~~~~~~~

Offsets are from the bank's base, 0x200 + 0x200 x b.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000 + 4 x s
     - ``SLOT_MAP_A[s]`` (s = 0 to 19)
     - RW
     - 0
     - slot-map entry
   * - 0x080 + 4 x s
     - ``SLOT_MAP_B[s]``
     - RW
     - 0
     - slot-map entry
   * - 0x100 + 4 x c
     - ``CLIENT_QUOTA[c]`` (c = 0 to 19)
     - RW
     - 96
     - [7:0] cells the frame in reception may hold
   * - 0x180
     - ``BANK_STATUS``
     - RO
     - 
     - [0] calendar alarm, [1] table set in use (0 = A), [15:8] free cells
   * - 0x184
     - ``INTERRUPT_STATUS``
     - W1C
     - 0
     - [0] calendar mismatch, [1] TDM write conflict, [2] frame aborted,
       [3] refused read, [4] runt
   * - 0x188
     - ``INTERRUPT_ENABLE``
     - RW
     - 0
     - as ``INTERRUPT_STATUS``
   * - 0x190
     - ``WORDS_RECEIVED``
     - RO
     - 0
     - words with at least one valid bit received while the counter runs,
       alarm included
   * - 0x194
     - ``TDM_BLOCKS``
     - RO
     - 0
     - TDM blocks written
   * - 0x198
     - ``PACKET_BLOCKS``
     - RO
     - 0
     - packet blocks taken into frames, aborted frames included, from the
       start block to the block of the abort and, unless ``BLOCKS_DROPPED``
       takes them, on to the terminate block
   * - 0x19C
     - ``BLOCKS_DROPPED``
     - RO
     - 0
     - packet-slot blocks outside frames (idles and others), every
       packet-slot block of a word taken under the calendar alarm, and the
       rest of a frame aborted by a table switch, by the alarm or at a full
       cell queue
   * - 0x1A0
     - ``FRAMES_APPENDED``
     - RO
     - 0
     - frames appended to queues, aborted ones included
   * - 0x1A4
     - ``FRAMES_ABORTED``
     - RO
     - 0
     - frames aborted
   * - 0x1A8
     - ``RUNTS``
     - RO
     - 0
     - frames ended by a terminate block with fewer than 10 blocks
   * - 0x1AC
     - ``CALENDAR_ERRORS``
     - RO
     - 0
     - words that did not match the calendar, words with both valid bits
       low included
   * - 0x1B0
     - ``TDM_WRITE_CONFLICTS``
     - RO
     - 0
     - TDM blocks lost to a write conflict
   * - 0x1B4
     - ``REFUSED_READS``
     - RO
     - 0
     - packet reads of an empty queue
   * - 0x1B8
     - ``CELLS_IN_USE``
     - RO
     - 0
     - [7:0] packet cells allocated now, cells waiting in the cell queue
       not included

Slot-map entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [1:0]
     - type
     - 0 unused, 1 TDM, 2 packet, 3 unused
   * - [2]
     - sub-bank
     - TDM only
   * - [8:4]
     - client
     - packet only, 0 to 19
   * - [11:10]
     - egress
     - packet only
   * - [14:12]
     - class
     - packet only, 0 to ``CLASSES - 1``

Egress controller
~~~~~~~~~~~~~~~~~

Offsets are from 0xA00.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000 + 0x80 x e + 4 x s
     - ``OWNER_A[e][s]`` (e = 0 to 3, s = 0 to 19)
     - RW
     - 0
     - slot-owner entry
   * - 0x200 + 0x80 x e + 4 x s
     - ``OWNER_B[e][s]``
     - RW
     - 0
     - slot-owner entry
   * - 0x400
     - ``CALENDAR_CONTROL``
     - WO
     - 0
     - [0] switch table sets, [1] realign at the next marker
   * - 0x404
     - ``CALENDAR_STATUS``
     - RO
     - 0
     - [0] counter running, [1] controller set in use, [2] switch pending,
       [3] bank set in use
   * - 0x408
     - ``INTERRUPT_STATUS``
     - W1C
     - 0
     - [0] TDM read conflict, [1] underrun, [2] refused read, [3] bank alarm
       (set in every cycle in which a bank's calendar alarm holds, so a clear
       does not hold while an alarm lasts)
   * - 0x40C
     - ``INTERRUPT_ENABLE``
     - RW
     - 0
     - as ``INTERRUPT_STATUS``
   * - 0x410
     - ``TDM_READ_CONFLICTS``
     - RO
     - 0
     - TDM slots given an error block by a conflict
   * - 0x414
     - ``UNDERRUNS``
     - RO
     - 0
     - frames ended by an underrun
   * - 0x418
     - ``REFUSED_READS``
     - RO
     - 0
     - refusals reported by the banks
   * - 0x41C
     - ``FRAMES_SENT``
     - RO
     - 0
     - frames whose last block was read, discarded frames included
   * - 0x420 + 4 x e
     - ``PACKET_BLOCKS[e]``
     - RO
     - 0
     - packet blocks read for egress e

Slot-owner entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [1:0]
     - type
     - 0 unused, 1 TDM, 2 packet, 3 unused
   * - [3:2]
     - source bank
     - TDM and packet
   * - [8:4]
     - source slot
     - TDM only
   * - [9]
     - source sub-bank
     - TDM only

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write to the table set in use while the round counter runs
     - Refused with PSLVERR; the table is unchanged. Before the counter runs
       both sets can be written.
   * - APB write to either table set while a switch is pending
     - Refused with PSLVERR. Software polls ``CALENDAR_STATUS.pending``.
   * - ``CALENDAR_CONTROL.switch`` while a switch is pending
     - Ignored; the pending switch completes once.
   * - APB read of a table in use
     - Served; reads never disturb traffic.
   * - APB access to the core during a core reset or loss of lock
     - PSLVERR without a wait on the core. An access already waiting ends with
       PSLVERR when the reset is seen, and a write may or may not have taken
       effect.
   * - APB reset during an access
     - The APB side returns to idle; a core write already requested may or may
       not take effect, and the core side accepts no new request until it has
       seen the request low.
   * - Access in the first cycle after a reset ends
     - Served normally.
   * - Two TDM writes of one word to one sub-bank
     - Block 0 is written; block 1 is lost and counted.
   * - Two TDM reads in one cycle to one sub-bank
     - The lower egress lane is served; the other slot gets an error block and
       is counted.
   * - Cell write and TDM write to one lower macro in one cycle
     - The TDM write is made; the cell's block waits for a free cycle.
   * - Append to a queue and the end of its head frame in one cycle
     - Both take effect; the new frame's length is reported exactly once.
   * - Append and a read of one queue in one cycle
     - Both take effect; the read sees the queue as it was before the append.
   * - Packet read of an empty queue
     - Refused; the lane carries an error flag, and it is counted.
   * - Reads of several streams on one sub-bank lane, or reads of two streams
       of one bank that would both pop a cell
     - The read whose slot comes first is served (specification, "Packet
       buffer and read scheduling"); the others wait, and a refused lane stays
       idle in that cycle.
   * - A table switch that leaves a stream without slots while blocks of its
       frame wait in its ring
     - The blocks wait in the ring and leave in the stream's next slots. The
       stream reads nothing while it has no slot in the next 14 cycles.
   * - Software writes ``CLIENT_QUOTA`` during a frame
     - The new quota applies from the frame's next cell.
