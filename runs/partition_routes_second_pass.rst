Partitions: second pass to detailed routing
===========================================

Runs ingress_bank.10 and egress_controller.7 took the partitions of the RTL freeze (commit cbfb315;
flow of commit 403c93b) from synthesis into detailed routing. Neither detailed route ended in the
session, so neither level has a routed database, views, a stream or a sign-off run yet.

Changes from the first pass
---------------------------

============================================ ==================================================
change                                       reason
============================================ ==================================================
input queue's stage registers on enables     its clock gate's enable missed by 134.4 ps
calendar pattern worked out by comparisons   synthesis had made it a ROM behind the position
                                             register and moved the register after it, so the
                                             calendar inputs met logic before their first flop
                                             (-86.9 ps)
SLVT clock buffers                           registers' median latency 344.7 to 308.7 ps at
                                             placement (``runs/ingress_bank_clock_buffers.rst``)
M2 and M3 derated to 0.65 and 0.5            the first pass left about 15,000 violations after
                                             its first detailed pass, most of them on M2 and M3
controller 140.4 um tall                     the top keeps its 3:2 outline with the controller
                                             that grew with the reads ahead
============================================ ==================================================

Results to global routing
-------------------------

The bank ran at four threads beside the controller; its clock tree stage reported::

     389.33 source latency u_input.tdm_write_valid[1]$_SDFF_PN0_/CLK ^
    -139.68 target latency u_input.u_packer.u_queue.u_head_gate.u_icg/CLK ^
    core_clk period_min = 909.35 fmax = 1099.69

=================== ============ ============ ============ ============ ============ ============
run                 cells at     after the    global route setup / hold cells,       SLVT share,
                    synthesis    tree (setup  overflow     after repair SLVT and     utilization
                                 / hold, ps)                            taps
=================== ============ ============ ============ ============ ============ ============
ingress_bank.10     41,912       -7.0 / +4.2  none, 40.6%  0.0 / +4.9   48,033       7.1%, 56.5%
egress_controller.7 57,518       -9.8 / +5.0  none, 38.6%  +3.7 / +4.6  60,315       14.5%, 61.3%
=================== ============ ============ ============ ============ ============ ============

Timing is at the slow corner for setup and the fast corner for hold, on global-route parasitics, as
the stage's own report gives it. The tree stages added 4,686 hold buffers in the bank and 1,335 in
the controller, and the global route stages 263 and 285 more. The bank's registers sit about 324 ps
behind its clock pin and the controller's about 230 ps (mean latency at the slow corner on global
routes, from the views written for the top).

Detailed routing
----------------

The bank's detailed route ran at seven threads, beside the controller's and the top's stages::

    [INFO DRT-0199]   Number of violations = 14491.
    [INFO DRT-0267] cpu time = 03:26:49, elapsed time = 00:32:06, memory = 13907.44 (MB), peak = 15839.61 (MB)
    [INFO DRT-0199]   Number of violations = 1864.
    [INFO DRT-0267] cpu time = 05:46:38, elapsed time = 00:55:17, memory = 15083.59 (MB), peak = 16920.64 (MB)

Its second optimization pass stood at 70% with 1,410 violations at 04:20. Most violations of the
first pass were on M2 (4,257 end-of-line keep-out, 2,526 to recheck, 676 shorts) and M3 (1,846 to
recheck, 624 spacing), as in the first pass. The derating moved wire off M2 (51,416 um against
67,074) but left the violation count where it was.

The controller's first detailed pass reached 80% with 8,365 violations after about 40 minutes and
was stopped to free cores and memory for the top and for continuous integration.

The bank's layout picture (``runs/ingress_bank.10.png``) shows why: the row of register files with
its row-free channels takes about a third of the core's width across its middle, so the logic fills
the rest at well above the 52% that the whole core shows. The next pass should give the logic more
room there, for example rows in part of the channels or the register files along one edge, and
fewer hold buffers, which the early clocks of the gates' tree call for.

Not run: the end of either detailed route, extraction, the ECO stage, views from routed databases,
streams, sign-off.
