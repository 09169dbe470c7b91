The packet read scheme on random full loads
===========================================

Full loads that keep every row of the specification's provisioning rules still made packet streams underrun
and lose frames. One such load, of the full-load shape (16 TDM slots and one 4-slot client for egress 0 in
every bank, egress 0 with 4 TDM slots and 16 packet slots, 4 naming each bank), sent an error block at block 2
of a 191-block frame from bank 3 about 580 rounds after the counter started. The reference model showed the
same on random loads of every shape. These runs, all in the reference model, found the causes and gave the
scheme that the model now uses by default (commit 647a0b5).

Deeper buffers alone
--------------------

The first trial kept the scheme and only deepened the read-ahead and the hold (``rule_search.py`` on 100
random and 100 full-shape loads of 300 rounds, under the candidate walk rules):

=====================================  ================
read-ahead entries, buffer, hold        loads that fail
=====================================  ================
4, 32, 2 (the scheme of the RTL)        21
8, 48, 2                                11
16, 80, 2                               12
16, 80, 8                               6
=====================================  ================

So the depth was not the cause. Reading the failing runs cycle by cycle then gave three causes.

- A packet read needs a free sub-bank lane of its bank and a free egress lane of its egress in the same cycle.
  Where a bank's two TDM reads fall exactly in the positions in which the egress has its free lanes, the stream
  is never read. The model test ``test_packet_lanes_of_their_own_feed_a_stream_that_tdm_lanes_would_starve`` is
  such a load: it keeps every rule, and the old scheme sends none of its frames.
- A cell was read sub-bank 0 first. Where sub-bank 0 is free in one run of positions and sub-bank 1 in another,
  a lone stream got about 2 blocks a round (seeds 5007 and 5036: 8 blocks a round for a 10-slot stream).
- A frame left after 2 blocks were read ahead, and at a frame start the next free sub-bank 0 cycle could come
  after the third slot, as in the example. A hold at every frame start loses slots instead, and at full load
  the backlog then grows until the bank runs out of cells.

The scheme chosen
-----------------

Two packet lanes per egress that carry no TDM block; the two blocks of a head cell read in either order; a ring
of 10 buffer entries per stream (40 per egress); reads ranked by the deadline of the slot that will take the
block, from a list of each stream's slots in the next 14 cycles; a second pass of the egress arbitration for
lanes whose first read was refused; a hold of 9 blocks only after a stream has run out of frames. Two rules on
software's choice of TDM sub-banks were added (the bank read walk and the lower-cell write walk), with an
algorithm that flips linked chains of TDM slots. What each part adds, on 120 loads (seeds from 6001) with that
part taken out:

=======================================================  ================
taken out                                                loads that fail
=======================================================  ================
nothing                                                  0
packet lanes of their own (packet blocks on TDM lanes)   6
either order inside a cell                               61
hold only after running out (hold at every frame)        87, all aborts
deadline key (entries in the ring less slots a round)    1
rings of 10 (rings of 8)                                 2
all of it (the old scheme)                               54
=======================================================  ================

Figures
-------

``rule_search.py "" --arrangements 300 --full 150 --burst 75 --clustered 75 --rounds 1000 --first-seed 10001``::

    : 600 arrangements x 1000 rounds, 0 failing, 0 not provisioned, underruns 0, aborts 0, peak cells 202, buffer entries 10, 260 s

The same with ``--first-seed 20001`` also ended with 0 failing (peak 199 cells). The old scheme on the first
200 loads of seed 10001 (``"scheme=entries" --arrangements 100 --full 50 --burst 25 --clustered 25``)::

    scheme=entries: 200 arrangements x 1000 rounds, 87 failing, 0 not provisioned, underruns 3290, aborts 15, peak cells 216, buffer entries 4, 77 s

Its first loss came by round 100 in 52 of the 87 loads, by round 300 in 71, at a median of round 76. The
example load, typed in slot by slot with frames of seed 11, underruns 9 times in 1,000 rounds under the old
scheme, the first at round 34 on bank 3 to egress 0, and not at all under the new one (158 frames sent).
``rule_search.py "" --survey 5000 --first-seed 30001`` provisioned all 20,000 random full assignments (5,000
of each shape) and the example; with a margin no load can meet (``walk=40``) the survey fails.

A review that tried to break it
-------------------------------

A search aimed at the scheme's weak points (guided climbs on read slack and on cells in use, and loads built
by hand) found legal loads that still underrun in the model:

- A static full load: banks 0 and 1 each with one client on slots 10 to 19 for egress 0 and TDM on slots 0 to
  9, egress 0's slots 0 to 9 naming bank 1 and 10 to 19 naming bank 0, every other slot TDM, both clients
  sending 11-block frames back to back: 90 underruns in 1,000 rounds. The next frame becomes visible one
  cycle before the last read of the frame before it, so it is not held, and the stream's 10 slots then come in
  7 cycles. Of 80 loads of this shape, 3 fail with 11-block frames and 3 with 10 and 11 blocks alternating.
