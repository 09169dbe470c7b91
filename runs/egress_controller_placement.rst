Egress controller to placement
==============================

Run ``egress_controller.2`` takes the controller from its second synthesis (53,202 cells, 6,999
flops) through the project's stages to detailed placement on 4 threads. Timing is at the slow
corner on placement parasitics with ideal clocks, scan flops, clock gates, 5% derates and the setup
uncertainty.

======================== ===================
Figure                   Value
======================== ===================
core                     116.9 x 102.87 um
cells after placement    57,718
utilization              61.6% (58% at the floorplan)
setup WNS                -100.7 ps
setup TNS                -77,659 ps
hold WNS, ideal clocks   -11.9 ps
SLVT share               14.0%
density overflow         0.099
routability estimate     0.86
======================== ===================

Worst paths
-----------

The controller misses the setup budget by about twice the tolerance. Repair at placement resized
815 gates and added 220 buffers and left 1,457 endpoints failing; the paths are too deep for the
period:

============ ====== ====== ===================================== ===============================================
Slack (ps)   Depth  Cells  Startpoint                            Endpoint
============ ====== ====== ===================================== ===============================================
-100.7       21     32     ``u_tdm.egress_free_one[3]``          ``queues[0].u_queues.entry[7].frames[5]``
-97.7        22     31     ``u_tdm.egress_free_one[3]``          ``queues[2].u_queues.entry[14].frames[5]``
-95.2        22     31     ``u_tdm.egress_free_one[3]``          ``queues[2].u_queues.entry[6].frames[5]``
-92.5        20     24     ``append_queue_q[19]``                ``bank_streams[3].streams[0].u_stream.request_active``
-91.9        20     24     ``append_queue_q[19]``                ``bank_streams[3].streams[0].u_stream.request_last``
============ ====== ====== ===================================== ===============================================

Depth counts the gates between the registers other than buffers and inverters. Two cones account
for the top of the list: from the TDM free-slot flags of ``u_tdm`` through the arbiter to the frame
counts of every queue entry, and from the registered append queue to the stream requests. Each
needs a register stage at about half its depth to meet 914 ps at the slow corner.

Scan
----

The RTL gives the controller four chains, so 6,999 flops make chains of 1,749 and 1,750, and
``scripts/check_floorplan.tcl`` fails all four against the limit of 1,500. Five chains would hold
1,400 each. The stitch step stitches long chains all the same and leaves them to the check.

Synthesis
---------

A later copy of the controller RTL, taken for this run, kept Yosys in its ``proc_dlatch`` pass for
more than 27 minutes without an end, where the earlier RTL synthesized in 7. The run was therefore
made from the earlier netlist, by the same stage scripts run one after another from the shell
instead of by ``make``, because ``make`` would synthesize the current RTL first. The cause in the
RTL was not found. Between the two copies ``controller_stream_step.v``, ``controller_stream.v``,
``controller_queues.v`` and ``controller_commands.v`` changed.

The picture is ``runs/egress_controller.2.png``, written by ``scripts/layout_image.py`` from the
placed database.

Run egress_controller.3
-----------------------

Run 3 takes a later copy of the RTL, with ``CLASSES`` at 4 and the arbiter and stream logic
reworked, through ``make``. Yosys synthesized it in under five minutes (44,359 cells, 6,232 flops).
The core is 98.9 x 102.87 um, placement gives 43,824 cells at 57.9%, and the controller now meets
the budget with 30.2 ps to spare and no failing endpoint. The worst paths are its own port paths
and the registered reset:

============ ====== ====== ===================================== ==========================
Slack (ps)   Depth  Cells  Startpoint                            Endpoint
============ ====== ====== ===================================== ==========================
30.2         0      2      ``u_calendar.stage[67]``              ``calendar_position[0]``
30.6         0      2      ``u_commands.read_pop[0]``            ``read_end[0]``
32.0         1      2      ``reset_n``                           ``head_valid_q[3]``
============ ====== ====== ===================================== ==========================

The four chains now hold 1,558 flops each, still over the limit, and the floorplan check fails them
again. The picture is ``runs/egress_controller.3.png``.
