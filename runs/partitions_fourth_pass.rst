Partitions: ECO in place, final stage, views and sign-off; top on early views to detailed routing
================================================================================================

Runs ingress_bank.13 and egress_controller.9 start from the routed databases of ingress_bank.12 and
egress_controller.8, which the build cache kept. Synthesis to detailed routing came from the flow of commit
3e3a221 and were not repeated. The ECO stage and everything after it ran with the flow of commit 45b069b,
and the sign-off runs on commit f1f4099. Run fxs_switch.8 continues fxs_switch.7 from its clock stages on
the partitions' early views.

Commit af4be19 (hold repair at global route keeps setup) was taken out again in commit 62eb23e. It changes
the global route stage of every level, so with it in the tree make would have routed both partitions again
(3 to 5 hours of detailed routing each) and the figures of this pass would not come from committed files.
It returns with the next full pass. Two make runs started the partitions' global and detailed routes again
before that was seen; they were stopped within a minute and left the databases untouched, but the logs of
the bank's global route and of both detailed routes were overwritten. The figures of those stages stand in
the record of the third pass.

ECO stage
---------

The ECO stage of commit 5a10551 repaired on extracted parasitics and routed the changed nets again. Its
count of nets routed again had read 0 on the controller in the last pass. A probe on the controller's
routed database counted the nets that still have wires after each step::

    WIRES load 58475
    WIRES repair_design -slew_margin 10 -cap_margin 10 58475
    WIRES repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10 58447
    WIRES detailed_placement 58445

So repair_timing drops the wires of every net that it changes, and those nets were routed all the same.
The count now takes every net left without wires (50 on the bank, 32 on the controller).

Both detailed routes of that stage stopped on a pin that the repair had not touched::

    egress_controller, first pass at 70%, 40 min:
    [ERROR DRT-1231] Pin u_registers.block_counter\[2\]\[11\]$_SDFF_PN0_/SE does not have access point
    ingress_bank, third pass at 70%, 1 h 40 min (496 violations after the first pass, 386 late in the second):
    [ERROR DRT-1231] Pin u_buffer.u_queues.entry\[15\].tail\[4\]$_DFFE_PP_/SI does not have access point

The router's first pass on an ECO goes through every tile again (46 minutes on the bank at seven
threads), and its violations come back spread over the whole block, not only at the 50 changed nets::

    [INFO DRT-0199]   Number of violations = 496.
    Metal Spacing       M1 47   M2 270   M3 3
    Short               M2 11   M3 8   M4 34   M6 22

A reroute in this stage therefore costs hours on these blocks, and fails where the
new pin access finds no point for an untouched pin. The partitions' ECO stage now only swaps cells to
another threshold (``flow/eco_in_place.tcl``). ASAP7's L, R and SL cells have the same pin shapes and
differ only in the threshold layer, so a swap needs no new route. repair_timing with only ``vt_swap``
chooses the swaps in a session of its own, since it drops the wires of the nets that it touches, and the
stage applies them to the routed database with ``swapMaster``, which keeps every wire::

    egress_controller  worst slack max -42.8 -> 2.1   worst slack min 6.9 -> 6.9   13 cells swapped
    ingress_bank       worst slack max 0.0 -> 4.3     worst slack min 2.9 -> 2.9   2 cells swapped
    [INFO FLW-0613] 13 cells swapped in place, no net routed again

Hold is left as routed, since its repair needs buffers and new routes.

First sign-off and the port reference
-------------------------------------

The first full ``signoff run`` of the controller on this stage's result (commit 6ac578e) failed setup by
1.9 ps where the stage had read +2.1 ps::

    fail setup/func/SS: -0.001948 ns (at least 0), status_head_queue[5] to head_queue_q[5]$_DFF_P_/D;
        5 of 14105 endpoints miss, by 0.005187 ns in all

and the bank's first run (stopped after its timing checks, commit c8d08e2) failed hold by 7.0 ps where the
stage had read +2.9 ps, and one slew::

    fail hold/func/FF: -0.007002 ns (at least 0), read_row[8] to u_buffer.u_read_lanes.access_row[8]$_DFF_P_/D;
        7 of 17068 endpoints miss, by 0.01758 ns in all
    fail slew/func/SS: 1 pins over; worst place2670/A 0.3354 ns (at most 0.32)

Both misses are on ports. The constraints time a port from the register nearest the mean clock arrival,
which ``at_mean_arrival`` picks when the constraints are read, and every stage reads them before its
parasitics. Sign-off launched ``status_head_queue[5]`` at a register clocked at 241.5 ps, the stage at
237.5 ps. The stage now reads the constraints again after the SPEF. A trial of that on the bank's routed
database gave hold -6.2 ps (sign-off -7.0 ps) and found the slew that sign-off found. The stage also swaps
the driver of each pin over its slew limit to its SLVT twin, which has the same pin shapes::

    ingress_bank       worst slack max 0.0 -> 4.3     worst slack min -6.2   3 cells swapped (one for slew)
    egress_controller  worst slack max -43.9 -> 2.2   worst slack min 7.1    16 cells swapped
    [INFO FLW-0614] 0 drivers left with a pin over its slew limit

