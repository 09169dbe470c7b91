Partitions and top: third pass with the sign-off fixes in the flow
===================================================================

Runs ingress_bank.12, egress_controller.8 and fxs_switch.7 took every level from synthesis again with
the flow of commit 313978d: a buffer on every scan port, chains that keep each clock gate's registers
together, the register files' clock pins on clock buffers of their own, denser M5 straps over the
register files, a hold margin of 12 ps in the partitions, slew margins at global route, and an ECO
stage that repairs on parasitics extracted in a session of its own. The partitions ran side by side
at four threads to global routing and at seven each in detailed routing. The top ran on the
partitions' early views (``TOP_VIEWS=early``) at eight threads, at the lowest priority.

Clock tree and global route
---------------------------

The new chain order cut the bank's hold buffers at the tree stage from 4,686 to 2,762. The register
files' clock pins went onto buffers of their own next to the nearest leaf buffer::

    [INFO FLW-0402] u_buffer.u_link.u_regfile on clkbuf_macro_0, beside clkbuf_leaf_74_clk_regs, 11.9 um away
    [INFO FLW-0402] u_buffer.u_sram_00.u_regfile on clkbuf_macro_1, beside clkbuf_leaf_70_clk_regs, 6.9 um away

=================== ============ ============ ============ ============== ===============
run                 hold buffers global route setup / hold M2 / M3 usage detailed route
                    tree / route overflow     after repair (derated)
=================== ============ ============ ============ ============== ===============
ingress_bank.10     4,686 / 263  none         0.0 / +4.9   58% / 48%      2 h 41 min
ingress_bank.12     2,762 / 134  none         -0.1 / +11.9 63% / 53%      3 h 18 min
egress_controller.7 1,335 / 285  none         +3.7 / +4.6  62% / 55%      not ended
egress_controller.8 1,063 / 269  none         -36.9 / +10.3 71% / 69%     running
=================== ============ ============ ============ ============== ===============

Timing is at the slow corner for setup and the fast corner for hold, on global-route parasitics, as
each stage's own report gives it.

The controller's setup miss comes from its hold repair at global route, which may break setup. The
worst path runs from ``reset_n`` through three hold buffers into ``request_valid_q``::

    reset_n (in)  936.4 ^ hold5087/A (BUFx2_ASAP7_75t_R)
                 1117.6 ^ request_valid_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                 -29.0   slack (VIOLATED)

The buffers sit on the part of the reset net that all its loads share, so the early-clocked register
pays for the late-clocked ones. The global route stage was run again on the controller's clock tree
database, outside the build, with the hold repair barred from breaking setup (no
``-allow_setup_violations``). It inserted the same 269 hold buffers and ended with the same hold::

    repair_timing -hold, setup allowed to fail    worst slack max -36.9   worst slack min 10.3
    repair_timing -hold, setup kept               worst slack max -2.5    worst slack min 10.3

The flow's global route stage now keeps setup in its hold repair (commit af4be19). The controller's
detailed route still ran on the database with -36.9 ps.

Detailed routing
----------------

The bank's route ended clean at seven threads, beside the controller's and the top's stages::

    [INFO DRT-0199]   Number of violations = 15721.
    [INFO DRT-0199]   Number of violations = 1996.
    [INFO DRT-0199]   Number of violations = 1469.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 19:32:53, elapsed time = 03:17:37, memory = 15820.73 (MB), peak = 18670.30 (MB)

The report of the second pass (the route now writes one after each pass) had 1,996 violations, most
of them end-of-line keep-out on M2 (639) and spacing on M3 (242), spread over the whole bank with no
area above 115 in a 20 um square, and 351 of them against a supply net. No single cause stands out,
so the length of the route is put down to the pin density of the scan flops on M1 and M2 at this
utilization, not to a hot spot.

