The top from its floorplan on the routed partition views, to detailed routing
============================================================================

This pass built the top again from its floorplan with ``make``, on the views of ingress_bank.16 and
egress_controller.10: placement on their early views (their LEF is unchanged, their early timing was
written again in the partitions' fifth pass) and the clock and routing stages on the routed views
(``TOP_VIEWS`` at its default). Run name fxs_switch.14, flow of commit bd54435 with the detailed route on
twelve threads.

Placement and clock stages
--------------------------

Placement took 22 minutes, the three clock stages 28. The clock balance stage found the partitions' routed
latency in their views (bank 296.0 ps, controller 222.7 ps from the clock pin to the mean register) and
set the targets from the top's own registers::

    [INFO FLW-0412] top at 513.8 ps, target 513.8 ps
    [INFO FLW-0412] u_bank0 at 221.1 ps, target 217.8 ps
    [INFO FLW-0412] u_bank1 at 217.6 ps, target 217.8 ps
    [INFO FLW-0412] u_bank2 at 226.4 ps, target 217.8 ps
    [INFO FLW-0412] u_bank3 at 234.0 ps, target 217.8 ps
    [INFO FLW-0412] u_controller at 306.3 ps, target 291.1 ps
    [INFO FLW-0412] east_clk at 428.2 ps, target 513.8 ps
    [INFO FLW-0412] west_clk at 574.6 ps, target 520.8 ps

On placement parasitics the clock repair stage left setup at -133.1 ps on the scan input alone
(``scan_in[29]`` to ``u_bridge.address_q[7]/SI``, held constant in the functional mode) and met hold
(+4.9 ps) with 2,152 hold buffers. The bank pins stand 0 to 16 ps late and the controller's 15 ps late
against their targets (estimate on placement parasitics).

Global route stage
------------------

The global route itself took 14 min 26 s and left no overflow (M2 31.0%, M3 28.5%, M4 30.2%, 23.1% in
all, 1,230,336 um of wire). The stage then buffered 1,601 nets over 100 um or over their slew limit with
2,498 buffers, as fxs_switch.13 had, and setup repair took the worst path from -112.7 to -52.7 ps, again
with only the scan input left. On the route's parasitics the hold check found 4,465 endpoints below
margin, as against none at the clock stage::

    [INFO RSZ-0046] Found 4465 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -73.036 | -45409.602 | u_egress1.u_buffer.store[18].value[6]$_DFF_P_/D
        final |       0 |      46 |            0 |    +0.2% |  -8.545 |  -17.388 | u_egress1.u_buffer.store[18].value[14]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

A probe that routed the clock repair stage's database the same way and timed it without any repair showed
the cause. Nearly all of the 200 worst hold endpoints are registers of the egress packet FIFOs (164 in
``u_egress3.u_buffer``, 34 in ``u_egress1.u_buffer``). Each FIFO entry has its own clock gate, and the
entry's 67 registers spread over about 35 x 25 um, so the tree builder gives each gate a small tree of its
own. On the route's parasitics the first net of that tree (``clknet_0_u_egress1.u_buffer.store[18].entry_clk``,
four sinks, 51.3 fF) takes 84 ps to the next buffer, so the gated registers are clocked up to about 70 ps
after the crossbar registers that feed them through short paths::

    clkbuf_leaf_108_trunk_top_root/Y                        316.4
    u_egress1.u_buffer.store[18].u_gate.u_icg/GCLK          355.1
    clkbuf_0_u_egress1.u_buffer.store[18].entry_clk/Y       371.5
    clkbuf_2_0_0_u_egress1.u_buffer.store[18].entry_clk/Y   455.5   (84.0 ps)
    u_egress1.u_buffer.store[18].value[6]/CLK               472.3
    slack (VIOLATED)                                        -73.0

Hold repair mended all but four endpoints with 46 buffers, since the crossbar's outputs each fan out to the
32 entries of a FIFO through one buffer, and one hold buffer there serves every entry. The incremental
route and antenna repair that followed left::

    worst slack max -89.4     (u_egress3.u_buffer.store[2].u_gate.u_icg/ENA, and eight more clock-gate enables)
    worst slack min -8.3      (u_egress1.u_buffer.store[18].value[14]/SI, a scan shift path)
    tns max -307.5

The clock-gate enables of the FIFO entries miss setup because their gates now stand at their registers,
far from the write pointer's decode, and the gate's clock pin is early against the registers.

