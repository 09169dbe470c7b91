Controller pins by bank, the top placed again, and the ECO route in the block
============================================================================

This pass gave the controller's west pins one group for each bank, built the controller again from its pin
stage as ``egress_controller.16``, placed the top on it as ``fxs_switch.26`` with a 12 um column between the
banks and the controller, and changed every level's ECO stage to route its changed nets in the block. Thread
counts are the Makefile's. The top's figures rest on the partitions' early views and are estimates.

Controller pins by bank
-----------------------

``flow/pins.tcl`` takes an optional slice in a pin group, so that a group holds the bits of each bus that serve
one bank. The controller's west edge now has, from south to north, bank 3's read and status pins, bank 2's, the
calendar, bank 1's and bank 0's, each group facing that bank's own pins at the top (before, the west pins were in
name order over the whole edge, and the mean distance from a controller pin to its bank pin was 69.4 um). The
bank's pin stage ran again with the changed script and wrote a database identical to ``ingress_bank.21``'s.

``egress_controller.16`` at its global route stage (four threads), against ``egress_controller.15``:

========================= ===================== =====================
Figure                    egress_controller.15  egress_controller.16
========================= ===================== =====================
setup, global route       -3.2 ps               -6.3 ps
hold, global route        +12.0 ps              +12.0 ps
tns, global route                               -17.1 ps
========================= ===================== =====================

The first detailed route of ``egress_controller.16`` was killed by the kernel in its second pass, out of memory
(``Error 137``), when a probe of the ECO route (below, 21.6 GB) ran beside it and the top's global route. It
was started again on nine threads, and the Makefile pins the controller's detailed route at nine. It ended clean
after 7 passes in 1 h 34 min, with a peak of 26.0 GB::

    Completing 100% with 15831 violations.
    Completing 100% with 2759 violations.
    Completing 100% with 2317 violations.
    Completing 100% with 73 violations.
    Completing 100% with 1 violations.
    Completing 100% with 1 violations.
    Completing 100% with 0 violations.
    [INFO DRT-0267] cpu time = 11:15:59, elapsed time = 01:33:54, memory = 21536.34 (MB), peak = 25992.24 (MB)

The ECO stage kept no swap, added no hold buffer and routed nothing (setup +6.9 ps, hold +5.6 ps on its
extraction). The full sign-off, ``make signoff-egress_controller`` on commit 2a3cdfe with the bench of commit
0d85ce4::

    OPEN  size         1 of 2 items passed, 32 s
    PASS  slack        30 of 30 items passed, 192 s
    PASS  drc          3 of 3 items passed, 662 s
    PASS  mutants      2 of 2 items passed, 933 s
    OPEN  goals        0 of 2 items passed, 0 s
    SIGNOFF OPEN egress_controller (not signed off): 26 passed; open: size, goals

========================= ===================== =====================
Sign-off figure           egress_controller.15  egress_controller.16
========================= ===================== =====================
setup, slow corner        +6.071 ps             +6.897 ps
hold, fast corner         +7.102 ps             +5.802 ps
mutants, all modules      23 of 30              26 of 30
power                     17.97 mW              18.02 mW
static drop, VSS          0.386%                0.33%
clock slew                37.6 ps               32.2 ps
checks passed             24                    26
========================= ===================== =====================

The mutant figure rests on the bench of commit 0d85ce4, whose mirror steps are new; 15's figure is of the older
bench. The floorplan check reads the new pin groups (commit ec9f6af) and passes on this layout; on 15's layout,
with the new settings, it fails 240 pins. The gap check finds no M2 or M3 gap to judge over the whole stream,
with 1,660 tip-to-side gaps at the grid's M3 via pads counted and not judged. The scan shift check passes on
its routed netlist, 128 bits through each of the 7 chains of 1,264 to 1,284 flops with none wrong.

The top placed again
--------------------

``fxs_switch.26``: die 515.376 x 343.710 um as before, the controller 12 um east of the banks (10 um before).
Placement took 52 minutes on eight threads, and its repair brought setup from -305.1 ps to +1.2 ps with 135,902
cells::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -305.098 |   -11708.8 |    -8810.4 |    197 | u_bridge.response_rdata_q\[29\]$_DFFE_PP_/D
    final |       1 |      92 |       19 |      0 |     6 |    +0.0% |    1.182 |   -10000.0 |        0.0 |      0 | u_egress3.stage_data\[16\]$_SDFF_PN0_/D

