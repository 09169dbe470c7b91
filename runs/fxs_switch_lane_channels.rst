Top lane channels beside the controller
=======================================

Runs ``fxs_switch.22`` to ``fxs_switch.24`` take the top of commit 578ee08's RTL from the floorplan again,
with the channels north and south of the controller kept free of cells. All read the controller's views of
``egress_controller.13`` and the bank's of ``ingress_bank.16``. Their stages ran on 8 threads with the flow's
stage scripts, outside make and in folders of their own, and ``fxs_switch.24``'s databases up to detailed
placement were then taken into the build under the digests of the committed flow. Timing is at the slow
corner, hold at the fast corner, on placement parasitics.

Where the overflow of fxs_switch.21 lay
---------------------------------------

The congestion report of the route of ``fxs_switch.21`` in ``runs/fxs_switch_wider_east.rst`` (one extra
iteration, congestion allowed) puts the horizontal overflow in 20 um bins of 100 to 450 over the controller
itself, where the partition closes M2 to M6 and a global route has no horizontal track at all, and in the
channels north and south of it. The nets named there run from buffers in the 10 um column between the banks and
the controller (``place*`` buffers at x = 244 um) straight across the controller to gates 355 to 370 um east of
the die's west edge. On the clock tree database 353 nets span the controller's x range, all of them from cells
west of it. The placer had put 2,398 um2 of cells in the channel north of the controller, 2,587 um2 in the one
south of it and 440 um2 in the west column (placed database), so the lanes met the top's own logic in the only
two passages from the banks to the east region.

The controller, 170.64 um high since the ring read scheme, closes every horizontal layer over 56% of the die's
height, where the plan of record had a controller of about 75 um and the lanes in the channels beside it.

Derating the horizontal layers less does not cure it. The same route of the same database with other
adjustments (M3 at 0.5 and M5 at 0.05 in each) ended with:

