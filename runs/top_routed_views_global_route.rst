The top on routed views, and a full detailed route of the bank's ECO database
=============================================================================

This pass ran on the databases of ingress_bank.15, egress_controller.9 and the top's clock stages. The
machine that held them was replaced before the pass landed, so its figures come from the session's own
notes of the logs and no database of it survives. Nothing here was committed at the time.

The project's own checks on the routed partitions
-------------------------------------------------

``make scan-shift-ingress_bank scan-shift-egress_controller check-layout-ingress_bank
check-layout-egress_controller`` ran on the final databases of ingress_bank.13 (the bank's clean layout)
and egress_controller.9, and every check passed:

==========================  ==============================  ==============================
check                       ingress_bank                    egress_controller
==========================  ==============================  ==============================
scan shift, 128 bits        6 chains, 8,259 flops, 0 wrong  5 chains, 6,943 flops, 0 wrong
utilization (target)        55.6% (52%)                     61.4% (58%)
SLVT share                  7.4% (3,415 of 46,160)          14.6% (8,811 of 60,276)
nets wired                  44,938                          58,475
floorplan checks            pass                            pass
==========================  ==============================  ==============================

A detailed route of the bank's ECO database
-------------------------------------------

The bank's ECO (ingress_bank.15) left 10 corner-to-corner spacing errors at the nets that its scratch
session routed. A trial ran a plain ``detailed_route`` on the stage's database (``5_3_eco.odb``) at seven
threads, to let the router see those spots with every other wire as a normal net. It was not incremental
in effect: the first pass took 37 minutes and made new errors instead of removing the old ones::

    Metal Spacing   M1 47   M2 271   M3 2   M4 11     (331 in all, peak 17.5 GB)

The second pass still stood at 331 after 10% of it, and the trial was stopped. Mending these spots in the
routed database costs about as much as a new detailed route, so the fix goes into the bank's next full pass
together with the power stage's strap fix and a clock leaf fix at the tree stage.

The top's clock and global route stages on routed views (fxs_switch.10)
-----------------------------------------------------------------------

The top's clock stages ran on the routed partition views, with M2 to M4 derated as in the bank. After the
clock repair stage (placement parasitics)::

    top registers        524.9 ps (target)
    bank clock pins      217 to 234 ps against 228.8 ps
    controller           305.7 ps against 302.2 ps
    east_clk             427.1 ps against 524.9 ps
    west_clk             532.7 ps against 521.1 ps
    worst slack max -215.5   (u_bridge.target_q[5]/SI, a scan input)
    worst slack min +4.8     (after 1,583 hold buffers)

The global route stage routed without overflow in 35 minutes (M2 31.4%, M3 28.6%, M4 30.7%, 23.8% in all,
1,259,898 um of wire). On its parasitics the timing moved far from the clock stage's:

================================  ==========================  ===================================
step                              setup, slow corner          hold, fast corner
================================  ==========================  ===================================
clock repair, placement           -215.5 ps, scan input       +4.8 ps
global route, before repair       -1006.9 ps, cfg_address[0]  not read
global route, after setup repair  -72.0 ps, scan input        -134.2 ps on 5,127 endpoints
================================  ==========================  ===================================

The setup miss before repair was at ``u_bank1/cfg_address[0]`` and the hold miss at
``u_egress1.u_buffer.store[12].value[36]/D``.

``repair_design`` added 943 buffers (474 for slew, 15 for capacitance). The hold repair, single-threaded,
printed no progress for over 1.5 hours and was ended with the session. A probe on the clock stage's
database put that hold endpoint at +14.7 ps on placement parasitics, with one hold buffer, and on the
global route database of fxs_switch.8 placement and route parasitics gave 28.2 and 26.1 ps for it. The
parasitics of the path alone therefore do not explain the jump; the cause lies in the global route stage
after the clock stages, and is open. The remaining setup miss is the first scan input of the ``apb_clk``
chain, which the scan shift mode times at 10 ns and the functional mode holds constant.

What was not run
----------------

The full sign-off run of the bank that would have read the pending rows again did not finish. The top's
global route stage did not end, and no detailed route of the top ran.