Sign-off, with its own extraction and its own choice of register near the mean, then read the controller's
setup at -0.7 ps (``status_head_queue[1]``, 2 endpoints), so the swaps now aim 4 ps above the stage's 2 ps
margin (commit 45b069b)::

    ingress_bank       worst slack max 0.0 -> 9.1     worst slack min -6.2   4 cells swapped
    egress_controller  worst slack max -43.9 -> 6.3   worst slack min 7.1    40 cells swapped

The bank's hold miss cannot be mended in place: its path from ``read_row[8]`` already runs through four
RVT hold buffers, the slowest threshold. It needs hold buffers, and so a new route. The global route
stage's repair also reads the constraints before its parasitics, so its hold margin on ports rests on the
same reference. The next pass reads them again there too.

Sign-off
--------

Both partitions then had a full ``signoff run`` with ``--record``, at six cores each, on commit f1f4099::

    SIGNOFF PASS egress_controller: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ingress_bank (not signed off): 25 passed; open: ir, slack, clocks; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

===================== =================== ===================
check                 ingress_bank.13     egress_controller.9
===================== =================== ===================
setup, slow corner    +9.1 ps             +3.4 ps
hold, fast corner     -7.0 ps (7 paths)   +8.3 ps
clock slew, typical   90.4 ps (10 pins)   35.6 ps
drop VDD / VSS        0.80% / 1.217%      0.354% / 0.340%
power, typical        59.46 mW            15.11 mW
coverage, lines       100%                99.7%
mutants, own draw     26 of 30            26 of 30
routing, lvs, drc     pass                pass
===================== =================== ===================

The bank's three misses stand in ``signoff/pending``. The worst clock pin over the slew limit,
``u_input.u_packer.u_queue.head[142]``, hangs on ``clknet_4_10__leaf_u_input.u_packer.u_queue.head_clock``, a
leaf of the queue head's gated clock whose one BUFx12f drives 8 registers spread over 108 um by 25 um. The
tree builder's leaves of that gated branch are not clustered by place, which the next pass has to bound at
the tree stage. Its earlier rows for slew and the scan-port buffers
were removed, since both pass now. The drc check ran its deck on 36 of the bank's 168 windows and of the
controller's 150 (the tool's own sample), and left 15,097 and 13,109 markers in rules that stock blocks
break too unjudged, as it says. Paths through the register files rest on their typical-only views and are
estimates.

The project's own layout checks and scan shift ran on the final databases (``make check-layout-LEVEL``,
``make scan-shift-LEVEL``): routing layers up to M6, utilization 55.6% for the bank and 61.4% for the
controller, SLVT share 7.4% and 14.6%, and a shift of 128 bits through every chain with none wrong (bank 6 chains, 1,363 to 1,386 flops;
controller 5 chains, 1,380 to 1,396 flops).

Global route with the port reference mended (trial)
---------------------------------------------------

The global route stage reads the constraints before its parasitics as well. A trial outside the build, on
the bank's tree database of ingress_bank.12, read them again after ``estimate_parasitics -global_routing``
and let hold repair keep setup (the change of af4be19)::

    before repair, constraints read again   worst slack max -78.2   worst slack min -8.0
    [INFO RSZ-0032] Inserted 138 hold buffers.
    after repair                            worst slack max -0.4    worst slack min 8.4

In ingress_bank.12 the same stage inserted 134 hold buffers and read -0.1 and +11.9 ps. With the right
reference, the repair stops 3.6 ps short of its 12 ps margin, so the next pass needs both changes and more
room for hold on the bank's input ports.

Top on early views (fxs_switch.8)
---------------------------------

The top's global route ran on its clock stages' database with the partitions' early views, at eight threads
and the lowest priority. It had no overflow (20% of the resources used, M2 26.9%, M3 26.5%, M4 25.7%). Setup
repair left one miss, the ``apb_clk`` chain's first scan input, and hold repair inserted 1,813 buffers::

    [INFO RSZ-0046] Found 3320 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1813 hold buffers.
    worst slack max -68.7
    worst slack min 4.2
    tns max -68.7

The scan input comes in at the south edge and its chain's first register, ``u_bridge.target_q[5]``, sits
on the north side. The stitcher gives chains their ports in the order of the ports' names, not by where the
ports are, so this needs the stitcher (or the top's scan port placement) to change, which starts the top's
placement again. It is left to the next pass.

The top's detailed route started at twelve threads and took 25.9 GB by 40% of its first pass, with 9,704
violations at that point after 12.7 minutes. While both partitions' sign-off runs were going, the kernel
killed it for want of memory at 29.9 GB::

    Out of memory: Killed process 9893 (openroad.bin) total-vm:31263652kB, anon-rss:29932016kB

It was not started again in this session, since it needs the machine to itself. The top's detailed route,
ECO, final stage, stream and sign-off, and the flat timing, insertion, skew and drop checks at the top,
were therefore not run in this pass.

Early sign-off
--------------

The early sign-off of every level, as ``make ci`` runs it, was run on this build with four cores each. The
partitions' runs passed (5 checks each, the rest not judged early). The top's failed at once::

    ERROR sdc          0 of 1 items passed, 0 s
            error run: a macro's lib has no entry for TT, typical or typical

The partitions' routed timing views exist in this build and have slow and fast corners only, and sign-off
wants a typical view of every macro. A build from empty, as in CI, has no routed views when the top's
early run comes. The view stage needs a typical corner before the top's sign-off.
