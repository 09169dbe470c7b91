The top's first complete detailed route, its ECO, and the clock trunk round the controller
==========================================================================================

This pass ran the detailed route stage of fxs_switch.16 (the Makefile's twelve threads, on the global
route database of the flow of commit 6eee573), then its ECO stage, read the routed paths, and changed the
clock trunk of the top's clock tree stage (fxs_switch.17, built to the clock repair stage only). No
``signoff run`` of the top, no flat timing and no layout check of the top ran in this pass.

Detailed route (fxs_switch.16)
------------------------------

The router's count after each pass, from its log (``DRT-0199``, ``DRT-0267``)::

    pass 0: 25,964 violations   38 min 35 s   peak 37.8 GB
    pass 1:  3,913              55 min 00 s   peak 39.7 GB
    pass 2:  2,737              41 min 42 s
    pass 3:     78              22 min 26 s
    pass 4:     11              14 min 34 s
    pass 5:      4               2 min 09 s
    pass 6:      4               2 min 13 s
    pass 7:      0              12 min 22 s
    [INFO DRT-0267] cpu time = 30:43:23, elapsed time = 03:09:09, memory = 32573.95 (MB), peak = 39680.36 (MB)
    Total wire length = 1056567 um.
    Total number of vias = 982395.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    [INFO DPL-0001] Placed 1491106 filler instances.

So the top routes with no violation and no antenna repair round, in 3 h 09 min on twelve threads. The
stage's database (``5_2_detail_route.odb``) is the input of the ECO stage. Its picture is ``runs/fxs_switch.16.png``, drawn by
``scripts/layout_image.py`` from a DEF that a probe wrote from that database after ``remove_fillers``, so
that cells and the M5 and M6 wires show.

ECO stage on the routed top (fxs_switch.16)
-------------------------------------------

The stage's own extraction of the routed database (its log, ``flow/fxs_switch/eco.tcl``)::

    worst slack max -90.9
    worst slack min -51.5
    tns max -2893.8
    [INFO FLW-0613] 82 cells swapped in place, no net routed again
    worst slack max 6.3
    [INFO FLW-0629] _059651_ back to NOR2x1_ASAP7_75t_R, hold slack -0.5 ps
    [INFO FLW-0630] 1 swaps taken back
    worst slack max -15.5
    [INFO RSZ-0046] Found 628 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -51.504 | -9476.032 | u_bank1/in_valid[1]
    final |       0 |     497 |            0 |    +0.1% |   5.003 |   0.000 | u_bank2/in_data[52]
    [INFO FLW-0623] 1326 cells new or moved, 2437 nets to route

The 82 swaps (all combinational cells and buffers, no flip-flop, so the stage's read of each swapped
cell's Y pin held) met setup; taking one back for hold left -15.5 ps. The scratch session that routes
the new nets (68,216 nets held as special wiring) went from 2,607 violations to 25 after four passes and
then stayed between 16 and 53 up to its 46th pass, where it was stopped: the stage would have ended on
``FLW-0628``. The stage did not finish, so the top has no final database, stream or sign-off run.

A probe ran the scratch session again on the stage's patched DEF (six threads, eight passes, a report
after each pass). It repeated the stage's counts (2,607, 291, 141, 25, 22, 22, 19, 16, 16). By place:

====  ==========  ======================================  =====================  =====
pass  violations  channel west of the controller          east of the            other
                  (x = 238 to 249 um)                     controller (x >= 340)
====  ==========  ======================================  =====================  =====
1     291         37                                      250                    4
3     25          8                                       16                     1
8     16          5                                       10                     1
====  ==========  ======================================  =====================  =====

The 16 left after pass 8 are all on M2, at five places (11 end-of-line keep-out, 3 spacing, 2 shorts),
and each is between a new net and a held one (for example ``net8801`` against ``_030152_`` at 380.2,
134.0 um, and ``net8995`` against ``_055280_`` at 242.1, 184.3 um, beside bank 1's input pins). The
router cannot move a held wire, so these stay. The stage should release the held nets that such a
report names (destroy their wires in both sessions and route them with the new nets) and run the
scratch route again; that change is not made.

Routed paths
------------

A probe timed the detailed route database on the stage's extraction (``report_checks`` on the functional
constraints, both corners). All 30 worst hold endpoints are inputs of ``u_bank1``::

    u_bank1/in_valid[1] (ingress_bank)    324.9  273.4  -51.5 (VIOLATED)
    u_bank1/in_data[13] (ingress_bank)    335.8  284.6  -51.2 (VIOLATED)
    ...
    u_bank1/in_data[81] (ingress_bank)    320.6  272.3  -48.3 (VIOLATED)

The capture side of the worst one, at the fast corner::

    ^ u_pll.u_core_pll/clk_out (core_pll)                     0.0
    ^ trunk_u_bank1_root/Y ... trunk_u_bank1_buffer_4/Y      98.7
    ^ trunk_u_bank1_buffer_5/Y (BUFx12f_ASAP7_75t_SL)  cap 34.7 fF   138.7
    ^ u_bank1/clk (ingress_bank)               slew 154.5   +51.1   189.8
                                                     library hold time   125.1