================================================ ============
Adjustments on M2, M4, M6 and M7                 Overflow
================================================ ============
0.65, 0.3, 0.05, 0.05 (the stage's)              575,733
0.5, 0.2, 0.05, 0.05                             302,076
0.4, 0.1, 0.0, 0.05                              150,554
0.3, 0.1, 0.0, 0.05                              126,442
================================================ ============

and the overflow over the controller stayed, since there is no horizontal track there to add.

Lane channels without rows (fxs_switch.22)
------------------------------------------

The channels north and south of the controller, from its halo's west edge to its east edge, keep no row, so no
cell stands in them. Placement blockages alone did not keep the global placer out: a first try on the old die
(placement density 0.55) left 806 cells there that the legalizer could not place. The die is 20 um taller north
and south of the bank column, 515.376 x 343.710 um (3:2), so each channel is 84.5 um high, and the placement
density is 0.56. The global placer still leaves a few hundred cells in the channels, up to 55 um from the
nearest row, which the legalizer then places with a reach of 80 by 40 um (``legalize_reach``), and a trunk
buffer that would fall in a channel stands at the nearer of its west and east edges.

The route of the placed database with one extra iteration and congestion allowed, with the stage's layer
adjustments, ended with 159,785 of overflow against 575,733 on ``fxs_switch.21``'s clock tree database, and
with 3,385,587 um of wire against 4,030,269. Horizontal overflow still lay over the controller (bins of 100 to
440), and vertical overflow over the east ends of the banks. 713 nets spanned the controller's x range within
its height, from cells in the channels between the banks and in the west column: among them 525 crossbar lane
registers, 384 statistics counters and 100 packet buffer entries.

Its clock tree left hold at -229.1 ps on 15,007 endpoints before repair, and 529 hold buffers only took it to
-121.4 ps. The worst path (``u_crossbar.packet_data[256]`` into ``u_egress3.u_buffer.ring[1].store[14].value[58]``)
launches at 268.9 ps and captures at 564.1 ps: the store's gate hangs on a leaf buffer of 18 gates and 61 fF
(97.7 ps), and its 69 registers on five levels of tree below the gate. A tree built without
``-no_insertion_delay`` on the same placement stopped the tree builder in its latency balancer (signal 11 in
``odb::dbBTerm::getBBox``).

No cells between the banks (fxs_switch.23)
------------------------------------------

The channels between the banks, over the controller's height, keep no rows either, so that no cell there sends
its nets round the controller. The column between the banks and the controller keeps its rows.

=========================== ====================== ====================== ======================
Figure                      fxs_switch.21          fxs_switch.22          fxs_switch.23
=========================== ====================== ====================== ======================
die                         509.976 x 303.750 um   515.376 x 343.710 um   515.376 x 343.710 um
cells                       149,768                148,578                147,800
utilization                 66.2%                  57.7%                  57.7%
setup WNS, ideal clocks     -8.6 ps                -153.8 ps              -221.2 ps
setup TNS                   -16.3 ps               -976.5 ps              -320.7 ps
routability estimate        1.200                  1.121                  1.076
overflow, one iteration     575,733                159,785                123,612
wire, one iteration         4,030,269 um           3,385,587 um           3,275,036 um
=========================== ====================== ====================== ======================

The one-iteration figure of ``fxs_switch.21`` is of its clock tree database, the others of the placed
databases. ``fxs_switch.23``'s route by layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1171535        500832           42.75%             5 /  1 / 28013
    M3             2300833        904061           39.29%             1 /  6 / 275
    M4             2352840       1092492           46.43%             7 /  1 / 46266
    M5             3098858       1098130           35.44%             1 /  7 / 222
    M6             2102338        942185           44.82%             7 /  1 / 35198
    M7             2106873        436328           20.71%             1 / 16 / 13638
    Total         13133277       4974028           37.87%            22 / 32 / 123612

The vertical overflow is gone but for M7 over the partitions. Horizontal overflow still lies over the
controller (bins of 70 to 280) and in the east region beside the PLL ring and at the controller's north-east
corner. Of the 778 nets that span the controller's x range, 558 lie within its height, from cells in the west
column at x = 242 to 245 um to cells just east of the controller. The worst placed setup path is a
configuration path, ``u_bridge.cfg_address[2]`` into ``u_registers.egress_status[2]`` (-221.2 ps), and the
next the egress read select (-38.8 ps, ``u_egress3.address_q[1]`` into ``stage_data[16]``).

The clock tree balanced the branches within 13 ps of their targets:

=============== ============ ============
Branch          Latency      Target
=============== ============ ============
top registers   531.9 ps     531.9 ps
banks' pins     236.9 to     235.9 ps
                241.8 ps
controller pin  326.9 ps     313.9 ps
``east_clk``    420.2 ps     421.6 ps
``west_clk``    538.6 ps     531.9 ps
=============== ============ ============

Hold repair took -115.8 ps on 6,446 endpoints to +4.8 ps with 2,258 buffers (``fxs_switch.21``: 75). Setup
repair left one endpoint, the first scan input of the ``apb_clk`` chain (``u_bridge.target_q[4]`` SI, -216.8 ps),
which the functional mode holds constant; the core clock's shortest period read 944.2 ps.

Picture: ``runs/fxs_switch.23.png`` (placed).

No cells beside the controller (fxs_switch.24)
----------------------------------------------

The column between the banks and the controller, over the controller's height, keeps no rows either, and a
trunk buffer that would fall in it stands north or south of it. Its databases up to detailed placement are in
the build; its clock tree was not built.

=========================== ====================== ======================
Figure                      fxs_switch.23          fxs_switch.24
=========================== ====================== ======================
cells                       147,800                146,119
setup WNS, ideal clocks     -221.2 ps              -326.8 ps
setup TNS                   -320.7 ps              -1,391.0 ps
routability estimate        1.076                  1.093
overflow, one iteration     123,612                86,754
wire, one iteration         3,275,036 um           3,294,528 um
=========================== ====================== ======================

By layer, M2 18,052, M4 34,049, M6 23,924 and M7 10,341 of overflow, M3 and M5 under 200. The worst placed
paths now run from the banks' clock pins into the bridge's read data registers (``u_bank0/clk`` to
``u_bridge.response_rdata_q[6]``, -326.8 ps), the configuration read data that the banks return; they were not
read further.

Picture: ``runs/fxs_switch.24.png`` (placed).

Not run
-------

The global route stage of ``fxs_switch.23`` and ``fxs_switch.24`` (their one-iteration routes still have 123,612
and 86,754 of overflow, so a stage run would not converge), the clock tree of ``fxs_switch.24``, and the
detailed route, ECO, final stage and sign-off of the top.