Detailed route
--------------

The global route left no overflow and the timing misses above were small or flow-only, so the detailed
route started at once, on twelve threads with nothing else running (the Makefile now pins the top's detailed
route at twelve). The router's own figures for each pass:

=====  ===========  ===========  ========================
pass   time         violations   peak memory
=====  ===========  ===========  ========================
0      34 min       26,168       36.6 GB
1      53 min       3,803        38.8 GB
2      43 min       2,672        38.8 GB
=====  ===========  ===========  ========================

The third pass (iteration 2) took 43 minutes and removed only 1,131 violations, so the remaining passes
would have needed several more hours, more than the session had left. The route was stopped at 10% of
its fourth pass. Its reports place the violations::

    pass 1: 3,803 violations, 3,667 of them east of x = 330 um, 725 against VDD or VSS
    pass 2: 2,672 violations, 2,606 of them east of x = 330 um, 545 against VDD or VSS

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    112      0    104      0     47      0      6      0
    EOL                  0     88      0     32      0     70      0      7      0      2      0      0
    Metal Spacing      129     31      0    442      0    141      0     41      0     15      0      0
    Recheck             11    153      0     86      0      7      0      0      0      5      0      2
    Short                0     55      1     54      1     69      2     10      0     10      1      1
    eolKeepOut           0    465      0    133      0    291      0     33      0     15      0      0

The east region is where the crossbar and the four egress stages with their packet FIFOs stand. The
picture of the global-routed top (``runs/fxs_switch.14.png``) shows that logic packed into four dense
clusters, one for each egress stage, with the area north and south of them nearly empty. A count of cell
area in 10 um bins on the global-routed database confirms it::

    east cell area (x > 330 um) 10190 um2
    east bins 352, top 20 densities: 0.67 0.67 0.64 0.64 0.63 0.63 0.62 0.61 0.61 0.61 ...
    east bins under 0.20: 146

The region east of x = 330 um (about 35,000 um2 without the PLL and its ring) holds about 30% cells on average, but the placer, at a target density of 0.60, packed the
FIFOs' registers and read multiplexers to 0.6 and more, with many pins and nets in each bin. The global
route, whose tiles are coarser, saw no overflow there.

Placement at a lower density (fxs_switch.15)
--------------------------------------------

The top's placement density went from 0.60 to 0.45 (``place_density`` in the top's settings), and the top
was placed again from its floorplan. The same count on the detailed placement, before the tree and the
global route stage add their buffers::

    east cell area (x > 330 um) 8598 um2
    east bins 346, top 20 densities: 0.39 0.39 0.39 0.38 0.38 0.38 0.37 0.37 0.37 0.37 ...
    east bins under 0.20: 105

The densest bins fell from 0.67 (fxs_switch.14 after its global route stage, which had added about 1,600
um2 of buffers in the region) to 0.39, and the logic now fills the region north and south of the egress
clusters (``runs/fxs_switch.15.png``). The placement stage found no setup violation. The two counts are not
taken at the same stage, so the drop is larger than the placement alone would show. The clock stages of
fxs_switch.15 then ran as before::

    [INFO FLW-0412] top at 522.6 ps, target 522.6 ps
    [INFO FLW-0412] u_bank0 at 220.9 ps, target 226.6 ps
    [INFO FLW-0412] u_bank1 at 218.0 ps, target 226.6 ps
    [INFO FLW-0412] u_bank2 at 227.3 ps, target 226.6 ps
    [INFO FLW-0412] u_bank3 at 236.3 ps, target 226.6 ps
    [INFO FLW-0412] u_controller at 306.9 ps, target 299.9 ps
    [INFO FLW-0412] east_clk at 429.4 ps, target 522.6 ps
    [INFO FLW-0412] west_clk at 559.0 ps, target 521.6 ps
    worst slack max -308.5    (u_bridge.address_q[2]/SI, the scan input alone)
    worst slack min 5.0       (after 1,812 hold buffers, against 2,152 in fxs_switch.14)

The scan input's path grew longer with the spread, and it stays a flow-only miss, since the functional
mode holds it constant and the scan shift mode times it at 10 ns. Whether the detailed route converges at
this density is not known yet: the global route stage of fxs_switch.15 was started at the end of the
session and had not ended when this was written.

Not run in this pass: the top's detailed route to the end, its ECO and final stages, the stream,
sign-off, flat timing, the insertion and skew checks on the routed levels and the top's drop.
