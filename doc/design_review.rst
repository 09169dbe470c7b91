Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan found five more cases (rows 12 to 16), random full loads through the
reference model found row 17, and a reading of the ring read scheme that
followed found rows 18 and 19. Row 20 is the change of architecture that the
fix of row 19 makes. Each row gives the failing case, its severity, the change
made, and the test or run that covers it. A run named here is a run of the
top-level testbench (``+test=NAME``) or a flow or sign-off run recorded under
``runs/``. A row whose run does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two packet clients of one instance map to one queue. With one residue
       per queue their blocks are packed into the same cells and every frame
       of both clients is corrupted.
     - high
     - Residue and frame state are kept per client, and a frame is appended to
       its queue only when it ends.
     - ``workload`` (two clients of bank 0 on one queue, checked frame by frame)
   * - 2
     - Two egresses each stream a full-rate frame from one bank, or a
       TDM-heavy bank feeds a 20-slot packet egress, and the egress buffer
       empties inside a frame.
     - high
     - Egress packet slots name their source bank, so each bank and egress
       pair is a stream of fixed rate. The provisioning rules bound each
       bank's reads. An underrun that happens anyway ends the frame with an
       error block and is counted.
     - ``workload`` (bank 1 feeds two egresses at 20 blocks a round),
       ``misprovision`` (underrun error block and counter)
   * - 3
     - Three clients start 1,518-byte frames together and fill the buffer
       with frames that never end. A slot moved to another client at a switch
       leaves a half frame that never ends.
     - high
     - Per-client cell quota. A frame that exceeds it, finds no free cell or
       loses its slot at a switch is aborted and read out ending in an error
       block, or freed when it is shorter than 10 blocks.
     - ``buffer_full`` (aborts and recovery), ``calendar_switch`` (packet
       slot moved mid-frame)
   * - 4
     - TDM on the ten even slots puts all TDM reads in sub-bank 0 and starves
       packet cells, and a lower-row cell waits for both lower macros.
     - high
     - The slot map names each TDM slot's sub-bank, and the specification
       gives the balancing rule. Cells use the upper rows first, and a lower
       cell writes each block when its own macro is free.
     - ``workload`` (bank 0 has TDM on the even slots, balanced by the rule),
       ``misprovision`` (write-conflict count)
   * - 5
     - Strict priority switches queue twice per 64-byte frame, and learning
       a frame's end from the bank wastes grants, so class 1 loses 12% at
       line rate.
     - high
     - The bank reports each frame's length when it becomes the head, the
       controller reads exactly that many blocks, and it may continue into
       the next frame of the same queue.
     - ``line_rate`` (two classes of 64-byte frames at line rate, delivered
       blocks measured)
   * - 6
     - A TDM client moves from slot 2 to slot 16 at a switch and stays one
       round late, or the reverse move loses a block.
     - high
     - Every TDM read takes the block written exactly one round earlier, with
       the egress calendar K = W + R cycles behind. Banks switch at round R and
       the controller at R + 1.
     - ``calendar_switch`` (every block once, latencies constant or changed
       once)
   * - 7
     - A core reset or loss of lock during an APB access that waits on the
       core hangs the bus, and a short reset can let a posted write act after
       it was reported as failed.
     - medium
     - A waiting access ends with PSLVERR when the synchronized core reset or
       unlock is seen, and its request is withdrawn. The core acts on a
       request only after seeing it low since its reset ended.
     - ``core_reset`` (access in flight and in the first cycle after)
   * - 8
     - Instance 2 arrives late or a marker is missing. Banks counting their
       own rounds repeat or lose blocks with no alarm.
     - medium
     - One round counter in the controller drives every bank. Banks check
       every word, raise an alarm and give error blocks for their TDM slots.
       A round tag on each TDM row turns a wrong-round read into an error
       block.
     - ``alignment`` (alarm, error blocks, recovery after realignment
       without stopping the round counter)
   * - 9
     - A bank's flops alone reach 59% utilization in 180 x 45 um against the
       52% target.
     - high
     - Banks planned at about 9,300 um2 and the die at about 360 x 240 um.
     - first synthesis cell count and placed utilization (``runs/``)
   * - 10
     - The PLL's ground pin lies inside its 10 um ring, which no strap may
       enter, so VSS cannot reach it.
     - high
     - VDDA and VSS reach the PLL's pins from above on M8 and M9. No VDD
       strap crosses the PLL or its ring.
     - top floorplan check (``runs/``); sign-off grid and ir at the top (not
       run yet)
   * - 11
     - The top's own flops are about 5,400, so the top is about 16,000 cells,
       not 14,000.
     - medium
     - The top is planned at about 16,000 cells, and the packet buffer depth
       is derived in the specification.
     - first synthesis cell count of the top (``runs/``)
   * - 12
     - Each ingress has 16 TDM and 4 packet slots, all packets for egress 0,
       which has 16 packet slots. No bank has 16 spare reads a round, so the
       rate rule never lets a frame start, and without it frames underrun.
     - high
     - The rate rule is replaced by packet streams: each egress packet slot
       names its source bank, and each stream has its own frame and reads.
       Four frames then leave egress 0 together at 4 blocks a round each.
       Each stream reads up to four blocks ahead of its slots, since the TDM
       reads of one sub-bank can fill a slot's whole read window.
     - ``egress_merge`` (16 TDM and 4 packet slots per ingress, 16 packet
       slots on egress 0; 80 of 80 slots a round, no underrun); reference
       model
   * - 13
     - The FlexE neighbours get no core clock, and port budgets that ignore
       the clock tree put east data late and west hold at risk.
     - high
     - ``west_clk`` and ``east_clk`` forward the core clock, tapped from the
       trunk at the mean latency of their edge's port registers. West inputs
       and east outputs are timed against them at both corners.
     - top constraints; trunk branches of ``west_clk`` and ``east_clk``
       balanced in run fxs_switch.6 on the partitions' early views (37 ps
       late and 83 ps early against their targets); sign-off timing at both
       corners not run yet
   * - 14
     - Reads sent into the next frame before its length is known overrun a
       short aborted frame, and a following frame is read from the wrong
       sub-bank.
     - high
     - Runts and aborted frames under 10 blocks are freed instead of
       appended. At most 9 reads go into a frame whose length is unknown.
     - ``buffer_full`` (runts, and frames that find no second cell, followed
       by frames of the same queue)
   * - 15
     - Eight clients send back-to-back 1,518-byte frames at equal input and
       output rates, and the banks served last abort frames while waiting.
     - high
     - With one stream per bank and egress no bank waits behind another. The
       frame limit is derived from cells in reception and waiting per client.
     - ``egress_merge`` (eight clients, back-to-back 1,518-byte frames, no
       abort checked); reference model (peak cells per bank)
   * - 16
     - Steady TDM writes hold a lower macro in every cycle, so only the 128
       upper cells can be used and two 1,518-byte frames are aborted.
     - high
     - The two blocks of a lower cell are written independently, each when
       its macro is free, and a provisioning rule keeps enough such cycles in
       both sub-banks.
     - ``line_rate`` (bank 1 with 14 TDM slots, one in every word, and two
       3-slot clients); reference model
   * - 17
     - Full loads that keep every provisioning rule underrun: a bank's two
       TDM reads can fill the positions in which its stream's egress has a
       free lane, a cell read sub-bank 0 first gets about two blocks a round
       from a bank whose sub-banks are free in separate runs, and a frame
       that leaves after two blocks read ahead falls behind its slots.
     - high
     - The ring read scheme: packet lanes that carry no TDM block, a ring of
       20 buffer entries a stream, the two blocks of a cell in either order,
       reads ranked by the deadline of the slot that takes them, a hold of 9
       blocks after a stream runs out, and rules on the TDM sub-banks and on
       switch spacing. The top's packet buffers grow to 80 entries an egress.
       Row 20 gives the packet lanes their present form.
     - ``workload`` (17 random full loads, each checked frame by frame and
       failing on any underrun), ``stream_timing`` (five loads typed in from
       the reference model's tests); reference model runs recorded in
       ``runs/``
   * - 18
     - The ring scheme's read arbitration in one cycle takes 1,840 ps on the
       synthesized controller against the 914 ps clock.
     - high
     - One choice per sub-bank lane, no second pass, offers from registered
       state, and keys formed in the cycle before as if every offered read
       were granted.
     - controller synthesis timing (``runs/``); ``stream_timing``
   * - 19
     - Loads that keep the rules still underrun. Keys formed as if every
       offered read were granted rank a refused stream up to two slots late
       (one of 1,200 random full loads, and a climbed load in 10 of 40 frame
       draws). A calendar switch that moves a stream's slots earlier, with
       clients that send at the slot rate, underruns once in 600 rounds with
       switches 20 rounds apart. A stream of 7 slots whose bank read walk
       gives 8 blocks a round, and whose egress lanes go to an
       earlier-deadline stream in many cycles, runs dry at the end of a long
       frame.
     - high
     - Packet rings written from their own bank's lanes (row 20). In the
       random load of the first kind and in the loads of the other two, the
       stream that underran had lane winners refused by its egress, whose two
       packet lanes went to another of its streams of earlier deadline. No
       egress now limits the packet reads it accepts, so the cycles that the
       bank read walk counts are the bank's streams' own. Keys are still
       formed as if every offered read were granted.
     - reference model tests
       ``test_switch_every_twenty_rounds_that_moves_a_stream_half_a_round``
       and
       ``test_stream_whose_egress_lanes_go_to_another_stream_keeps_its_frames_with_bank_lanes``
       (a climbed load of the third kind), each failing with two packet lanes
       an egress; ``rule_search.py`` on the 1,200 random full loads, recorded
       in ``runs/``. The climbed load of the first kind was not run again.
   * - 20
     - The fix of row 19 changes the architecture. The crossbar's eight
       packet outputs and the egress's choice among its lane winners go, and
       each egress's packet buffer takes up to eight writes a cycle, two for
       each ring.
     - medium
     - The top registers the eight sub-bank lanes once more, beside the
       crossbar register, as packet lanes. The controller sends one packet
       command for each sub-bank lane (valid, egress, entry), and the ring of
       stream (e, b) is written only from bank b's two packet lanes. The
       crossbar keeps the eight egress lanes that the requirements name for
       TDM blocks, and the packet buffers keep 80 entries an egress.
     - ``stream_timing`` (with the climbed load that underran before),
       ``egress_merge`` and ``workload`` on the changed RTL; synthesis and
       placement of the controller and the top (``runs/``)

No requirement was eased by the review.
