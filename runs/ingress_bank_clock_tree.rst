Ingress bank: first clock trees and the first routing attempt
=============================================================

Runs ingress_bank.6 to ingress_bank.8 took the placed bank (RTL of commit 5e106d2 with the
controller's fifth chain, four threads) through the new clock tree, global route and detailed
route stages. They were stopped by the findings below, which changed the RTL and the floorplan
of the next run.

Clock gates behind every header row
-----------------------------------

The bank held 602 clock gates, 512 of them in front of the header rows of the payload memory,
each gating two or three flops. The tree builder gives every gated net a tree of its own and then
pads the ungated registers to the same depth, which in ingress_bank.6 gave a register tree of
about 400 ps at the slow corner and a clock gate's clock pin about 200 ps ahead of its registers::

     407.74 source latency u_input.lookup_hit1[16]$_SDFF_PN0_/CLK ^
    -205.66 target latency u_input.u_packer.u_queue.u_second_gate.u_icg/CLK ^
     229.07 setup skew
    [INFO RSZ-0046] Found 6368 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8505 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

With a hold margin of 5 ps on top of the 10 ps of hold uncertainty (15 ps before) and
``-balance_levels``, ingress_bank.7 finished its tree stage with 5,223 hold buffers, setup at
-62.6 ps on the enables of the input queue's clock gates and hold at +4.1 ps. The register clock
latencies at the slow corner spread widely:

============ ======== ======= ======= ======= =======
registers    count    min     median  p90     max
============ ======== ======= ======= ======= =======
gated        5,256    321.0   344.3   358.1   396.9
ungated      3,013    304.5   354.3   360.0   387.1
============ ======== ======= ======= ======= =======

A trial that gave the gated nets no tree of their own and sized each gate by its fanout
(``-clk_nets`` with the root net only) was worse: the input queue's wide stage of about 140 flops
hung on one gate at 504 ps against 271 ps for ungated registers, a skew of 260 ps. It was not
pursued.

Global route of ingress_bank.7 had no overflow (37.9% of the resources used), but its setup slack
was -190.0 ps (total -3,055 ps) on the calendar inputs. Their paths carried about 200 ps of hold
buffers, added because the input delay counts from the mean register arrival and the capture
registers sat up to 60 ps after it at the fast corner.

Detailed route of ingress_bank.7 stopped in its first pass::

    [ERROR DRT-0255] Maze Route cannot find path of net u_buffer.u_sram_11.read_data\[22\] in worker of
    routeBox ( 127680 15960 ) ( 131670 19950 ).

The box lies at the west edge of register file u_sram_11, where its pins leave on M4, in the
10 um channel that also held cells up to the 2 um halo.

Changes for the next run
------------------------

- The header rows load through an enable (commit d081072), so the bank keeps about 90 clock gates,
  each in front of a register of eight bits or more.
- A placement blockage of 4 um stands in front of every register file's pin edge (commit a4a49f1).
- The hold margin is 5 ps.

Not run: detailed routing to the end, the hand-off views and sign-off of this bank.
