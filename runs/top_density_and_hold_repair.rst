The top's global route at placement density 0.45, and back at 0.60
====================================================================

This pass ran the global route stage of fxs_switch.15 (placement density 0.45), read why it failed, put
the top back at 0.60 and changed the global route stage's hold repair (fxs_switch.16). A detailed-route
probe on the global-routed database of fxs_switch.14 ran beside it. Flow of commit 6eee573 for
fxs_switch.16; the probe used the flow of commit 5e973ea on six threads.

Global route at density 0.45 (fxs_switch.15)
---------------------------------------------

The stage's global route needed all 100 of its congestion iterations (about 100 minutes; at 0.60 it
needed 26 and 14 minutes) and stopped with overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              752815        311120           41.33%             1 /  0 / 18
    M3             1475462        533587           36.16%             0 /  2 / 82
    M4             1516486        572547           37.75%             1 /  0 /  8
    M5             1816762        399140           21.97%             1 /  1 / 20
    M6             1207615        293242           24.28%             2 /  2 / 198
    M7             1204528        126925           10.54%             0 / 13 / 7081
    Total          7973668       2236561           28.05%             5 / 18 / 7407
    [INFO GRT-0018] Total wirelength: 1486184 um
    [ERROR GRT-0116] Global routing finished with congestion.

(1,230,336 um at 0.60.) The congestion report's 311 worst tiles all lie over the partitions, 271 of them
over the controller, and most at x = 240 to 260 um: in the 10 um channel between the bank column and
the controller and over the controller's west edge, where nets run north and south to get round it.

Cause
-----

The floorplan gives the top no horizontal layer over a partition (M7, the only signal layer above one,
is vertical), so a net with pins on both sides of the controller, between its south edge (y = 81 um)
and its north edge (y = 222 um), has to go round it through that channel. Probes on the detailed
placements of both densities (a count of nets with pins both west of x = 249 um and east of x = 339 um in
that band, and of cell area by region):

===========================================  ============  ============
                                             0.45 (.15)    0.60 (.16)
===========================================  ============  ============
nets across the controller, functional       301           255
nets across the controller, scan             24            22
cell area north and south of the controller  1,337 um2     685 um2
===========================================  ============  ============

At 0.45 the placer spread the east logic into the strips north and south of the controller, and more of
it came to be joined across the controller. A global route of the clock repair database of fxs_switch.15
stopped after three congestion iterations showed 40,130 overflows, all in tiles over the partitions
(13,324 of them horizontal over the controller, whose capacity there is zero); the same probe on the
global-routed database of fxs_switch.14, whose long wires were already buffered, showed 2,011.
Most nets across the controller are buffer chains that placement-time repair laid straight across it
(``place11212`` at 243.4, 171.3 um driving ``place11211`` at 359.5, 171.0 um), and the configuration bus,
which reaches the banks' east edges and the controller's east edge.

The density is 0.60 again. The clusters in the egress stages, where fxs_switch.14's detailed route left
its violations, stay open.

Hold repair at global route
---------------------------

In fxs_switch.14 the worst setup path after the global route stage ran to a FIFO entry's clock-gate
enable through seven hold buffers (41.3, 31.3, 31.3, 33.1, 45.1, 88.6 and 109.0 ps, 380 ps in all)::

    u_crossbar.write_address[31]/QN   530.7
    hold17468 ... hold17454           712.8   (five buffers)
    _060009_ (INV), _062743_ (AND2)   783.3
    hold17424, hold17323              980.8
    place8906, _064669_, place7410    1239.3
    _107341_ (AO21)                   1357.6
    u_egress3.u_buffer.store[2].u_gate.u_icg/ENA   1360.9   slack -89.4

None of the seven is in the clock repair database (a probe looked each up): the global route stage's
hold repair, which was allowed to break setup, put them on the write-address decode, which feeds both
the FIFO entries' registers (clocked about 70 ps late behind their gates) and the gates' enables. The
stage's hold repair now keeps setup; hold misses it leaves go to the ECO stage, which now adds hold
buffers as the bank's does (threshold swaps, then buffers only where hold misses, their nets routed in
a scratch session with every other net held).

Global route stage of fxs_switch.16
-----------------------------------

The top's placement and clock stages at 0.60 came out equal to fxs_switch.14's (setup -133.1 ps on the
scan input, hold +4.9 ps after 2,152 buffers; the global route again 1,230,336 um with no overflow). With
hold repair kept from breaking setup, it took between 40 and 75 minutes (about 15 before), and inserted 228
buffers in place of 46::

    [INFO RSZ-0046] Found 4465 endpoints with hold violations.
        final |       0 |     228 |            0 |    +0.2% |   5.002 |   0.000 | u_egress0.u_buffer.store[1].value[43]$_DFF_P_/SI
    worst slack max -52.7
    worst slack min 3.2
    tns max -100.0

A probe that timed the stage's database again (constraints read on the route's parasitics) lists the
misses: the scan input ``u_bridge.address_q[7]/SI`` at -53.2 ps (flow-only, as before), and two FIFO
clock-gate enables at -27.8 ps (``u_egress2.u_buffer.store[23]``) and -19.5 ps (``u_egress3...store[2]``),
against nine enables down to -89.4 ps in fxs_switch.14. Three hold buffers stay on the first of them, and
its decode (AND3 at 173 ps, AO21 at 142 ps) is the rest. The stage's database is the input of the next
detailed route. Estimates on global-route parasitics.

Detailed-route probe at 0.60
----------------------------

A probe ran the shared detailed route script on the global-routed database of fxs_switch.14 (placement
0.60, the hold repair that broke setup) on six threads, beside the stages above, so its time is not the
Makefile's twelve-thread figure. The router's count after each pass::

    pass 0: 19,130 violations (about 61 minutes, 34.0 GB)
    pass 1:  3,421
    pass 2:  2,430
    pass 3:     65

It was stopped at the session's end, after pass 3. So the detailed route at 0.60 does converge: fxs_switch.14
was stopped after pass 2, where its count (2,672) was close to this probe's, and the fourth pass removes
nearly all. The run that counts is the Makefile's, on the stage database of fxs_switch.16.
