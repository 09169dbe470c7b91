Top level: first trunk and clock tree, a trial on estimated partition views
==========================================================================

Run fxs_switch.4 took the top (RTL of commit 61b4ad6, four threads instead of the pinned eight) from
synthesis through its clock stages to global routing, against views of the partitions written from
their globally routed databases (ingress_bank.8 and egress_controller.5, parasitics estimated from
global routing). It is a trial of the top's flow, and its figures are estimates.

Trunk balancing
---------------

The tree builder takes no net that a macro drives, so the PLL output first drives a buffer, and the
top's own tree hangs behind it. The partitions' clock pins and the forwarded clock ports get branches
of their own (``flow/fxs_switch/clock_tree.tcl``). The timer saw no clock through buffers added in the
same session (``STA-1062 generated clock east_clk source pin east_clk missing paths from master clock``),
so the delays are set in a stage of their own and measured in the next one. The delay step of a
BUFx4 at the slow corner measured 25 ps in the scratch trial before this run, not the 14 ps first
assumed.

The before column is the measure of the balancing stage, the after column that of the next stage,
against the targets that each computed from its own measure of the top's registers.

========================= ============ ============ ============ ============
branch                    before (ps)  target (ps)  after (ps)   target (ps)
========================= ============ ============ ============ ============
top registers (mean)      405.7        405.7        637.5        637.5
u_bank0 clock pin         270.5        50.9         267.2        282.7
u_bank3 clock pin         163.8        50.9         264.7        282.7
u_controller clock pin    119.9        144.2        369.7        376.0
east_clk                  92.0         405.7        516.6        637.5
west_clk                  258.1        571.6        686.4        621.2
========================= ============ ============ ============ ============

The banks' registers sit 355 ps behind their clock pin (ingress_bank.8) and the far bank's pin
270 ps behind the PLL, so the top's registers were delayed to 637.5 ps, over the 595 ps insertion
target. The partitions' pins landed within 18 ps of their targets. The long delay chains at the
forwarded ports (21 buffers each) missed by 121 and 65 ps, since they were all placed at the PLL
output and spread by legalization.

Timing and the stop
-------------------

After the clock stages the worst setup slack was -497.1 ps, on three endpoints only: the scan input
of ``u_bridge.address_q[8]`` (a chain that passes between the core and APB clocks, timed because the
flow leaves the scan enable free) and the first stages of the two reset synchronizers (-285.2 and
-282.6 ps). The next endpoints had +28.9 ps. Hold repair added 8,227 buffers. Global routing then
stopped at the pin access step::

    [ERROR DRT-0073] No access point for u_pll.u_core_pll/ref_clk (core_pll).

The PLL's pins are on the M5 tracks of its own frame, but the macro stands on a multiple of 0.108 um,
which is not a multiple of the 0.048 um M5 pitch.

Next
----

- Place the PLL on a multiple of 0.432 um, and the partitions so that their M6 and M7 pins fall on
  the top's tracks, in both orientations.
- Keep each clock domain's flops on chains of their own, and check the reset synchronizers' exceptions
  against a propagated trunk.
- Shorten the trees: the banks' 355 ps comes from balancing ungated registers against the clock gates
  of the input queue, whose enables also miss setup by up to 134 ps.
- Place the forwarded ports' delay cells along their branch rather than at the PLL.