- A calendar switch between two legal sets that moves a stream's slots half a round earlier: 5 underruns
  after one switch, 252 when switching every 4 rounds. The move uses up the stream's lead and no hold follows.
- A climbed random load whose bank 2 has 9 TDM reads on sub-bank 0, the read rule's limit: 33 underruns in
  1,000 rounds. The bank read walk rule counts a whole round and ignores the egress's other streams.
- A bank with TDM slots 1, 3, 6, 9, 12, 15 and 18 and 13 packet slots has no sub-bank choice that keeps the
  new walk rules, so not every full assignment can be provisioned; the data path itself carried such a load
  without an abort.
- Cells in use reached 214 of 216 on a climbed load, against 202 on the random loads.

The RTL of the scheme (commit 7e22fd9 on the branch ``ring-read-scheme``, not merged) passes every bench run and the example load
for 1,000 rounds, but on the synthesized controller its read issue path reads a slack of -969 ps
(OpenSTA at the slow corner, no wires; -50.3 ps before), from a stream's ring pointer through the deadline
pick and both arbitration stages into the stream's offset. It grows the controller from 57,518 to 64,993
cells and 6,943 to 7,538 flops. So the scheme was not taken into the design.

A second version
----------------

Reading the review's failing runs cycle by cycle showed that the stream's lead was not lost at frame starts
(holding every frame until it had been visible 14, 20 or 28 cycles left case 1 at 89 to 90 underruns). In
case 1 the stream reads barely more than its slots a round, so a ring of 10 enters each burst of 10 slots in 7
cycles with 5 or 6 blocks; a calendar switch can give a stream 20 slots in 14 cycles. The model now keeps a
ring of 20 entries per stream (80 per egress), the smallest that covers every 14-cycle window of an egress;
rings of 16 still underran when switches every 3 or 4 rounds swapped case 1's streams (47 and 78 in 1,000
rounds). The walk margins drop to 1 block, the review's cases 5 and 6 become conditions on the user's
assignment, and software spaces calendar switches 20 rounds apart, since switching every 2 rounds still
underran on one of ten loads (7 in 1,000 rounds). With that:

- the review's cases 1 to 3 and its variants: no loss; case 4's layouts are provisioned;
- ``rule_search.py`` on the 600 loads of seeds 10001 and of 20001: 0 failing, peak 194 cells, 20 ring entries;
- ``--survey 5000 --first-seed 30001``: all 20,000 assignments and the example provisioned;
- 62 climbs on read slack found no loss (least slack 3 cycles); climbs on cells in use peaked at 208.

The rings cost about 11,000 flops and 160 clock gates more than the first version's plan across the four
egresses.

Read issue split over the key and grant stages
----------------------------------------------

The path above has about 60 gate levels: ring pointer, slot take, deadline pick, lane ranking, both egress
passes and the stream's next state. Three ways to cut it were run through the reference model (with the bank's
cell queue as below):

.. list-table::
   :header-rows: 1

   * - Arbitration (model option)
     - 1,200 random full loads (seeds 10001 and 20001)
     - Typed loads and climbs
   * - keys and grants in one cycle, two choices a lane (``lanes``, 2)
     - 0 failing, peak 194 and 193 cells
     - no loss
   * - offers made a cycle ahead from the state advanced by the offer in flight, dropped after a partial grant
     - not run on the model; the RTL of it (scratch) lost 85, 33 and 29 blocks on three typed loads of the bench
       where one-cycle issue lost 0, 5 and 4
     -
   * - keys formed a cycle ahead as if every offered read were granted, one choice (``speculative``)
     - 1 failing (seed 10272, 4 underruns)
     - a climbed load lost frames in 10 of 40 frame draws; a refused stream ranked up to two slots late
   * - keys from the list registered the cycle before and the ring after this cycle's slots, one choice
       (``registered``, the default)
     - 0 failing, peak 197 and 193 cells
     - no loss on the review's stale-key loads

