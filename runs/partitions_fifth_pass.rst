The partitions' fifth pass and the top's clock gates
=====================================================

This pass started on a new machine with an empty build folder, so every level was built again from
synthesis by ``make``. The controller (egress_controller.10) was built by the flow of egress_controller.9
without a change that acts on it. The bank (ingress_bank.16) carries three fixes for the misses of
ingress_bank.15 and a reworked ECO stage. The top was built on the partitions' early views, up to its
global route stage (fxs_switch.11 and fxs_switch.12). Detailed routing was much faster on this machine
than before: 1 h 10 min for the bank and 1 h 54 min for the controller, both on seven threads.

The controller built again
--------------------------

The controller's stages reproduced egress_controller.9: the same figures at every stage, 0 detailed route
violations, the ECO's 40 threshold swaps from -43.9 to +6.3 ps, and a layout picture identical byte for
byte to ``runs/egress_controller.9.png``. Two shared scripts changed while it ran (the tree and global route
stages got code that only the bank and the top switch on). The tree stage was run again with the new
script outside the build and its database came out identical, so its digest was written again from the
unchanged inputs. Sign-off (full run with ``--record`` on commit d70a68a)::

    SIGNOFF PASS egress_controller: 27 passed
    setup_slack_ns=0.003359 hold_slack_ns=0.008329 power_mw=15.105

Bank: VSS drop, clock slew and the corner spacing errors
--------------------------------------------------------

The power stage now keeps the core's straps 1 um from a register file at its top and bottom, not 2 um, so
the first rails beside the register files are crossed by straps. Over ``u_sram_10`` the straps now start at
y = 49.79 um (VSS) and 49.89 um (VDD), below the first VSS rail at 50.751 um, where they started at 51.28 and
51.01 um before.

The clock slew miss was not the leaf nets' spread, as the last record supposed. A probe of the global route
database showed the queue head's leaf buffer ``clkbuf_4_10__f_u_input.u_packer.u_queue.head_clock`` at
(92.2, 50.8) um, above the register files, and its 8 registers at x = 168 to 200 um, 106 um away. The tree
stage now moves a leaf buffer that stands more than half the limit from its registers to their centre, and
gives a leaf net that spreads over more than 60 um a second buffer of the same size on the same input net::

    [INFO FLW-0403] clknet_4_11__leaf_u_input.u_packer.u_queue.head_clock: 6 sinks in 2 groups
    [INFO FLW-0406] clkbuf_4_10__f_u_input.u_packer.u_queue.head_clock moved 106.0 um to its 8 sinks
    [INFO FLW-0404] 12 leaf buffers added for leaf nets wider than 60.0 um, 1 moved

==================================  ===================  ===================
register clock slew, typical        before the move      after
==================================  ===================  ===================
global route estimate (probe)       93.4 ps, 8 over 60   47.5 ps, 0 over 60
sign-off                            90.4 ps (.15)        40.8 ps
==================================  ===================  ===================

The first global route of this pass, without the move, had setup -9.4 ps and hold +10.3 ps; its detailed
route was stopped after 14 minutes. With the move, the tree stage added 3,019 hold buffers (setup -12.3,
hold +10.3 ps), global route 116 more (setup -9.9, hold +10.1 ps), and the detailed route ended with 0
violations (15,187 after the first pass, 2,197 after the second; peak 17.7 GB). The global route stage
now also reads the port budgets again on its parasitics (bank and top).

The bank's ECO stage
--------------------

On the routed bank the stage read setup -4.5 ps and hold +1.8 ps, swapped 17 cells to SLVT (setup +6.3 ps)
and, with its 8 ps hold margin, inserted 14 hold buffers. Their scratch route ended on one short against
a held wire, and the stage stopped::

    [INFO FLW-0623] 18 cells new or moved, 74 nets to route
    violation type: Short  srcs: net:net5419 net:net8065  bbox = (63.4630, 35.1360) - (63.4950, 35.1540) on Layer M2
    [ERROR FLW-0628] the scratch route left violations