The controller's route also ended clean, after 4 h 43 min at seven threads::

    [INFO DRT-0199]   Number of violations = 17249.
    [INFO DRT-0199]   Number of violations = 2483.
    [INFO DRT-0199]   Number of violations = 1972.
    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 25:17:24, elapsed time = 04:42:41, memory = 17351.75 (MB), peak = 19801.15 (MB)

ECO stage
---------

The first try stopped in the extraction session, which read no library and so had no units for the
layer resistances::

    [ERROR ORD-0013] Command units uninitialized. Use the read_liberty or set_cmd_units command to set units.

With a library read first, the extraction ran, and the bank's routed database timed at 0.0 ps of
setup and +2.9 ps of hold with both corners in one session, under the stage's margins of 2 and 8 ps.
The repair added 7 slew buffers and 15 hold buffers and resized 2 cells, and 28 nets were routed
again::

    [INFO FLW-0602] 24 cells new, resized or moved; 28 nets routed again

The detailed route that follows did not keep the routed wires as expected. At four threads it went
through every tile again, as slowly as the first pass of the full route and with its memory (10% after
6 min 49 s, 16 GB), so that an ECO of 24 cells costs about as much as a new route. Its first pass
took 52 min and left 496 violations, and its second 49 min and 327, where the full route's had left
15,721 and 1,996. It was still running when the session ended. Why the router does not treat the rest of the design as routed is
not yet known, and the stage needs a cheaper reroute before it can serve as the last step.

The controller's routed database, extracted in the same way, timed at -42.8 ps of setup (TNS -122.0
ps, ten endpoints, ``request_valid_q`` the worst) and +6.9 ps of hold. The ECO stage's repair resized
14 cells, which brought the estimate to +2.1 ps, and added 3 hold buffers::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -42.750 |   -22295.9 |     -122.0 |     10 | request_valid_q$_SDFF_PN0_/D
    final |       0 |      14 |        0 |      0 |     0 |    +0.0% |    2.122 |   -22186.9 |        0.0 |      0 | head_queue_q\[5\]$_DFF_P_/D

It reported no net to route again (``15 cells new, resized or moved; 0 nets routed again``), although
three hold buffers are new, which the stage's comparison of pins should have caught. Its detailed
route was still running at the end of the session, so neither the count nor the route is settled.

Top on early views
------------------

The top's chains now keep each clock gate's registers together, and its clock stages needed far
fewer hold buffers than fxs_switch.6, which had stitched up to 2,372 flops into one chain across
gated groups:

=============== ============================ ================== =======================
run             chains (flops)               hold buffers       after the clock stages
=============== ============================ ================== =======================
fxs_switch.6    6 (up to 2,372)              10,860             hold -161.4 ps
fxs_switch.7    10 (107 to 1,386)            1,909              hold +4.8 ps, core_clk
                                                                setup +0.5 ps
=============== ============================ ================== =======================

The trunk balanced the top's registers at 550.7 ps and the partitions' clock pins within 15 ps of
their targets, and again left ``west_clk`` 36.4 ps late (595.0 ps) and ``east_clk`` 82.5 ps early.
The one setup miss at that stage, -242.7 ps, is the unbuffered net from the scan port buffer of the
``apb_clk`` chain to its first register on the north side (a slew of 1,094 ps). Global route's design
repair buffered it (334 buffers on 209 nets with slew misses), and its setup repair left -68.7 ps on
that path alone. The chain for ``apb_clk`` starts at a south-edge scan port and its registers sit
under the north-edge APB pins, so a chain order that starts at the registers nearest the port, or
a port beside them, is the fix. The global route had no overflow (20% of the derated resources), and
its hold repair had found 3,320 endpoints at -41.3 ps (``u_egress0.u_buffer.store[22].value[27]``)
when it was stopped to free memory for the partitions' routes. These figures rest on the partitions'
early views and are estimates.

Not run
-------

The end of both partitions' ECO stages and everything after them (final stage, stream, views and
sign-off), and the top's hold repair at global route and every later stage. The
bank's routed figures above come from the ECO stage's own report with both corners in one session,
not from sign-off.
