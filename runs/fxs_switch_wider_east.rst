Top clock tree and global route on the packet lanes of their own bank
=====================================================================

Runs ``fxs_switch.20`` and ``fxs_switch.21`` take the top of commit 578ee08's RTL past placement for the first
time. ``fxs_switch.20`` is the clock tree and global route of ``fxs_switch.19``'s placement; ``fxs_switch.21``
starts again from the floorplan with a wider east region. Both read the controller's routed views of
``egress_controller.12`` (``.20``) and ``egress_controller.13`` (``.21``) and the bank's of ``ingress_bank.16``.
Stages run on 8 threads. Timing is at the slow corner, hold at the fast corner.

Clock tree of fxs_switch.19's placement (fxs_switch.20)
-------------------------------------------------------

The balance stage delayed the top's root by 105.3 ps so that no branch was late, and the repair stage then read
the branches against their targets on placement parasitics:

=============== ============ ============
Branch          Latency      Target
=============== ============ ============
top registers   505.1 ps     505.1 ps
banks' pins     204.8 to     209.1 ps
                210.5 ps
controller pin  293.9 ps     287.3 ps
``east_clk``    402.5 ps     383.1 ps
``west_clk``    519.3 ps     505.1 ps
=============== ============ ============

Setup repair took -132.9 ps (80 endpoints) to +0.4 ps, and hold repair then put in 1,937 buffers for 5,074
endpoints at -108.8 ps, which left setup at -63.3 ps. The global route did not converge: the stage's run was
stopped after 27 of its 100 extra iterations against overflow (about an hour), and two runs of the same route
outside the flow, one with the stage's layer adjustments and one with M4 at 0.15 and M5 to M7 at 0.05, were
stopped after more than 30 iterations each. The router prints no overflow before it ends, so none is known.

The top's cells filled the east region and the channels north and south of the controller to 50 to 60% of the
free area (cell area over free area in 20 um bins of the placed database), with the lower derated layers (M2 at
0.65, M3 at 0.5) carrying the cells' pins.

A wider east region (fxs_switch.21)
-----------------------------------

The east region went from 120 to 160 um, placement's target density from 0.60 to 0.50, and the global route's
adjustments on M5 to M7 from 0.15 to 0.05; M2 to M4 keep theirs, which the detailed route of ``fxs_switch.17``
needed.

=========================== ====================== ======================
Figure                      fxs_switch.19          fxs_switch.21
=========================== ====================== ======================
die                         469.908 x 303.750 um   509.976 x 303.750 um
cells                       146,515                149,768
utilization                 71.6%                  66.2%
setup WNS, ideal clocks     -17.7 ps               -8.6 ps
hold WNS, ideal clocks      -22.8 ps               -37.4 ps
congestion estimate         1.162                  1.200
=========================== ====================== ======================

The congestion estimate is the placed report's; it did not fall with the wider region. The worst setup paths
still run from an egress stage's read address into its stage registers (``u_egress3.address_q[11]`` to
``stage_data[81]``, 8 gates).

The clock tree balanced the branches closer: top registers 518.0 ps; banks' pins 209.2 to 226.0 ps against
222.0 ps; the controller's pin 294.8 ps against 300.0 ps; ``east_clk`` 393.0 ps against 400.9 ps; ``west_clk``
522.9 ps against 518.0 ps. Setup repair left one endpoint at -117.7 ps, the first scan input of the ``apb_clk``
chain (``u_bridge.address_q[8]`` SI), which the functional mode holds constant, and hold repair needed 75 buffers
where ``fxs_switch.20`` needed 1,937 (hold +5.0 ps).

The global route did not converge either: the stage was stopped after 27 of its 100 extra iterations against
overflow (about an hour, as for ``fxs_switch.20``).

A route of ``fxs_switch.21``'s clock tree database outside the flow, with the stage's settings and one extra
iteration with ``-allow_congestion``, ended in 2 min 9 s of routing and shows where the demand lies::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              859712        815869           94.90%            11 /  1 / 217946
    M3             1759293       1098214           62.42%             3 /  8 / 6759
    M4             1812439       1485546           81.96%            16 /  1 / 215341
    M5             2388605       1150961           48.19%             3 /  7 / 4124
    M6             1635946       1191015           72.80%            10 /  1 / 118349
    M7             1630951        337824           20.71%             1 / 18 / 13214
    Total         10086946       6079429           60.27%            44 / 36 / 575733

The overflow lies on the horizontal layers (M2, M4 and M6 carry 96% of it), while the vertical layers M3, M5 and
M7 use 62%, 48% and 21% of theirs. The top's traffic runs east and west, from the banks' lanes to the egress
stages and their ports, across a die that is 1.68 times wider than high, so more area at the same aspect does
not help; the next pass needs more horizontal capacity (M2 and M4 derated less, or a horizontal signal layer
above M7) or a floorplan that shortens the east-west runs.

Picture: ``runs/fxs_switch.21.png`` (placed).

Not run
-------

The top's detailed route, ECO, final stage and sign-off; flat timing across the levels.