The stage was changed to add hold buffers only where hold misses. Its next run added none, and sign-off
then failed on 36 open nets, a hold miss of 13.8 ps and partial parasitics::

    fail opens: 36 of 45199 signal nets open: calendar_round[1] (hold7455/A on M1 at 226.395 2.295 um does not reach port calendar_round[1]) ...
    fail hold/func/FF: -0.013771 ns (at least 0), calendar_position[1] to u_input.word_position[1]$_DFF_P_/D

The 36 nets were exactly the nets of the 17 swapped cells. The swaps are applied inside an incremental
global route that the in-place script starts, and the stage's later ``global_route -end_incremental``
routed those nets again, which removes their wires, after the stage had listed the nets to route. The
stage now starts no incremental route when it adds no hold buffer, lists the nets to route after the
incremental route ends, and stops with FLW-0631 on any net of two or more pins left without wires. That
check failed on the stage's database of this run (``36 nets without wires: _00001_ net3830 net5059
_27406_ _27407_``) and passed on the routed database. The stage also takes back a swap that leaves its
cell's hold slack under the margin; in this run it took back none. The hold miss came from the missing
parasitics of the opened nets: with the wires kept, sign-off met hold.

A note on the figures: the port budgets count from a register near the mean clock arrival, which sign-off's
constraints choose when they are read. Two probes on the same routed database read the hold of
``u_input.word_position[1]`` at -11.7 ps and at +17.5 ps, because they chose different registers (launch at
177.7 ps or about 205 ps at the fast corner). The stage's own figures are therefore only a guide on port
paths, and the bank's final stage, which reads the constraints before the parasitics, reported setup
-31.5 ps on ``read_tdm[0]`` where sign-off reads +6.2 ps.

=============================  ================  ==================  =================
bank, sign-off                 ingress_bank.15   ingress_bank.16,    ingress_bank.16
                                                 wires lost          (final)
=============================  ================  ==================  =================
setup, slow corner             +3.5 ps           +6.4 ps             +6.2 ps
hold, fast corner              +8.3 ps           -13.8 ps            +5.2 ps
clock slew, typical corner     90.4 ps           40.8 ps             40.8 ps
drop VDD / VSS                 0.80% / 1.217%    0.81% / 0.71%       see below
corner spacing (DRC)           10                0                   0
open nets                      0                 36                  0
=============================  ================  ==================  =================

The top's hold at global route
------------------------------

The top was built on the partitions' early views. Its clock repair stage (fxs_switch.11) met hold at +4.9
ps after 4,989 hold buffers. A global route of that database without repair (a probe outside the build)
read hold -95.6 ps and setup -651.5 ps. The hold path shows the cause: the capture clock runs through the
clock gate of an egress buffer entry, an ICGx1, which drove 23.7 fF of routed wire to its branch's root
buffer::

    21   38.9   61.8   48.5  473.5 ^ clkbuf_leaf_68_trunk_top_root/Y (BUFx8_ASAP7_75t_SL)
     1   23.7  372.8  181.8  655.3 ^ u_egress0.u_buffer.store[4].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     4   25.0   44.1   72.6  727.8 ^ clkbuf_0_u_egress0.u_buffer.store[4].entry_clk/Y (BUFx12f_ASAP7_75t_SL)

The tree builder puts a gated branch's root among its registers and leaves the gate where placement put
it. All 128 of the top's clock gates stood 20 to 64 um from their loads (8 within 30 um, 53 between 50 and
60 um). The top's tree stage now moves each gate to the centre of its registers before the tree is built
(fxs_switch.12)::

    [INFO FLW-0413] 128 clock gates moved to their registers

==================================  =================  =================
top, clock repair stage             fxs_switch.11      fxs_switch.12
==================================  =================  =================
hold before repair                  -122.7 ps          -79.6 ps
hold buffers                        4,989              2,797
setup / hold after repair           -177.1 / +4.9 ps   -254.2 / +4.8 ps
global route, hold before repair    -95.6 ps (probe)   -44.2 ps after the setup repair, 2,595 endpoints
==================================  =================  =================