One choice a lane removes the second egress pass, and keys formed a cycle ahead take the deadline pick and the
key comparisons out of the grant cycle. The RTL forms its keys as if every offered read were granted, the third
row: a first RTL of exact keys (the fourth row, keys selected in the grant cycle by that cycle's slot take)
underran on two bench runs (``queue_fill`` 3, ``stream_timing`` 42 underruns) and was not synthesized, so it was
set aside. OpenSTA at the slow corner on the synthesized controller, no wires:

.. list-table::
   :header-rows: 1

   * - Path
     - Start and end
     - Slack
   * - grant loop
     - a stream's ``ready`` to its ``read_pointer``
     - +28.6 ps
   * - key stage
     - ``u_deadlines.count`` to the arbiter's registered order bits
     - +55.9 ps
   * - commands
     - ``ready`` to ``u_commands.read_end``
     - +39.4 ps
   * - worst
     - ``reset_q`` to ``u_tables.entry[].value`` (a reset net of 160 loads that synthesis leaves unbuffered)
     - -125.0 ps

The controller grows from 64,993 to 81,818 cells (7,737 to 9,774 um2) and the top, with the partitions as
black boxes, from 78,047 to 137,252 cells (12,246 to 20,702 um2), most of it the 80-entry packet buffers and
their 80:1 read selects; the top's worst core path keeps +455.8 ps.

The bank's cell queue
---------------------

The model wrote a cell into the macros two cycles after the packer, where the RTL takes three more (stage, store,
head register). With the RTL's timing, frames become visible three cycles later, and the typed load of 11-block
frames switched every 20 rounds, the least the rules allow, loses one block in 600 rounds under every
arbitration above (it lost none with the earlier timing). A review of the scheme found a second family: a
stream of 7 slots whose bank read walk gives 8 blocks a round loses 46 cycles to another stream of its egress
and runs dry at the end of a 191-block frame (6 underruns in 150 rounds, in all 20 frame draws). Holding every
frame start until 9 blocks are read removes both in the model, but aborts 3 frames for want of cells on one of
70 random loads. Both stay open.

Rings written from their own bank's lanes
-----------------------------------------

Three of the open loads were run again in the model with a count of the lane winners that each egress refused:
the random load of seed 10272, the load of 11-block frames switched every 20 rounds, and a load climbed toward
small read slack with a 7-slot stream from a bank whose read walk gives 8 blocks a round, of the family of the
last section. In each, the stream that underran had winners refused shortly before, because its egress's two
packet lanes went to another of its streams with an earlier deadline:

- random load of seed 10272: 4 to 6 winners of stream (0, 3) refused in the 10 rounds before each of its 4
  underruns, most of them while stream (0, 2) took both lanes;
- the load of 11-block frames switched every 20 rounds: 21 winners of stream (0, 1) refused in rounds 95 to 105,
  and in round 105 the last block of an 11-block frame missed T - 1;
- the climbed load as typed into the model tests, whose stream (0, 0) has 7 slots in 5 cycles: 28 of its winners
  refused in its first 60 rounds, most of them while stream (0, 1) took the lanes, and underruns from round 61
  on.

The bank read walk counts the cycles of those refused winners as the stream's. A ring only ever holds blocks of
its own bank, so its entries can be written from that bank's two sub-bank lanes. In the changed scheme the top
registers the eight sub-bank lanes once more as packet lanes, the controller sends one packet command per
sub-bank lane (valid, egress, entry), and every lane winner is issued except the later of two reads of one bank
that would both pop a cell. The crossbar's packet outputs and the egress's choice among its lane winners go.
Rings stay at 20 entries a stream, and the keys are still formed a cycle ahead as if every offered read were
granted. In the model this is ``packet_lanes="bank"``, the default, and ``"own"`` keeps two packet lanes an
egress for comparison.

.. list-table::
   :header-rows: 1

   * - Model run (keys formed a cycle ahead, rings of 20 unless named)
     - Two packet lanes an egress (``lanes=own``)
     - Rings written from their own bank's lanes
   * - ``rule_search.py "" --arrangements 300 --full 150 --burst 75 --clustered 75 --rounds 1000 --first-seed
       10001``, 600 loads
     - 1 failing (seed 10272, 4 underruns), peak 198 cells
     - 0 failing, peak 194 cells, 20 ring entries
   * - the same with ``--first-seed 20001``
     - 0 failing, peak 194 cells
     - 0 failing, peak 193 cells
   * - both with ``arbitration=registered``
     - not run again
     - 0 failing, peak 194 and 193 cells
   * - both with ``ring=10``
     - not run
     - 0 failing, peak 199 and 201 cells
   * - typed loads: 11-block frames (300 rounds), switches every 4 rounds (300), crowded load (300), example
       full load (400)
     - no loss
     - no loss
   * - the 11-block load switched every 20, 10 and 5 rounds, 600 rounds each
     - 1 (round 105), 7 and 5 underruns
     - no loss
   * - the climbed load for 1,000 rounds, as climbed and as typed into the model tests
     - 42 and 51 underruns (47 on the first with ``arbitration=registered``)
     - no loss, also with ``arbitration=registered``
   * - typed loads with rings of 14
     - 1, 7 and 24 underruns on the 11-block load switched every 20, 10 and 5 rounds, 34 on the typed climbed load
     - no loss
   * - typed loads with rings of 10: switches every 4 rounds, the 11-block load switched every 20, 10 and 5
       rounds
     - 95, 172, 68 and 59 underruns
     - 64, 52, 15 and 59 underruns
   * - typed loads with rings of 10: 11-block frames, crowded load, typed climbed load
     - 27, 4 and 53 underruns
     - no loss

On the 120 loads of seed 6001 (``--arrangements 60 --full 20 --burst 20 --clustered 20``, keys from the list
registered the cycle before), two packet lanes an egress lose nothing either (peak 195 cells against 194). With
the rings written from their own bank's lanes, a hold at every frame start and provisioning without the walk
rules lose no frame on these loads, where the earlier runs with two packet lanes an egress lost frames on 2 and 1
loads. ``check_specification.py`` passes its 58 figures, and ``tests/full_loads.py`` writes the same file as
before, since the steady rounds that moved (48 and 49 from 50) lie under its floor of 100 rounds.

Not run: the testbench and the RTL of the change, which is being written beside these runs; the climbed load
that lost frames in 10 of 40 frame draws when a refused stream ranked late, which is not among the loads kept;
new climbs against the changed scheme; and the survey and the entry scheme, which do not depend on the packet
lanes. The 20-round spacing of switches still rests on the periods tried (4, 5, 10 and 20 rounds).

Not checked
-----------

These are runs, not proofs: no proof shows that the scheme never underruns, or that the sub-bank algorithm
always succeeds. The 20-round spacing of switches rests on a rough argument and on periods of 2 to 9 and 20
rounds only. The controller's timing is read on its synthesized netlist without wires, and it has not been
placed; the RTL's keys were not compared with the model's cycle by cycle. Random and clustered loads of one
seed share their packet layout. ``--lower-cells`` does not apply the new write walk.

Searches behind the provisioning rules and the buffer sizing
------------------------------------------------------------

The specification states that no full assignment that meets its conditions is known to lack a legal
provisioning, that no load that meets them and keeps the provisioning rules is known to underrun or abort, and
how many cells the backlog of two clients can take. These are the reference model's runs that those statements
rest on, as the specification gave them until it stated only their conclusions: the survey and the comparison with
entries in slot order date from before the packet lanes of their own bank (commit 578ee08), which they do not
depend on, and the rest were run on that commit.

The reference model's survey (``rule_search.py "" --survey 5000 --first-seed 30001``) provisioned all 20,000 random
full assignments, 5,000 each of random shape, of the full-load shape, with a 12-slot stream from one bank, and with
every bank's TDM slots read in runs of positions, and the example assignment of the testbench. A search that climbed
9,702 single-bank layouts of 2 to 18 TDM slots toward layouts that the algorithm cannot provision found none.

On loads that meet the conditions and keep these rules, the reference model finds no underrun and no abort. Its runs
``rule_search.py "" --arrangements 300 --full 150 --burst 75 --clustered 75 --rounds 1000`` with ``--first-seed
10001`` and ``20001`` drew 1,200 full loads provisioned by that algorithm, with every client sending frames of 64 to
1,518 bytes back to back: 300 of random shape, 150 of the full-load shape (16 TDM and 4 packet slots per ingress,
all packets to egress 0 in 16 slots, 4 naming each bank), 75 with a 12-slot stream from one bank whose TDM slots one
egress reads in runs, and 75 with every bank's TDM slots read in runs. Each ran for 1,000 rounds with no underrun
and no abort, with at most 194 cells in a bank and 20 entries in a ring. With entries in slot order and packet
blocks on the egress lanes that TDM leaves, 91 of the first 200 of these loads lose frames within 1,000 rounds
(``rule_search.py "scheme=entries" ...``).

Loads built against the scheme's weak points run without loss as well:

* 11-block frames on a stream that takes 10 slots in 7 cycles
* the same load with its two streams swapped between the halves of their egress every 20 rounds, so that a switch
  gives a stream 20 slots in 14 cycles while its clients send at the slot rate, and the same switched every 5 or 10
  rounds, closer than the rules allow
* switches every 4 rounds between two table sets that move such a stream by half a round
* a stream of 6 slots from a bank read 9 times a round on one sub-bank while its egress serves 12 slots of another
  bank
* a stream of 7 slots from a bank whose walk gives 8 blocks a round, with 191-block frames among 11-block ones,
  beside a 9-slot stream of the same egress

The loads with switches that move a stream by half a round underrun with rings of 10 and not with rings of 14 or 20.
No load that meets the conditions and keeps the rules is known to underrun or abort. This rests on the searches
above, not on a proof.

The reference model's buffer run, two clients of back-to-back 1,518-byte frames in every bank, peaks at 192 cells,
and the 1,200 random full loads above at 194. Neither aborts a frame.
