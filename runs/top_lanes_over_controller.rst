Rebuild on a new machine and the lanes over the controller
==========================================================

The build folder was empty on a new machine, so every level was built again from the committed files with
``make``, at the pinned thread counts. The bank and the top's placement came back identical to the runs they
repeat, and the top's remaining global-route overflow was traced to the banks whose pins face the controller.
Timing is at the slow corner, hold at the fast corner.

Rebuild
-------

=========================== ============================================ ==========================================
Level                       Built again as                               Result
=========================== ============================================ ==========================================
ingress_bank                ``ingress_bank.20`` (flow of commit 233fef3) SIGNOFF PASS, 29 checks, setup +6.236 ps,
                                                                         hold +5.198 ps, 58.892 mW, equal to
                                                                         ``ingress_bank.19``; detailed route clean
                                                                         after 1 h 13 min on seven threads
egress_controller           ``egress_controller.14``                     detailed route clean after 2 h 24 min on a
                                                                         loaded machine (22,791 violations after
                                                                         the first pass, as ``egress_controller.12``);
                                                                         ECO and final stages as
                                                                         ``egress_controller.13``; sign-off on
                                                                         commit 44d81c2 SIGNOFF OPEN
fxs_switch, to placement    ``fxs_switch.24`` again, on the partitions'  146,119 cells, routability estimate
                            early views                                  1.0929, as before
=========================== ============================================ ==========================================

The top's placed setup reads -356.6 ps on these early views (``u_bank0/clk`` to
``u_bridge.response_rdata_q[6]``), where the figure of -326.8 ps in ``runs/fxs_switch_lane_channels.rst`` was
read with the controller's routed views.

A reset pin on the controller's west edge
-----------------------------------------

The controller's ``reset_n`` pin was first moved from the east edge into the west pin group, beside the status
pins whose input registers it clears without the internal reset register. The global route stage then stopped in
its setup repair::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net reset_n
    Error: global_route.tcl, 44 ODB-0373

The repair connects a load to the port's net, which the controller keeps free of repair, in a move that does
not check the net's dont-touch. A fix would touch the shared global route script and with it the signed-off
bank's stages, so the pin went back to the east edge and the controller was built again as it stood.

A wider east region
-------------------

``fxs_switch.25``, a top with 200 um east of the controller and 31.5 um bands (549.936 x 366.660 um), placed in
a worktree outside the build with the same flow, routed far worse at one extra iteration: 197,478 of overflow (M4 80,894,
M6 36,515), against 84,445 on ``fxs_switch.24``, spread through the middle of the east region, with 3,495,323 um
of wire. It was not taken.

Where the overflow of fxs_switch.24 lies
----------------------------------------

The route of the placed database with one extra iteration and congestion allowed (stage's layer adjustments)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1173707        505507           43.07%             5 /  1 / 17681
    M4             2353382       1096694           46.60%             7 /  1 / 32704
    M6             2102338        935317           44.49%             6 /  1 / 23765
    M7             2106873        464172           22.03%             1 / 11 / 9894
    Total         13137215       4999573           37.99%            21 / 28 / 84445

The congestion report's first 10,000 entries put the horizontal overflow in two bands over the controller, at
y = 80 to 130 um and 200 to 250 um, and in the east region beside the PLL ring and north-east of the
controller. Every one of the 4,995 overflowing gcells over the controller has no horizontal capacity, and 4,303
of them carry ``lane_data`` nets, 643 ``cfg_rdata``. These are the nets of banks 1 and 2. Their lane pins (y =
47.4 to 64.5 um in the bank's frame) stand at y = 223.2 to 240.3 um for ``u_bank1`` and 103.3 to 120.4 um for
the mirrored ``u_bank2``, and their configuration pins at 199.6 to 217.7 um and 125.9 to 144.0 um, all within
the controller's height (86.5 to 257.2 um). Each of those 432 nets must climb or fall through the 10 um column
between the banks and the controller to reach the lane channels, and the column's vertical tracks also carry
every bank's status and read nets, since the controller's west pins are in name order and spread each bank's
nets over its whole height.

A probe on the same placement, written out as DEF and read again with the controller's west pins reordered by
the bank that each connects to (the same pin places, permuted; the mean distance from a controller pin to its
bank pin falls from 69.4 to 17.1 um), routed as follows at one extra iteration:

==================================== ============ ============
Controller west pins                 Overflow     M7
==================================== ============ ============
in name order (the abstract as built) 84,591      10,362
ordered by bank                      76,100       1,617
==================================== ============ ============

The vertical overflow over the partitions almost goes, but the lanes of banks 1 and 2 still cross the
controller at one iteration.

Not run
-------

Routes of the same two DEF copies with 25 extra iterations were started to see whether the lanes leave the
controller when the router has room to rip them up, and had not ended when this record was written. The top's
clock tree, global route stage, detailed route and sign-off on this placement; a controller with its
west pins in bank order, or with a height that leaves banks 1 and 2's lane pins outside it.