The last trunk net of bank 1 carries 51 ps of wire delay and reaches the bank's clock pin with 154.5 ps
of slew, and the bank's timing view asks more hold time at that slew. A probe of the routed database
gave each partition's last trunk wire:

===========  ==========================  ===============  ==========================================
sink         clock pin (um)              last buffer      routed wire (um)
===========  ==========================  ===============  ==========================================
u_bank0      238.3, 272.0                292.8, 271.9     54.4 on M6, 0.3 below
u_bank1      238.3, 198.1                289.6, 225.7     51.6 on M4, 18.0 on M3, 11.5 on M5, 1.4 else
u_bank2      238.3, 105.9                292.1, 78.0      27.4 on M7, 21.9 on M6, 26.8 on M4, 5.6 else
u_bank3      238.3, 31.9                 297.9, 31.9      59.6 on M6
===========  ==========================  ===============  ==========================================

Cause: each trunk branch ran north from the PLL to its sink's row and then west along it, with a
buffer every 60 um, and a buffer that fell on a macro or its keep-out was pushed to the nearest edge.
The rows of banks 1 and 2 (y = 198.1 and 105.9 um) cross the controller (y = 81.2 to 222.6 um), so their
last buffers were pushed to its north and south edges, about 50 um east of the pins, and the router took
the wire round the controller's corner and down the channel between the banks and the controller on M3
and M4. Every branch also put its first buffer at the PLL, beside the branch's root buffer, and its last
one a full step short of the sink, so the banks' last wires were 54 to 82 um long. On placement
parasitics, which the clock stages balance on (clock wires as M5), none of this showed: bank 1's pin
came within 0.2 ps of its target.

The worst setup path after routing runs from ``u_bank0/cfg_rdata[1]`` to ``u_bridge.response_rdata_q[1]``
(-90.9 ps), the configuration bus's read data from the far bank, through 114.6 and 101.5 ps of wire
behind two long buffered nets; the FIFO clock-gate enables follow at -59.1 and -58.8 ps. The swaps met
them all.

Fix: the trunk goes round the controller (fxs_switch.17)
--------------------------------------------------------

The top's clock tree stage now plans each branch as a path of corners: a row that would cross a macro
(with its keep-out) is left before it, the path runs below or above the macro, whichever is shorter, to
the macro's edge on the sink's side, up or down that edge to the sink's row, and then to the sink. The
buffers stand every step along the path, the last one at the sink, held inside the core. From the
stage's log (``FLW-0410``)::

    trunk to u_bank3: 4 buffers over 200.4 um by (397.9,50.7) (397.9,61.8) (370.9,61.8) (370.9,32.0) (238.5,32.0)
    trunk to u_bank2: 4 buffers over 214.6 um by (397.9,50.7) (397.9,78.2) (245.6,78.2) (245.6,105.9) (238.5,105.9)
    trunk to u_bank1: 6 buffers over 306.8 um by (397.9,50.7) (397.9,78.2) (245.6,78.2) (245.6,198.1) (238.5,198.1)
    trunk to west_clk: 9 buffers over 498.6 um by (397.9,50.7) (397.9,78.2) (245.6,78.2) (245.6,151.5) (0.1,151.5)

Banks 1 and 2 now reach their pins up the channel west of the controller, and ``west_clk`` leaves by the
channel between banks 1 and 2, where its port stands.

The clock stages of fxs_switch.17 (same placement as fxs_switch.16; flow of this pass), from their logs,
against fxs_switch.16's, on placement parasitics (estimates)::

                         fxs_switch.16              fxs_switch.17
    top registers        513.8 ps                   510.5 ps
    bank pins            217.6 to 234.0 (217.8)     200.9 to 205.9 (214.5)
    controller pin       306.3 (291.1)              269.2 (287.8)
    east_clk             428.2 (513.8)              422.4 (510.5)
    west_clk             574.6 (520.8)              527.3 (499.5)
    delay buffers        54                         52
    setup after repair   -133.1 ps                  +4.0 ps
    hold after repair    +4.9 ps, 2,152 buffers     +4.9 ps, 1,827 buffers

(targets in brackets). The banks' pins now come 8.6 to 13.6 ps early and the controller's 18.6 ps early,
since the balance stage adds delay in steps of one delay buffer (about 25 ps). The setup miss of
fxs_switch.16 at this stage was the scan input ``u_bridge.address_q[7]/SI``, which the repair now meets
(-49.4 ps before repair, against -59.1). Its global route stage was started and had not finished when this
pass ended.

What was not run
----------------

The global and detailed routes of fxs_switch.17, its ECO and final stages, the stream, ``signoff run`` of
the top, flat timing, the insertion and skew checks on the routed levels, the top's layout checks, scan
shift and drop. The stage's own scratch route was stopped before it wrote its report; its violations were
read on the probe's run of the same input. All figures of the top rest on the partitions' timing views and are estimates.
