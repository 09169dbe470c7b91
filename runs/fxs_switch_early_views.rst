Top level: clock stages on the partitions' early views
======================================================

Run fxs_switch.6 took the top of the RTL freeze (flow of commit 403c93b, ``TOP_VIEWS=early``) from
synthesis into global routing against the partitions' abstracts and timing from their global routes
(ingress_bank.10 and egress_controller.7). Its figures are estimates.

Outline and scan
----------------

The floorplan gave a die of 455.328 x 303.750 um (``FLW-0011 ... aspect 1.50``). The top's flops,
now with packet buffers of 32 entries, went into one chain of 107 flops for the ``apb_clk`` domain
and five of up to 2,372 flops for ``core_clk``::

    [WARNING FLW-0503] chain 1 holds 2372 flops, more than 1500

The top needs four more scan ports for its chains to stay under about 1,500 flops, which is an RTL
change after the freeze.

Trunk
-----

The early views put the banks' registers 324.3 ps behind their clock pin and the controller's
230.3 ps (slow corner, global-route parasitics). After the balancing stage the next stage measured:

========================= ============ ============
branch                    latency (ps) target (ps)
========================= ============ ============
top registers (mean)      551.0        551.0
u_bank0 clock pin         229.3        226.7
u_bank1 clock pin         229.0        226.7
u_bank2 clock pin         237.9        226.7
u_bank3 clock pin         242.4        226.7
u_controller clock pin    331.6        320.7
east_clk                  468.4        551.0
west_clk                  595.9        559.0
========================= ============ ============

With SLVT buffers the far bank's pin came 231.4 ps after the PLL output before balancing (270.5 ps
with LVT buffers in fxs_switch.4), so the top's registers were balanced at 551.0 ps, under the
595 ps insertion target, and the partitions' registers by their mean latency at 553 to 567 ps.
The routed bank's view later gave 197.5 ps for its registers, not 324.3, so a top built on the
routed views will balance differently; the early latency is the larger source of error here.

Hold in scan shift
------------------

The tree stage left hold at -161.4 ps after 10,860 hold buffers, on the scan inputs of the egress
stages' packet buffer flops::

    0 |   0 |     0 | 0 | +0.0% | -188.865 | -218539.266 | u_egress3.u_buffer.store[18].value[55]$_DFF_P_/SI
    final |  65 | 10860 | 0 | +0.9% | -161.726 |  -24036.119 | u_egress1.u_buffer.store[3].value[41]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The store entries sit behind clock gates, whose flops the top's tree (built with
``-no_insertion_delay``) clocks well after the ungated flops, and the chains, stitched by location,
pass from ungated flops into gated ones thousands of times. Stitching the flops of each gate
together would leave one such step per gate.

Global routing found no overflow (18.19% of the resources). Its hold repair began at -186.9 ps on
the same scan inputs (``u_egress0.u_buffer.store[11].value[48]$_DFF_P_/SI``) and was still running
when the session ended.

Not run: the end of the global route stage, detailed routing, extraction, views and sign-off of the
top.
