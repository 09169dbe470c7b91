Krakow-FXS specification
========================

Krakow-FXS is the FlexE calendar-slot and packet hybrid switch of a 400G metro
transport chip. Four 100G FlexE instances arrive on the west edge from the
FlexE shim and four leave on the east edge to the FlexE mux. Every ingress slot
is either hard-sliced (TDM), in which case its blocks are written to a fixed
row and read back for one egress slot with a constant latency, or a packet
client slot, in which case idles are dropped and the remaining blocks are
packed into two-block cells and linked onto queues. Egress slots are either
TDM slots, packet slots that name a source bank, or unused.

The block is built in ASAP7 and clocked at 1.09375 GHz (period 914.286 ps)
from its own PLL. It is split into three levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - Top
     - ``fxs_switch``
     - 1
     - PLL, reset synchronizers, APB slave and bridge, lane input registers,
       crossbar, four egress stages with packet buffers, interrupt
   * - Ingress bank partition
     - ``ingress_bank``
     - 4 (``u_bank0`` to ``u_bank3``)
     - input register, calendar check, slot maps, TDM writes, packing, cell
       buffer, queues, read lanes
   * - Egress controller partition
     - ``egress_controller``
     - 1 (``u_controller``)
     - round counter, slot-owner tables, TDM reads, packet scheduling,
       crossbar and egress-stage commands

The sizing parameter ``CLASSES`` (classes per egress, 4 to 8) is set once in
``rtl/fxs_parameters.vh``. Each bank holds ``4 x CLASSES`` queues.

Blocks and words
----------------

A block is 66 bits. Bits [1:0] are the sync header, 2'b01 for a data block and
2'b10 for a control block. Bits [65:2] are the payload. In a control block,
bits [9:2] are the block type. The other two header values are invalid.

