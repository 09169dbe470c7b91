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
=====  ===========  ===========  ========================

The third pass was still running when this record was written.

The picture of the global-routed top (``runs/fxs_switch.14.png``) shows the east region's logic packed into
four dense clusters, one for each egress stage with its packet FIFO, at the placement density of 0.60, with
the area north and south of them nearly empty. Where the router's violations lie was not measured.

Not run in this pass: the ECO and final stages, the stream, sign-off, flat timing, the insertion and skew
checks on the routed levels and the top's drop.