The setup miss at the clock stage is the scan input ``scan_in[29]`` to ``u_bridge.address_q[7]``, which the
functional mode holds constant. At global route a second cause shows: the configuration bus to the banks.
In the probe, ``u_bank1/cfg_address[3]`` is reached through a BUFx2 that drives 115 fF, and the wire alone
takes 773.6 ps, with 2,335 ps of slew at the bank's pin::

     4  115.0  641.8  129.0  877.3 ^ place9190/Y (BUFx2_ASAP7_75t_L)
              2334.9  773.6 1650.9 ^ u_bank1/cfg_address[3] (ingress_bank)

The global route stage of fxs_switch.12 repaired 472 slews and 19 capacitances (927 buffers), and its setup
repair could not mend this path: it went from -411.9 ps to -613.7 ps on 5 endpoints (RSZ-0062). The top's
routing adjustments changed between fxs_switch.8, whose global route met setup but for the scan input,
and fxs_switch.10, where this miss first showed (M2 to M4 from 0.5, 0.4 and 0.2 to 0.65, 0.5 and 0.3).

The project's own checks on the signed-off partitions
-----------------------------------------------------

``make scan-shift-LEVEL check-layout-LEVEL`` on the final databases of ingress_bank.16 and
egress_controller.10 passed: 128 bits through every chain with none wrong (bank 6 chains of 1,363 to 1,386
flops, controller 5 chains of 1,380 to 1,396), utilization 55.8% and 61.4%, SLVT share 7.4% (3,419 of
46,403 cells) and 14.6% (8,811 of 60,276), every signal net wired, routing layers and supply shapes up to M6,
and the floorplan checks (pin sides, chains, macro orientation).

Bookkeeping
-----------

Stages are rebuilt when the content of their inputs changes, but a product is also compared by date with
the database before it. Three things in this pass need saying:

- While the controller ran, ``flow/power.tcl``, ``flow/clock_tree.tcl`` and ``flow/global_route.tcl`` changed
  in ways that do not act on it. A make run for the top then rebuilt the controller's power to scan stages
  (byte-identical, as the placement stage's digest showed) before it was stopped. The tree stage was run
  again outside the build with the final script and came out identical. A later make run for the own
  checks rebuilt the controller's global route because of a date, and it too came out identical: the
  detailed route stage's digest, written from the old database, matches the new one. That run was stopped
  in the detailed route, and the later files' dates were set again in their old order.
- The top's floorplan and placement stages read the bank's early timing views of the first, stopped bank
  route of this pass; the bank's abstract did not change, only its early timing. The top's later stages read
  the new views. Its placement digests are stale for that reason, and the next make run places the top again.
- Removing the top's unused port reference setting changed its closure settings. Its three clock stages
  were run again outside the build with the new settings and came out identical, so their digests were
  written again.

The top's long wires
--------------------

The top's routing adjustments changed between fxs_switch.8 and fxs_switch.10, so a probe routed the clock
repair database of fxs_switch.12 again with the old ones (M2 to M4 at 0.5, 0.4 and 0.2), without repair. It
had no overflow and used M7 to 6%, M5 to 14.6% and M2 to M4 to 26% to 27%; setup read -478.4 ps and hold
-32.7 ps. A long reset wire there took 808 ps behind a BUFx3. On that database, ``repair_design
-max_wire_length 100`` added 1,863 buffers in 1,288 nets and took setup from -478.4 to -196.2 ps before any
setup repair; the worst path is then the scan input, and the next ones -116.1 ps (``u_bridge.response_rdata_q[1]``
from the controller) and -51.7 ps (``u_egress0.stage_data[60]``). The top's global route stage now has its
own script with that limit, on the current adjustments (fxs_switch.13).

fxs_switch.13, the top's global route stage with the limit (current adjustments), as far as it had run when
this pass was recorded::

    [INFO RSZ-0038] Inserted 2666 buffers in 1616 nets.
    before setup repair   -108.182 ps on u_bridge.address_q[7]/SI, 33 endpoints
    after setup repair    -57.964 ps, 1 endpoint (the same scan input)
    [INFO RSZ-0046] Found 2842 endpoints with hold violations.   (worst -67.6 ps, hold repair running)

Against fxs_switch.12 (setup -411.9 ps before its setup repair and -613.7 ps after, on the configuration
bus), the only setup miss left at global route is the scan input, which the functional mode holds constant.
The hold repair had not ended, so the stage's final figures and its database were not read.