.. list-table::
   :header-rows: 1

   * - Block
     - Definition
   * - Start
     - control, type 8'h78
   * - Terminate
     - control, type 8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1 or 8'hFF
   * - Idle
     - control, type 8'h1E, bits [65:10] all zero
   * - Error
     - control, type 8'h1E, bits [65:10] eight 7-bit codes 7'h1E
       (``{8{7'h1E}}``)

A word carries two blocks, block 0 in bits [65:0] and block 1 in bits
[131:66], a valid bit per block, the slot number of block 0 and a calendar
marker. Block 1 carries the next slot. The parity of a stored block is the even
parity of its payload (the XOR of bits [65:2]).

Calendar and rates
------------------

An instance has 20 slots of 5G and carries 10 blocks every 7 cycles. A round of
20 slots lasts 14 cycles. The position of a cycle in its round (0 to 13) fixes
which slots its word carries. The pattern is the same on the west and east
edges and for every instance.

.. list-table::
   :header-rows: 1

   * - Position
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - Valid
     - 11
     - 01
     - 11
     - 01
     - 11
     - 01
     - 01
     - 11
     - 01
     - 11
     - 01
     - 11
     - 01
     - 01
   * - Slot of block 0
     - 0
     - 2
     - 3
     - 5
     - 6
     - 8
     - 9
     - 10
     - 12
     - 13
     - 15
     - 16
     - 18
     - 19

The marker is asserted on the word at position 0. All four ingress instances
present the same position in the same cycle. The block moves 80 blocks per
round in each direction, 5.71 blocks per cycle.

Round counter
~~~~~~~~~~~~~

One free-running round counter in the egress controller times the whole block.
It holds a position (0 to 13) and a round number modulo 4. It starts after the
first marker of instance 0 is seen following the core reset: the next position
0 begins round 0. Until it runs, no bank accepts words and the east outputs
show no valid block. Banks accept words from round 0. TDM reads and the east
calendar begin with round 1, so the east outputs show no valid block during
round 0. While the east outputs show no valid block, their marker is low and
their slot field is free.

The counter is aligned again only when software sets
``CALENDAR_CONTROL.realign``, at the next marker of instance 0. A realignment
does not stop the counter. If the marker word was already at position 0, the
count goes on unchanged, and no word, TDM block or packet block is lost.
Otherwise the count moves at the word ten cycles after the marker word, the
first word that the counter has not yet counted when it sees the marker. That
word takes position 10 of the next round, as if the marker word had begun that
round, and the words in between keep their old positions. The word that takes
position 10 carries ``calendar_realign`` to the banks, which clears their
calendar alarms whether the count moved or not. That word is the first that the
banks check and write with their alarms cleared. A realignment requested
before the counter runs is kept and taken at the first marker of instance 0
after the counter has started.

The counter is sent to every bank on ``calendar_*``. In every cycle the values
at a bank's ports describe the word at that bank's ``in_*`` ports in the same
cycle, so the bank registers both at one edge. The egress calendar (slot, valid
and marker on the east edge) is the same counter delayed by ``K = W + R``
cycles between the west input register and the east output register, where
``W = 3`` is the write pipeline from the west input register to the macro write
and ``R = 5`` the read pipeline from the macro read to the east output register.
Between the west and east ports the delay is therefore 9 cycles.

Calendar check
~~~~~~~~~~~~~~

Each bank compares the valid bits, slot field and marker of every word with the
pattern at the counter's position. A mismatch sets the bank's calendar alarm,
counts in ``CALENDAR_ERRORS`` and sets its calendar mismatch status bit. While
the alarm is set the bank still writes its TDM rows, with their round tags, but
with the sync header 2'b00, so every read of them gives an error block however long the
alarm lasts. The 2-bit tag alone would repeat after four rounds. The bank also
accepts no packet block, so its frames in reception are aborted. The alarm
clears when the controller realigns. Round tags reset to 2'b11 and the sync
headers of the TDM rows to 2'b00, so a row not written since the core reset
reads as an error block.

Ingress bank
------------

Pipeline
~~~~~~~~

A word at ``in_*`` in cycle t is captured by the west input register at the end
of cycle t. The slot map lookup and calendar check are registered at the end of
t + 1, the TDM write request at the end of t + 2, and the macro writes the TDM
block at the end of t + 3. Packet blocks go from the lookup stage to the packer.

Slot maps
~~~~~~~~~

Slot maps A and B hold 20 entries each. An entry is unused, TDM with its
sub-bank, or packet with a client number (0 to 19), egress (0 to 3) and class
(0 to ``CLASSES - 1``, class 0 first). ``calendar_table`` names the set that
applies to the word at ``in_*``. A client is the set of slots with one client
number. Every slot of a client must name the same egress and class; the queue
of a frame is taken from the entry of its start block.

Memories
~~~~~~~~

Each bank holds two sub-banks of 256 rows. Sub-bank k (k = 0, 1) is built from
``u_sram_k0`` (rows 0 to 127) and ``u_sram_k1`` (rows 128 to 255), both
``sram_128x64`` around a two-port 128 x 64 macro. A row holds one 64-bit
payload. The sync header (2 bits) and the payload parity of every row are kept
in flops beside the macros, 3 x 256 per sub-bank, with a 2-bit round tag for
each of the 40 TDM rows of each sub-bank. ``u_link`` (``sram_64x64``) holds the
next-cell links, four 16-bit entries a word, written through the bit mask.

Rows 0 to 39 of each sub-bank are the TDM region. Slot s of round r is written
at row ``20 x (r mod 2) + s`` of the sub-bank that its slot-map entry names,
with round tag ``r mod 4``. Rows 40 to 255 form 216 packet cells. Cell c holds
its first block at row c of sub-bank 0 and its second at row c of sub-bank 1.

TDM writes
~~~~~~~~~~

A TDM block is written in the fixed cycle of its slot. The two TDM slots of a
word must name different sub-banks. If they name the same one, block 0 is
written, block 1 is lost, and ``TDM_WRITE_CONFLICTS`` counts it.

Packet path
~~~~~~~~~~~

On a packet slot, blocks outside a frame are dropped (idles, ordered sets and
any other block before a start block). A frame is a start block and every block
of the same client up to and including a terminate block. Blocks are packed per
client into cells of two blocks in arrival order, with a residue of at most one
block per client. The last cell of a frame holds one block when the frame's
length is odd. Cells enter a cell queue of eight entries and are written one a
cycle.

A cell is allocated when it leaves the cell queue to be written, which is
also where a frame finds no free cell. It is taken from the upper half (cells
128 to 255) while any upper cell is free, otherwise from the lower half (cells
40 to 127). ``CELLS_IN_USE`` counts the cells allocated so, not those still
waiting in the cell queue, and a frame aborted while cells of it wait in the
queue counts in ``FRAMES_ABORTED`` once they have left it. Both blocks of an
upper cell are written in one cycle. The two blocks of a lower cell are written
independently, each in a cycle in which its own lower macro takes no TDM write.
TDM writes always win a lower macro. A cell leaves the head of the cell queue
when both its blocks are written, so cells are written in order.

Frames are stored and forwarded. A frame's cells are chained as they are
written, and the whole frame is appended to its queue, with its length in
blocks, when its last cell is written. A queue therefore holds only complete
frames, and frames of clients that share a queue never interleave.

Frame sizes and aborts
~~~~~~~~~~~~~~~~~~~~~~

A frame has 10 to 191 blocks (64 to 1,518 bytes). A frame ended by a
terminate block with fewer than 10 blocks is a runt. Its cells are freed
instead of appended, and ``RUNTS`` counts it.

A frame in reception is aborted when one of its cells would exceed its client's
quota (``CLIENT_QUOTA``, cells of the frame in reception), when no cell is free,
when it reaches 192 blocks, when a start block of its client arrives before its
terminate block, when its cell finds the cell queue full, when a slot of its
client changes entry at a calendar switch, or when the bank's calendar alarm is
set. An aborted frame of 10 blocks or more is appended with the sync header of
its last kept block set to 2'b00, so that it is read out ending in an error
block. Which of the blocks before the abort the frame keeps is free, and
depends on the cause. A shorter one is freed. In both cases
``FRAMES_ABORTED`` counts it, ``RUNTS`` does not, and the client drops its
blocks until its next start block. The block of the abort and the rest of the
frame up to its terminate block count in ``PACKET_BLOCKS``. After an abort by
a table switch or by the calendar alarm they count in ``BLOCKS_DROPPED``
instead. After an abort at a full cell queue the block of the abort counts in
``PACKET_BLOCKS`` and the rest in ``BLOCKS_DROPPED``. A frame that starts again after a start block inside a frame begins
with that start block.

Queues and the dequeue loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Queue ``q = egress x CLASSES + class`` keeps a head cell, a tail cell and a
frame count. The link entry of a cell (bits [7:0]) names the next cell of its
frame. The link entry of a frame's last cell names the next frame's first cell
and holds that frame's length in bits [15:8], written when that frame is
appended. The dequeue of a frame's last cell therefore yields the next head and
the next frame's length together.

A packet read names a queue and a sub-bank. It reads the queue's head cell in
that sub-bank. A read with ``pop`` dequeues the head cell after it (head becomes
the cell named by the link entry, and the cell is freed). A read with ``end``
also ends the head frame. If frames remain, the bank reports the new head
frame's length on ``status_head_*``. The dequeue loop (head register, link
read, next head) closes in one cycle, with at most eight gates besides the link
macro's read, so one queue can give a cell every cycle. At most one pop per bank
is issued in a cycle.

The link macro is read once a cycle for the dequeue and written through a write
queue of four entries with a read bypass, since one cycle can need a chain write
and an append. A packet read of a queue with no frame is refused. The lane then
carries an error flag, ``status_refused`` pulses and ``REFUSED_READS`` counts
it. In normal operation no read is refused.

Each frame's length reaches the controller exactly once: on ``status_append_*``
with ``status_append_head`` set when the frame is appended to an empty queue, or
on ``status_head_*`` when the frame before it ends.

Read side
~~~~~~~~~

Each sub-bank takes at most one read a cycle, TDM or packet, as the controller
names it on ``read_*``. A read at the bank's ports in cycle t samples the macro
address at the end of t + 1, and its block appears on the sub-bank's lane
(``lane_*``) in cycle t + 3 with its parity and an error flag. A TDM read names
a row and the round tag it expects. A row whose tag differs gives the error
flag.

Egress controller
-----------------

Slot-owner tables
~~~~~~~~~~~~~~~~~

Tables A and B hold, for each egress instance, 20 entries: unused, packet with
its source bank, or TDM with source bank, source slot and source sub-bank. An
unused slot carries the idle block, with its valid bit set as the calendar
gives it.

TDM reads
~~~~~~~~~

Every read reaches the east output register with the same latency. A TDM read
takes the block of its source slot written exactly one round earlier: for an
egress slot at position p of round r + 1, the read is issued in the cycle in
which the west word of position p of round r + 1 is in the bank's lookup stage,
for row ``20 x (r mod 2) + source slot`` with tag ``r mod 4``. At the bank's
ports the read comes two cycles after the west word of position p of round
r + 1 was at ``in_*``, so it samples the macro at the edge of that word's TDM
write. The read reaches
the macro between 1 and 27 cycles after the write and before the row is written
again.

The latency of a TDM connection from the west input register to the east output
register is ``14 + (egress position - ingress position) + K`` cycles, with
``K = 8``. It is constant per connection and lies between 9 and 35 cycles, under
two rounds plus 12 cycles (40).

Two TDM reads that meet in one sub-bank are a provisioning error. The lower
egress lane (``2 x egress + lane``) is served, the other slot carries an error
block, ``TDM_READ_CONFLICTS`` counts it and the controller interrupt is raised.

Packet streams
~~~~~~~~~~~~~~

An egress packet slot names its source bank. The frames that bank b queues for
egress e leave in the packet slots of e that name b, so each pair (e, b) is a
packet stream with a rate of its own. Several streams of one egress send frames
at the same time, each in its own slots. A pair with no slot leaves its queues
unserved.

At a frame boundary each stream chooses, among its bank's queues for its
egress, the highest class that holds a complete frame (strict priority, class 0
first). It then reads exactly that frame's blocks, in order,
block i from sub-bank ``i mod 2`` of cell ``i / 2``. It may start the next frame
of the same queue before that frame's length has arrived, since a queued frame
has at least 10 blocks, but issues at most 9 reads into a frame whose length is
not yet known, because the tenth may be the last and must carry ``end``. The
bank reports the length on ``status_head_*`` three cycles after the read with
``end`` is at its ports, and a stream at full rate depends on that, since one
cycle more costs a few percent of its slots with back-to-back short frames. A stream therefore changes queue only at a known boundary, and
no read is refused.

Packet buffer and read scheduling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each egress stage has a packet buffer of 80 blocks, a ring of 20 entries for
each source bank (entry ``32 x bank + n``, n = 0 to 19). The blocks that a
stream reads wait in its ring in frame order, and each packet slot of the
stream takes the block at the head of the ring. The controller names the entry
with every read and with every slot, so blocks of several streams can arrive in
any order and leave in slot order.

A ring of 20 holds the blocks of every slot that its stream can have in 14
consecutive cycles, which is at most the 20 slots of its egress. This holds
across a calendar switch as well, where the slots of a round can come from two
table sets. A stream whose ring is full therefore has its blocks for the next
14 cycles already read, and from then on it needs from its bank only as many
blocks a round as it has slots, which the bank read walk gives.

Packet blocks reach the buffers on eight packet lanes, one for each sub-bank
lane. The ring of stream (e, b) takes its entries from bank b's two packet
lanes only, and a packet lane writes into at most one ring in a cycle. No
egress therefore limits the packet reads it accepts, and besides the TDM reads
of its bank, the reads of a stream compete only with those of the other streams
of its bank. A block read in cycle t is written into its entry at the end of
t + 5, and the egress stage register takes a slot's block at the end of T + 5,
where T is the cycle in which a TDM read for that slot would be issued. The
read of a slot's block must therefore be issued by T - 1. The entry that a slot
empties takes a new read from T + 1 on, and that block is written at T + 6,
after the egress stage has taken the old one.

A stream reads the two blocks of its head cell in either order, and both in one
cycle where both sub-banks are free. It reads the next cell from the cycle
after the read that pops the head cell. The first read of a cell takes a ring
entry for each block of the cell. A stream reads only blocks 0 to 8 of a frame
whose length has not reached the controller.

Every read is ranked by its deadline, the cycle T of the slot that will take
its block. With n entries of its ring in use, a stream's next block goes to the
(n + 1)th of its next slots. The controller keeps, for each stream, the cycles
T of its slots in the next 14 cycles, at most 20, and a block whose slot is not
among them ranks after every block with a deadline. A stream without slots in
the next 14 cycles reads nothing.

In each cycle, TDM reads take their sub-banks first. Each remaining sub-bank
lane then takes, among the reads that its bank's four streams can make in its
sub-bank, the one with the earliest deadline, so one stream can win both lanes
of its bank with both blocks of its head cell. Every lane winner is issued
except where the winners of a bank's two lanes are reads of two streams that
would both pop a cell. The one with the later deadline is then not issued, and
its lane stays idle in that cycle. Remaining ties rotate round robin among the
16 streams, numbered 4e + b for the stream from bank b to egress e. The first
place among ties passes to the next-numbered stream every cycle, and the phase
of this rotation after reset is free.

The deadlines that rank the reads of a cycle are formed in the cycle before,
from each stream's ring and list as they will be once the slots of that cycle
have taken their blocks and every read that the stream offers in it is granted.
A stream whose offered read loses its lane or its pop to another stream of its
bank therefore ranks later than its state gives, by up to two slots or with no
deadline, until a cycle in which all its offered reads are granted. This keeps
the deadline lookup and the key comparisons out of the cycle that grants the
reads.

A stream has run out in every cycle in which it reads no frame, because every
read of its last frame has been issued, and none of its queues holds a frame
that the bank has reported complete. Blocks of the last frame can still
wait in its ring. The first frame that the stream chooses after it has run out
is held, and its slots carry idle blocks until blocks 0 to 8 of it, or all the
blocks of a shorter frame, have been read. A frame chosen while its stream has
not run out is not held. Its block 0 leaves at the first slot after the last
block of the frame before it for which it was read by T - 1, and every slot in
between carries an idle block.

A packet slot that finds no block at the head of its stream's ring carries an
idle block if its stream is between frames or holds its frame. If its stream is
inside a frame, the slot carries an error block, ``UNDERRUNS`` counts it, the
frame's blocks in the ring are dropped, and the rest of the frame is read from
the bank and discarded. On a load that meets the conditions and keeps the rules
of the next section, no slot underruns.

Provisioning rules
~~~~~~~~~~~~~~~~~~

The user assigns clients and TDM connections to ingress and egress slots and
sends the frames. Software chooses the TDM sub-bank of every ingress TDM slot,
the quotas and the time of every calendar switch. The block checks neither the
conditions on the assignment nor the rules on software's choices, and each row
says what breaks when it is not met.

.. list-table:: Conditions on the assignment
   :header-rows: 1

   * - Condition
     - Reason
   * - Every ingress TDM slot is read by at most one egress TDM slot.
     - The bank keeps one copy of each TDM block.
   * - At most two egress TDM slots of one position read one bank.
     - A bank has two sub-banks, so a third read gets an error block.
   * - For each bank and egress, the packet slots of the egress that name the
       bank are at least the slots of the bank's clients for that egress.
     - The bank's buffer fills and frames are aborted.
   * - The longest frames of a bank's clients, in cells, sum to at most 192.
     - Frames find no free cell and are aborted.

A full assignment, in which every slot of both directions carries traffic,
meets the first three. The last limits the frames sent, so three clients of
1,518-byte frames (96 cells each) cannot share a bank.

.. list-table:: Rules on software's choices
   :header-rows: 1

   * - Rule
     - Reason
   * - The two TDM slots of one word name different sub-banks.
     - A TDM write conflict loses block 1.
   * - Every TDM egress slot names a slot that is TDM, on the named sub-bank,
       in its source bank's table set in use.
     - Otherwise the slot can carry a block written rounds earlier, since the
       row keeps the 2-bit tag of its last write, which matches again every
       fourth round.
   * - No two TDM egress slots of one position read one sub-bank of one bank.
     - The later egress lane gets an error block.
   * - For each bank and sub-bank, TDM reads plus half the packet slots that
       name the bank, rounded up, plus 2 are at most 14 per round.
     - Packet streams of the bank underrun.
   * - For each bank and sub-bank, at least half the bank's packet slots,
       rounded up, plus 2 positions of a round carry no TDM write to that
       sub-bank.
     - Lower cells are not written in time and frames are aborted.
   * - For each bank that packet slots name, the bank read walk gives at least
       the packet slots that name the bank plus 1 blocks a round.
     - Packet streams of the bank underrun.
   * - For each bank with packet slots, the lower-cell write walk gives at
       least the bank's packet slots plus 1 blocks a round.
     - Lower cells are written too slowly and frames are aborted.
   * - Every client's quota is at least the cells of the longest frame it
       sends.
     - Its longest frames are aborted by the quota.
   * - A calendar switch takes effect in the controller at least 20 rounds
       after the one before it.
     - Packet streams whose slots the switches move underrun.

The bank read walk follows one stream that reads every block it can, with the
sub-bank lanes that the TDM reads of the bank leave free. In a position where
both sub-banks are free and no block of its head cell is read, it reads both
blocks. Where one sub-bank is free, it reads that block of a new cell, or the
missing block of a begun cell, and a cell is done when both its blocks are
read. The next cell starts in the next position. The walk goes round three
times, starting with no block of the cell read, or with either block read, and
the blocks read in the third round, fewest over the three starts, are the
figure of the rule. Because every ring takes its entries from its own bank's
lanes, the sub-bank cycles that the walk counts go to the streams of that bank
alone, and no egress refuses a read in them.

The lower-cell write walk follows the cell queue of a bank that never empties.
Each half of the head cell is written in the first position from its start in
which its lower macro takes no TDM write, and the next cell starts in the
position after the second half is written. The walk goes round three times,
starting with nothing written or with either half written, and twice the cells
completed in the third round, fewest over the three starts, is the figure of
the rule.

A switch can move a stream's slots up to a round earlier, and the stream then
takes up to 20 blocks in 14 cycles from a ring that its bank refills by at
least one block a round beyond its slots. The 20 rounds between switches let
the ring fill again before the next switch moves the slots.

The two TDM slots of a word, and the two TDM slots of one bank that one egress
position reads, must take different sub-banks. A bank's TDM slots therefore
fall into chains in which the sub-bank of one slot fixes the others. A slot has
at most one partner in its word and, under the first two conditions, at most
one in the position that reads it, so a chain that closes on itself has an
even number of slots and the three sub-bank rules on words, egress slots and
positions can always be kept. Software chooses the sub-banks by flipping whole
chains. The provisioning algorithm works bank by bank. It flips the chain that
most reduces the amount by which the rules are missed, until no flip helps,
from one choice and then from 39 random ones. A bank with at most 16 chains
that is still not provisioned is then searched over every choice. Software
sets each quota at the cells of its client's longest frame.

The walk margins of 1 block are what a bank with 7 TDM slots and 13 packet
slots can reach at best, with its TDM writes in every other position or its
TDM reads one in every other position.

No full assignment that meets the conditions is known to lack a legal
provisioning, and no load that meets them and keeps the rules is known to
underrun or abort. Both rest on searches with the reference model, recorded in
the run records, not on a proof.

Buffer sizing
~~~~~~~~~~~~~

A stream whose slots drain at least as fast as its clients fill it holds at
most one longest frame of each client waiting or in reception, because the
read of a frame starts as soon as it completes and lags the arrival by at most
one frame time. A frame that is held after its stream ran out waits, in
addition, until blocks 0 to 8 of it are read, and the stream's ring takes up
to 20 of these blocks out of the bank.

The cells that a backlog takes depend on the frames that carry it. A frame of
n blocks takes n / 2 cells, rounded up, so 11-block frames take 6 cells for
every 11 blocks, the most of any frame length. Two clients whose longest
frames are 1,518 bytes hold at most 2 x 191 blocks, which is 192 cells in
191-block frames and at most 209 cells in 11-block frames. One half cell for
each client's frame in reception leaves 6 of the 216 cells for the blocks that
arrive while a held frame waits for its reads.

Calendar switch
---------------

Software writes the inactive table set in every bank and in the controller,
then sets ``CALENDAR_CONTROL.switch``. At the next round boundary the banks take
the new set (``calendar_table`` changes at position 0 of round R), and the
controller takes it one round later, so every TDM block is read exactly once
under the tables it was written with. An unchanged connection keeps its
latency, a moved one changes it once, and no block is lost or repeated.
``CALENDAR_STATUS.active`` tells which set is in use, and
``CALENDAR_STATUS.pending`` is set from the request until the controller has
switched. Once the round counter runs, writes to the active set, and to either
set while a switch is pending, are refused with PSLVERR. While it is not
running, after a core reset, both sets can be written, so software loads set A
before the first marker, or loads set B and switches. Before the counter runs
a switch takes effect at once in the banks and the controller, and
``CALENDAR_STATUS.pending`` is not set. A packet slot whose entry changes at
the switch aborts the frame in reception of its old client.

Top level
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - PLL output pin at the top, port ``clk`` of the partitions
     - 0.914286 ns
     - func
   * - ``ref_clk``
     - port ``ref_clk``, PLL reference only
     - 6.4 ns
     - func
   * - ``apb_clk``
     - port ``apb_clk``
     - 10 ns
     - func, scan_shift
   * - ``scan_clk``
     - port ``ref_clk`` through the PLL bypass at the top, port ``clk`` of the
       partitions
     - 10 ns
     - scan_shift

The PLL multiplies ``ref_clk`` by 7. Its configuration and lock status live on
the APB side and never cross the bridge. The core reset is ``reset_n``
synchronized to ``core_clk`` and held until the synchronized PLL lock. The APB
reset is ``apb_reset_n`` synchronized to ``apb_clk``, and the APB side sees
``reset_n`` through a synchronizer of its own. Each of these three reset
synchronizers has two stages that its reset input clears asynchronously and
that are released on the next two rising edges of its clock, so an assertion of
any width and phase resets its domain. The controller, the top's core
registers, the crossbar and the egress stages leave the core reset one cycle
after the banks and the bridge, so that no command issued before the reset
acts after it. In ``scan_mode`` the PLL is bypassed, the synchronizers' clears
and the synchronized resets are held inactive, and clock-gate test enables
follow ``scan_enable``. The reset synchronizers' flops are the only flops with
an asynchronous clear, and they are on no scan chain. Every other flop has a
synchronous reset or none.

``west_clk`` and ``east_clk`` forward the core clock to the FlexE shim and mux.
Each is tapped from the clock trunk near its edge at a latency equal to the
mean latency of that edge's port registers, and the west inputs and east
outputs are timed against it with 366 ps outside the block at both corners.

Floorplan
~~~~~~~~~

Each partition's core is sized from its synthesized cells, every flop counted
as its scan twin, and its macros, at a fixed height, so that they fill the
target share of it. The die adds two rows on every side.

.. list-table::
   :header-rows: 1

   * - Level
     - Target
     - Core height
     - Arrangement
   * - ``ingress_bank``
     - 52% of the core
     - 64.8 um
     - five register files in one upright row across the middle, pins west
       towards the write logic, a channel without rows west of each; the west
       word enters on the west edge, and the read lanes, status and
       configuration leave on the east edge
   * - ``egress_controller``
     - 58% of the core
     - 140.4 um
     - cells only, the banks' reads, status and calendar on the west edge,
       the crossbar and egress controls, clock, reset, scan and
       configuration on the east edge
   * - ``fxs_switch``
     - 3:2 outline
     - four banks and three 8 um channels, 28 um margins north and south and
       8 um on the west
     - banks stacked on the west, the southern two mirrored about the x axis,
       the controller 11.934 um east of them and centred on them, the crossbar,
       egress stages and PLL in the east region; no rows north and south of
       the controller nor west of it over its height, so that the lanes pass
       the controller in channels free of cells

A partition stands at the top where its M6 signal pins fall on the top's M6
tracks, upright or mirrored, and its own rows need not meet the top's. Each
partition has a 2 um halo at the top, and the PLL a 10 um ring.

The lane pins of banks 1 and 2 stand within the controller's height, so their
lanes climb (bank 1) or fall (bank 2) through the column between the banks and
the controller, on M3, M5 and M7, to reach the lane channels. The column is
11.934 um wide, as wide as the requirements' 12 um allows on the site grid. The controller's
west pins are grouped by bank, each group facing its bank's read and status
pins, with the calendar between banks 2 and 1, so that the column carries no
bank's status or reads past another bank.

Clock trees
~~~~~~~~~~~

Each partition builds its own tree from its ``clk`` port, balanced across
its clock gates, from SLVT buffers. The register files' clock pins are taken
off the clock net while the tree is built and joined to the nearest leaf net
afterwards, since the tree builder would otherwise clock them on a tree of
their own, well ahead of the flops. A partition's view reports the mean
latency of its registers.

The tree builder clocks the clock gates from a tree of their own, about 200 ps
ahead of the registers, and delays the ungated registers until they match the
gated ones. A gate's enable therefore has about 200 ps less than a register's
input. The configuration tables, the client residues and the input queue's
store keep their clock gates, since their enables come from registers. The
header rows of the payload memory and the input queue's two stage registers
load through enables instead, since a gate in front of each header row put
about 600 gates on the tree, and the stage registers' load follows from the
west word in the same cycle.

At the top the PLL output drives a trunk. One branch drives the tree of the
top's own registers from a buffer beside the PLL, and one buffered branch runs
to each partition's clock pin and to each forwarded clock port, with a buffer
every 60 um and none inside a macro's halo or the PLL ring. Delay buffers at
the head of each branch then set its latency:

.. list-table::
   :header-rows: 1

   * - Branch
     - Latency at the slow corner
   * - top registers
     - the latest of the other branches' needs
   * - partition clock pin
     - the top registers' mean latency less the partition's own
   * - ``west_clk``
     - the mean latency of the banks' registers
   * - ``east_clk``
     - the top registers' mean latency

The latencies are measured in a session of their own after the buffers are
placed, because the timer does not see a clock path through buffers added in
the same session. The targets are an insertion delay of at most 595 ps from the
PLL output pin to every flop and macro, and a skew of at most 100 ps across
both levels.

A reset of one domain alone:

- During a core reset the ingress ports accept no word, the east outputs show no
  valid block, and the APB side answers every access to core registers with
  PSLVERR. After it the round counter starts again at the next marker of
  instance 0, and the tables are at their reset values.
- During an APB reset the core keeps switching with its active tables.
  ``PLL_CONTROL`` is reset with the APB domain only while the PLL is not locked,
  as the APB side sees the lock through its synchronizer. A locked PLL keeps its
  configuration and its lock, and a PLL held in reset returns to the running
  setting (0x00000107). An access in the first cycle after either reset is
  served normally.

APB and the configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB slave answers accesses to the top's own registers in the APB domain.
An access to a core address passes through a handshake bridge to the core
configuration bus, which writes and reads the partitions' tables and counters.
The request is a level held until the core acknowledges, and the core acts on a
request only after it has seen the request low since its own reset ended. An
access waiting on the core ends with PSLVERR as soon as the synchronized core
reset or loss of lock is seen on the APB side, and its request is withdrawn.

Crossbar and egress stages
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank's two lanes are registered at the top on arrival. The crossbar
connects the eight sub-bank lanes to eight egress lanes (two per egress) for
TDM blocks as the controller's ``crossbar_*`` commands name. Beside the
crossbar register, the top registers the eight sub-bank lanes once more as the
packet lanes. The controller sends one ``packet_*`` command for each sub-bank
lane, with a valid bit, an egress and an entry (0 to 19) of that egress's ring
for the lane's bank, and the egress stage named writes the lane's block there.
Each egress stage then builds the east word from the controller's ``output_*``
commands: a TDM block from its egress lane, a packet block from the buffer, an
idle block or an error block. It sends an error block in place of any block
with a parity error, an invalid sync header or a lane error flag, and counts
the parity errors of blocks that have a valid sync header and no lane error
flag, since a TDM row not written since the core reset may hold any payload and
parity. A write to ``PARITY_INJECT`` inverts one payload bit of the next
non-idle block of the named egress, for test. The east word is registered at
the east edge.

Latency per connection
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge (cycle end)
     - Event
   * - t
     - west input register (bank)
   * - t + 3
     - TDM macro write
   * - read issue + 1
     - macro read
   * - read issue + 2
     - bank lane register
   * - read issue + 3
     - top lane input register
   * - read issue + 4
     - crossbar register
   * - read issue + 5
     - egress stage register, packet buffer write
   * - read issue + 6
     - east output register

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Each level builds its own grid. A partition's M6 straps are its supply pins,
and the top joins them from its M7 straps where they cross. The top's M9
straps carry the bumps.

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Straps, each net
     - Supply pins
   * - Partitions
     - M1 and M2 rails, M5 and M6 straps
     - M5 of 0.12 um and M6 of 0.288 um every 5.4 um. The register files' M4
       rails take the M5 straps that cross them.
     - M6 straps
   * - Top
     - the partitions' layers over its own rows, M7, M8 and M9 over
       everything
     - M7 of 0.544 um every 10.8 um, M8 and M9 of 1.6 um every 12.8 um
     - M9 straps
   * - VDDA at the top
     - M8 and M9 over the PLL
     - M8 in line with the core's M8 straps, one M9 strap of 1.6 um over the
       PLL's VDDA bars
     - two 8 um landings at the ends of the M9 strap

The PLL's 10 um ring is closed to the core grid on M5 to M9. VSS reaches the
PLL over M8 straps that bridge the ring, and no VDD strap crosses the PLL or
its ring.

The die has a flip-chip array of 16 um pads. Each rail has its bumps on a
square grid of 51.2 um, and the VSS grid lies 22.4 um east and 22.4 um north of
the VDD grid, so that the rails alternate along both axes. The pitch is four
strap pitches, the multiple of 12.8 um nearest to 50 um, which keeps any cell
inside the array within about 36 um of a bump of each rail. Each pad is centred
between two M9 straps and two M8 straps of its own net. At 16 um it covers
both M9 straps over their whole width, whose outer edges are 14.4 um apart,
and it leaves 6.4 um between the pads of the two rails. The VDD and VSS straps of a pair stand 3.2 um apart, so the second
rail cannot sit at half a pitch, and 22.4 um is the nearest offset that keeps
its pads on its own straps. No core bump lies over the PLL or its ring. The two
VDDA bumps stand on the landings at the ends of the VDDA strap, 32 um apart.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Source points in the drop analysis
   * - VDD
     - 52
     - 520, ten a bump
   * - VSS
     - 52
     - 520, ten a bump
   * - VDDA
     - 2
     - 6, three a bump

M9 is thin, so a single feed point a bump overstates the drop. The analysis
feeds each net at points every 3.2 um along its M9 straps under each pad, which
meets every M8 strap under the pad. The points are generated from the top's
layout database.

The requirements allow a static drop of 2.5% of the supply between a bump and
a cell. The top keeps 1.5% and each partition 1.0%. The top's path from a bump
to a partition's M6 pin runs through the thin M9 and carries the current of
every partition, while a partition's path from its pins to its cells is short
on straps every 5.4 um. VDDA lies on the top's grid alone and keeps within the
top's share. A partition is judged fed over all its M6 pins, and its drop comes
on top of the top's drop at those pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Static drop
     - At 0.7 V
   * - Top, VDDA included
     - 1.5%
     - 10.5 mV
   * - Each partition
     - 1.0%
     - 7.0 mV
   * - Bump to cell
     - 2.5%
     - 17.5 mV

.. list-table::
   :header-rows: 1

   * - Macro
     - Power in the analysis
     - Counted in
   * - 128x64 register file
     - 3 mW each, an estimate
     - the ingress bank's analysis
   * - 64x64 register file
     - 2 mW each, an estimate
     - the ingress bank's analysis
   * - PLL
     - 5 mW, on VDDA
     - the top's analysis

The register files' figures are estimates, since their models are typical
only. At the top each partition counts with the power of its own analysis, so
the register files are not counted there again.

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Blocks per round per direction
     - 80
     - 4 instances x 20 slots
   * - Reads per bank per round
     - 28
     - 2 sub-banks x 14 cycles, against at most 20 blocks arriving
   * - Packet cells per bank
     - 216
     - rows 40 to 255
   * - Longest frame
     - 191 blocks, 96 cells
     - 1,518 bytes plus preamble in 66-bit blocks
   * - Shortest frame
     - 10 blocks, 5 cells
     - 64 bytes plus preamble
   * - TDM latency
     - 9 to 35 cycles
     - 1 to 27 cycles in the TDM region plus K = 8
   * - Packet buffer per egress
     - 80 blocks
     - a ring of 20 entries for each of the 4 source banks, since a stream can
       have 20 slots in 14 cycles across a calendar switch
   * - Packet lanes
     - 8
     - one for each sub-bank lane, and a ring takes its entries from its own
       bank's two
   * - Link entries
     - 16 bits
     - 8-bit next cell and 8-bit next frame length

Partition interfaces
--------------------

Every partition input is registered at its first flop and every output comes
from a flop, so every path between partitions is registered at both ends. All
partition ports are in ``core_clk``. Buses for several lanes are packed with
lane 0 in the lowest bits. A bank's sub-bank lane k is lane ``2 x bank + k`` of
the controller, and egress lane j of egress e is lane ``2 x e + j``.

Ingress bank
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``reset_n``
     - in
     - 1
     - core clock, synchronous reset (active low)
   * - ``scan_mode``, ``scan_enable``
     - in
     - 1
     - test mode, scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - scan chains (outputs tied low in the RTL, stitched in the flow)
   * - ``in_data``, ``in_valid``, ``in_slot``, ``in_marker``
     - in
     - 132, 2, 5, 1
     - ingress word
   * - ``calendar_valid``
     - in
     - 1
     - round counter running
   * - ``calendar_position``, ``calendar_round``
     - in
     - 4, 2
     - position and round (modulo 4) of the word at ``in_*`` in this cycle
   * - ``calendar_table``
     - in
     - 1
     - table set (0 = A) for the word at ``in_*``
   * - ``calendar_pending``
     - in
     - 1
     - a switch is pending, so every table write is refused
   * - ``calendar_realign``
     - in
     - 1
     - one-cycle pulse when the counter realigns, clears the alarm
   * - ``read_valid``, ``read_tdm``, ``read_pop``, ``read_end``
     - in
     - 2 each
     - read of sub-bank k, TDM or packet, pop the head cell after it, end the
       head frame
   * - ``read_row``, ``read_tag``
     - in
     - 12, 4
     - TDM row (6 bits) and expected round tag (2 bits) per sub-bank
   * - ``read_queue``
     - in
     - 10
     - packet queue (5 bits) per sub-bank
   * - ``lane_valid``, ``lane_error``, ``lane_parity``
     - out
     - 2 each
     - read result per sub-bank, three cycles after the read
   * - ``lane_data``
     - out
     - 132
     - block per sub-bank (66 bits)
   * - ``status_marker``
     - out
     - 1
     - ``in_marker`` two cycles later
   * - ``status_alarm``
     - out
     - 1
     - calendar alarm
   * - ``status_append_valid``, ``status_append_queue``,
       ``status_append_length``, ``status_append_head``
     - out
     - 1, 5, 8, 1
     - a frame was appended to a queue; with ``head`` it is the queue's only
       frame and the length is its own
   * - ``status_head_valid``, ``status_head_queue``, ``status_head_length``
     - out
     - 1, 5, 8
     - a read with ``end`` left frames in the queue; length of the new head
       frame
   * - ``status_refused``
     - out
     - 1
     - a packet read found its queue empty
   * - ``cfg_*``
     - 
     - 
     - configuration bus

Egress controller
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``reset_n``, ``scan_mode``, ``scan_enable``
     - in
     - 1
     - as for the bank
   * - ``scan_in``, ``scan_out``
     - in, out
     - 7
     - scan chains
   * - ``calendar_*``
     - out
     - 1, 4, 2, 1, 1, 1
     - to every bank, as the bank's inputs
   * - ``read_valid``, ``read_tdm``, ``read_pop``, ``read_end``
     - out
     - 8 each
     - per sub-bank lane
   * - ``read_row``, ``read_tag``, ``read_queue``
     - out
     - 48, 16, 40
     - per sub-bank lane
   * - ``status_marker``, ``status_alarm``, ``status_append_valid``,
       ``status_append_head``, ``status_head_valid``, ``status_refused``
     - in
     - 4 each
     - per bank
   * - ``status_append_queue``, ``status_head_queue``
     - in
     - 20 each
     - per bank
   * - ``status_append_length``, ``status_head_length``
     - in
     - 32 each
     - per bank
   * - ``crossbar_valid``, ``crossbar_source``
     - out
     - 8, 24
     - per egress lane: take a TDM block from the sub-bank lane (3 bits)
   * - ``packet_valid``, ``packet_egress``, ``packet_address``
     - out
     - 8, 16, 40
     - per sub-bank lane: write the lane's packet block into the packet
       buffer of the egress (2 bits), entry n of the bank's ring (5 bits)
   * - ``output_kind``, ``output_address``
     - out
     - 16, 56
     - per egress lane: 0 idle, 1 TDM, 2 packet, 3 error, and the buffer entry
       (7 bits)
   * - ``output_valid``, ``output_slot``, ``output_marker``
     - out
     - 8, 20, 4
     - per egress: the egress calendar
   * - ``cfg_*``
     - 
     - 
     - configuration bus

A read at the controller's ports in cycle t is at the bank's ports in the same
cycle. Its block is at the bank's ``lane_*`` in cycle t + 3 and is registered at
the top at the end of t + 3. The ``crossbar_*`` or ``packet_*`` command for it is at the
controller's ports in cycle t + 3 and is registered at the top at the end of
t + 3, beside the data, and the crossbar register takes the block at the end of
t + 4. The ``output_*`` command for the slot is at the controller's ports in
cycle t + 4, registered at the top at the end of t + 4, and selects the block
that the egress stage register takes at the end of t + 5. The east output
register takes it at the end of t + 6. A packet block written into the buffer
at the end of t + 5 can be selected for an egress stage capture from t + 6 on.

Configuration bus
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle request to this partition (the top decodes the window)
   * - ``cfg_write``, ``cfg_address``, ``cfg_wdata``
     - in
     - 1, 9, 32
     - write or read, word address in the partition's window, write data
   * - ``cfg_ready``
     - out
     - 1
     - one-cycle answer, 2 to 8 cycles after the request
   * - ``cfg_rdata``, ``cfg_error``
     - out
     - 32, 1
     - read data and refusal, valid with ``cfg_ready``
   * - ``cfg_interrupt``
     - out
     - 1
     - any enabled interrupt status bit is set

A partition has at most one request outstanding. An error answer means that
the address is unmapped, the register is read-only, or the write was refused,
and nothing changed.

RTL freeze
----------

The RTL is frozen at commit cbfb315. A later change needs a reason from a
report, a review or a failing test, and names it.

The outline of each level follows from the freeze. The partitions' cores are
sized from the synthesized netlists of the freeze, every flop counted as its
scan twin, at the heights of the floorplan.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Cell and macro area for the target
     - Core
     - Die
   * - ``ingress_bank``
     - 41,912
     - 6,376.4 um2 of cells and 1,357.7 um2 of macros at 52%
     - 229.554 x 64.800 um
     - 230.634 x 65.880 um
   * - ``egress_controller``
     - 57,518
     - 7,421.6 um2 of cells at 58%
     - 91.152 x 140.400 um
     - 92.232 x 141.480 um
   * - ``fxs_switch``
     - 60,573
     - the partitions, channels and margins of the floorplan, at 3:2
     - 454.248 x 302.670 um
     - 455.328 x 303.750 um

The placed areas of each run are in the project's run records.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - the top's own scan chains from 6 to 10 (``scan_in`` and ``scan_out`` 39
       bits wide)
     - the top's placement (run fxs_switch.6) stitched up to 2,372 flops into one
       chain, against about 1,500
   * - the packet read scheme of "Packet buffer and read scheduling": a ring of
       20 buffer entries for each stream, written from its own bank's two
       sub-bank lanes, and reads ranked by deadline
     - full loads that keep the provisioning rules underran (design review rows
       17 and 19)
   * - the controller's scan chains from 5 to 7 and the top's own from 10 to 19
       (``scan_in`` and ``scan_out`` 50 bits wide)
     - with the rings, synthesis gives 8,928 flops in the controller and 25,822
       in the top, over 1,500 a chain at 5 and 10 chains
   * - the controller's core 169.56 um high
     - the controller's cells grew with the rings, and a taller core keeps the
       top near 3:2 with room east of the controller
   * - the top's die 40 um higher, with channels without rows north and south
       of the controller and west of it over its height
     - the controller closes M2 to M6 over 56% of the die's height, and the
       top's cells beside it sent their nets across it, so the top's global
       route did not converge (run fxs_switch.21)
