Partitions: second pass to detailed routing
===========================================

Runs ingress_bank.10 and egress_controller.7 took the partitions of the RTL freeze (commit cbfb315;
flow of commit 403c93b, with the ECO stage of commit a8362af) from synthesis into detailed routing.
The bank's detailed route ended clean after 2 h 41 min, and the bank went on to its stream, its
views and its first full sign-off run. The controller's did not end in the session.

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

The next passes left 1,356 violations, then 5 at 70% of the fourth, and the route ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 16:16:28, elapsed time = 02:41:04, memory = 14868.49 (MB), peak = 16939.82 (MB)
    [INFO ANT-0002] Found 0 net violations.

Most violations of the
first pass were on M2 (4,257 end-of-line keep-out, 2,526 to recheck, 676 shorts) and M3 (1,846 to
recheck, 624 spacing), as in the first pass. The derating moved wire off M2 (51,416 um against
67,074) but left the violation count where it was.

The controller's first detailed pass reached 80% with 8,365 violations after about 40 minutes and
was stopped to free cores and memory for the top and for continuous integration; it was started
again once the bank's route had ended, and had not ended when the session did.

After routing
-------------

The ECO stage extracted the bank and found setup at +52.3 ps and hold at -71.2 ps (both corners
in one session). Its repair placed 406 cells, found no touched wire to destroy, and stopped in the
incremental global route (``GRT-0116 Global routing finished with congestion``), so the stage now
passes the routed database unchanged and reports what is left (commit a8362af). With the fast corner
alone and the final stage's parasitics, the worst hold is -2.2 ps, on a register file's write address
(50 ps of hold in its typical-only view). The routed view puts the bank's registers 197.5 ps behind
its clock pin (slow corner), against 324.3 ps in the view from global routing.

The bank's layout picture (``runs/ingress_bank.10.png``) shows why: the row of register files with
its row-free channels takes about a third of the core's width across its middle, so the logic fills
the rest at well above the 52% that the whole core shows. The next pass should give the logic more
room there, for example rows in part of the channels or the register files along one edge, and
fewer hold buffers, which the early clocks of the gates' tree call for.

Not run: the end of the controller's detailed route and everything after it; a working ECO repair.