A global route of the placed database outside the flow, with the stage's layer and macro adjustments and one
extra iteration, as for ``fxs_switch.24``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1172805        536012           45.70%             6 /  1 / 36970
    M3             2302104        903527           39.25%             1 /  8 / 248
    M4             2351043       1128781           48.01%             7 /  1 / 41324
    M5             3097091       1113323           35.95%             1 /  7 / 297
    M6             2101825        960720           45.71%             6 /  0 / 30516
    M7             2105296        447944           21.28%             1 /  9 / 1146
    Total         13130164       5090307           38.77%            22 / 26 / 110501

M7, where the column's vertical nets went over the partitions, fell from 10,341 to 1,146, and M3 and M5 carry
almost none. The horizontal overflow rose. Of the first 10,208 entries of the congestion report, 7,188 gcells
with 14,780 of overflow lie in the east region, and 3,009 gcells with 3,108 over the controller, 2,531 of them on
``lane_data`` or ``cfg_rdata`` nets. The crowding of the east region's logic now outweighs the lanes over the
controller at one iteration.

Clock stages
------------

The top's own registers came out at 454.7 ps from the PLL output pin, and bank 1's branch at 280.1 ps against a
target of 131.6 ps. The balance stage delays every other branch to match the latest one, so every branch took
148.6 ps more and the top's registers ended at 610.1 ps, 15.1 ps over the 595 ps limit::

    [INFO FLW-0411] top at 454.7 ps, target 454.7 ps
    [INFO FLW-0411] u_bank1 at 280.1 ps, target 131.6 ps
    [INFO FLW-0415] top: 6 delay buffers for 148.6 ps
    [INFO FLW-0412] top at 610.1 ps, target 610.1 ps
    [INFO FLW-0412] u_bank0 at 271.9 ps, target 287.0 ps
    [INFO FLW-0412] u_controller at 357.3 ps, target 354.0 ps
    [INFO FLW-0412] east_clk at 498.1 ps, target 494.8 ps
    [INFO FLW-0412] west_clk at 601.5 ps, target 610.1 ps

The clock repair stage added 3,119 hold buffers and ended with hold +4.9 ps and setup -602.1 ps, worst at the
bridge (``u_bridge.wdata_q[4]`` at its scan input, and the configuration read data ``u_bridge.response_rdata_q``
at -471.0 ps before repair). The partitions' early views give the bank 323.1 ps and the controller 256.1 ps
inside. The cause of bank 1's long branch was not read; its clock pin faces the column, which has no rows, so
its last trunk buffer stands outside the column.

Global route stage
------------------

The flow's global route stage (``make TOP_VIEWS=early``, eight threads) runs with up to 100 extra iterations to
remove overflow and prints no figure between them. It started at 19:22, ran a first series of 55 extra
iterations, then began a second series of up to 100, and was stopped at its 43rd after 3 h 8 min, since it would
not have ended within the session::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 55/100
    [INFO GRT-0102] Start extra iteration 1/100
    [INFO GRT-0102] Start extra iteration 43/100

ECO route in the block
----------------------

The ECO stages of the top and the controller routed the nets of their hold buffers in scratch sessions that
held every other net as special wiring, and the router of such a session judges no corner spacing against
special wiring, which left M2 and M3 corner-spacing faults in the controller's stream (``egress_controller.12``,
124 markers). Every level's ECO stage now routes its changed nets with ``detailed_route`` in the block
(``flow/eco_route.tcl``). A probe on ``egress_controller.15``'s routed database (hold repair with a 9 ps margin,
219 nets left without wires by the incremental global route) showed that the router takes every net from its
guides again, at the cost of a detailed route of the level, and stopped 12 minutes into its first pass::

    [INFO DRT-0184] Done with 411548 vertical wires in 4 frboxes and 286274 horizontal wires in 6 frboxes.
    [ERROR DRT-1231] Pin u_tables.entry\[27\].value\[2\]$_DFF_P_/SE does not have access point

The stage now removes the wires of the nets of such pins and routes again, up to three times. The second probe,
with that retry, stopped at the same pin and was then stopped for memory before its second attempt was seen, so
the retry is untried. The bank's ECO stage ran again with the new file and wrote a database identical to
``ingress_bank.21``'s (no hold buffer, nothing routed). The scratch routes stay outside the build in ``eco/``.

Not run
-------

The top's detailed route, ECO, final stage and sign-off, and flat timing, on this RTL. The top's clock stages
and global route on the routed partition views. The ECO route
in the block to its end on any level. The cause of bank 1's long trunk branch. The top placed again with the
11.934 um column.
