Controller and top on the packet lanes of their own bank
=======================================================

Runs ``egress_controller.12`` and ``fxs_switch.19`` take the controller and the top of commit 578ee08
(each ring written from its own bank's lanes) through the project's stages; ``ingress_bank.18`` signs off
the bank's unchanged layout on that commit. Controller stages run on 4 threads and its detailed route on 7,
the top's on 8. Timing is at the slow corner, hold at the fast corner.

Synthesis
---------

================== ============ ============ ===========================================
Level              Cells        Flops        Worst path (OpenSTA, slow corner, no wires)
================== ============ ============ ===========================================
egress_controller  76,802       8,928        -122.7 ps, the reset net into the slot-owner tables
                   (81,818)                  grant loop +233.1 ps (+28.6), key stage +161.3 ps (+55.9)
fxs_switch         133,097      25,822       +458.8 ps
                   (137,252)
================== ============ ============ ===========================================

Figures in parentheses are those of commit d9ced5c, before the egress acceptance went. With 5 and 10 scan
chains the flops came to about 1,800 and 2,600 a chain, so the controller now has 7 and the top 19 of its own
(``scan_in`` 50 bits). The bank's netlist is identical to the one signed off.

Controller
----------

The core is 100.170 x 169.560 um at 58% of the synthesized cell area, taller than before so that the top stays
near 3:2 with room east of the controller. The scan stage stitches 7 chains of 1,265 to 1,279 flops.

At global placement the worst path is -76.1 ps (TNS -1,695.8 ps) on placement parasitics, from
``u_calendar.stage[3]`` to a stream's ``ready`` flag, where an AO22x1 drives 20.4 fF with a slew of 224 ps. The
clock tree stage leaves -28.6 ps.

The first global route read setup -84.3 ps (TNS -149.0 ps) after its repairs::

    Startpoint: reset_n (input port clocked by core_clk)
    Endpoint: request_valid_q$_SDFF_PN0_
         0.0    0.0   clock core_clk (rise edge)
       261.1  261.1   clock network delay (propagated)
       650.0  911.1 ^ input external delay
        80.6 1026.7 ^ hold10488/Y (BUFx2_ASAP7_75t_R)
        78.0 1104.7 ^ hold8992/Y (BUFx2_ASAP7_75t_R)
        44.0 1148.8 ^ _120531_/Y (AND2x2_ASAP7_75t_R)
        27.1 1175.9 ^ hold8967/Y (BUFx2_ASAP7_75t_R)
                             -82.1   slack (VIOLATED)

The reset port reaches about twenty input registers through one gate each. Hold repair had put three buffers on
its shared net, and on the same parasitics the reset paths then held +38 to +76 ps of hold, far over the 12 ps
margin. The net is now kept from buffers before routing (``set_dont_touch`` in the controller's clock and
routing settings), and the run was started again from the clock tree:

========================= ============ ============ ============ ==========
Global route stage        Setup WNS    Setup TNS    Hold WNS     Overflow
========================= ============ ============ ============ ==========
first pass                -84.3 ps     -149.0 ps    +12.0 ps     0
reset net kept            -15.9 ps     -56.0 ps     -11.3 ps     0
========================= ============ ============ ============ ==========

The hold miss that remains is ``reset_q``, whose D pin sits on the port's net with no gate between, so it can
only take a buffer on that net. The controller's ECO stage therefore uses the top's ECO (threshold swaps, then
hold buffers only where hold misses, their nets routed in scratch rounds, now ``flow/eco_hold.tcl``), with the
port's net opened to hold buffers there.

Detailed routing on 7 threads ended with 0 violations after 7 passes in 1 h 55 min (22,791 after the first,
3,273 after the second). The ECO stage's extraction read setup -21.8 ps and hold -12.5 ps (``reset_q``). Its first
run stopped in the scratch route: the scratch session sourced the level's closure file, whose ``set_dont_touch``
needs a linked netlist that the session does not have (STA-1570), so the session now reads the settings only. The
second run swapped 20 cells, put 2 hold buffers in with ``reset_n`` open to them, and routed 142 nets in 3
scratch rounds (6, 4 and 0 violations):

=============================== ============ ============ ============
Stage                           Setup WNS    Setup TNS    Hold WNS
=============================== ============ ============ ============
ECO, before its repairs         -21.8 ps     -77.6 ps     -12.5 ps
ECO, new extraction             -12.8 ps     -48.1 ps     +8.3 ps
final stage                     -15.0 ps                  +8.3 ps
sign-off (slack check)          -13.1 ps     -49.2 ps     passes
=============================== ============ ============ ============

Sign-off (``--only lock,size,placement,electrical,parasitics,slack,routing,clocks``) fails four checks, and reads
hold at +8.8 ps::

    FAIL  size         fail cells: 70329 cells (at most 57000), buffers and ties aside; 38000 planned
    FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: reset_n, status_marker[0]
    FAIL  slack        fail setup/func/SS: -0.01307 ns (at least 0), reset_n to refused_q[0]$_SDFF_PN0_/D;
                       7 of 18073 endpoints miss, by 0.04917 ns in all
    PASS  clocks       10 of 10 items passed
    FAIL  routing      fail rules/Corner_Spacing/M2: 38 in .../routing/violations.txt
                       fail rules/Corner_Spacing/M3: 86 in .../routing/violations.txt

The detailed router reported none of the 124 corner-spacing markers, which lie across the core; whether they come
from the detailed route or from the ECO's scratch rounds was not read.

The worst path leaves the port through four buffers that placement had put on its net before the clock tree
stage kept it from repairs (``wire247``, ``rebuffer8818``, ``_081450_``, ``rebuffer10369``), and its capture
clock arrives 36 ps before the port's reference register (198.8 against 234.7 ps). The next pass needs the port's
own input buffer from the floorplan on and no other buffer on its net, or a reset budget moved between the top
and the controller; either restarts the layout.

Top
---

The die is 469.908 x 303.750 um (1.55), with 120 um east of the controller. The scan stage stitches 19 chains:
103 flops in the ``apb_clk`` domain, 17 of 1,429 to 1,488 and one of 825. Detailed placement, on the partitions'
views from their global routes, with ideal clocks:

=========================== ======================================
Figure                      Value
=========================== ======================================
cells                       146,515
utilization                 71.6% (cells, partitions and the PLL)
setup WNS, TNS              -17.7 ps, -22.0 ps
hold WNS, ideal clocks      -22.8 ps (APB inputs)
density overflow            0.099
routability estimate        1.162
=========================== ======================================

The worst setup paths run from an egress stage's registered read address through the packet buffer's read
select into the stage registers (``u_egress3.address_q[8]`` to ``u_egress3.stage_data[111]``, 8 gates). The
picture (``runs/fxs_switch.19.png``) shows the top's cells filling the east region and the channels north and
south of the controller, which the lanes of the banks also cross. The routability estimate over 1 says that the
global route may overflow there; the top was not taken past placement.

Checks
------

``make check-floorplan-egress_controller`` and ``make check-floorplan-fxs_switch`` pass on the placed databases
(chains, keep-outs, pin sides, channels of 7.968 to 9.990 um, macro orientation, the PLL's ring). The
controller's early sign-off on its global placement passes lock, placement, exceptions, constrained and sdc, and
the top's on its synthesized netlist passes exceptions, constrained and sdc.

Not run
-------

The top's clock tree, routing and sign-off; flat timing; the forwarded clocks' branches; the controller's
checks other than those named above (bench, gate simulation, equivalence, drop, power, DRC and LVS among them).
