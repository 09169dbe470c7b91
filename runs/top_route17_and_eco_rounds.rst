The top's route with the new clock trunk, and the ECO's scratch route in rounds
================================================================================

This pass ran the global route and detailed route stages of fxs_switch.17 (clock stages of the trunk of
commit 6da0ef0, same placement as fxs_switch.16; flow of commit 7a8d632), and changed the top's ECO stage
so that its scratch route works in rounds. The new ECO was tried by a probe on fxs_switch.16's ECO input,
not yet on fxs_switch.17. All figures of the top rest on the partitions' timing views and are estimates.

Global route (fxs_switch.17)
----------------------------

From the stage's log (``flow/fxs_switch/global_route.tcl``, eight threads, 1 h 36 min)::

    [INFO GRT-0096] Final congestion report:
    M2              752960        231806           30.79%             0 /  0 /  0
    M3             1475462        420516           28.50%             0 /  0 /  0
    M4             1516486        462015           30.47%             0 /  0 /  0
    M5             1816762        349522           19.24%             0 /  0 /  0
    M6             1207615        273952           22.69%             0 /  0 /  0
    M7             1204528        113565            9.43%             0 /  0 /  0
    Total          7973813       1851376           23.22%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1235827 um
    [INFO GRT-0303] Global routing runtime = 00:20:16
    [INFO RSZ-0038] Inserted 2576 buffers in 1597 nets.
       0* | ... |  -76.108 |   -10444.0 |    -2575.7 |     57 | u_bridge.response_rdata_q\[2\]$_DFFE_PP_/D
    final | ... |    3.853 |   -10201.8 |        0.0 |      0 | u_bridge.address_q\[7\]$_SDFFCE_PP0P_/SI
    [INFO RSZ-0046] Found 4179 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -57.987 | -37257.320 | u_egress3.u_buffer.store[5].value[66]$_DFF_P_/D
        final |       0 |      62 |            0 |    +0.1% |   5.017 |   0.000 | u_egress0.u_buffer.store[8].value[15]$_DFF_P_/D
    worst slack max 3.9
    worst slack min 2.8
    tns max 0.0

So the global route has no overflow, and on global route parasitics the stage ends with setup +3.9 ps and
hold +2.8 ps. The setup miss before repair is again the configuration read data into the bridge; the hold
misses before repair were the egress buffers' store registers, met by 62 buffers. fxs_switch.16's stage had
ended at setup -52.7 ps and hold +3.2 ps with 228 hold buffers.

Detailed route (fxs_switch.17)
------------------------------

The router's count after each pass, from the stage's log (``DRT-0199``, ``DRT-0267``; the Makefile's twelve
threads, alone on the machine)::

    pass 0: 25,983 violations   31 min 26 s   peak 36.8 GB
    pass 1:  3,802              51 min 32 s   peak 39.1 GB
    pass 2:  2,623              42 min 12 s
    pass 3:    102              20 min 37 s
    pass 4:     40               6 min 31 s
    pass 5:     33               7 min 43 s
    pass 6:     33               8 min 21 s
    pass 7:     12               7 min 48 s
    passes 8 to 11: 12, passes 12 to 14: 6 (under a minute each)
    pass 15:     0
    [INFO DRT-0267] cpu time = 27:56:30, elapsed time = 02:58:02, memory = 30812.67 (MB), peak = 39147.81 (MB)
    Total wire length = 1058621 um.
    Total number of vias = 975489.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

So fxs_switch.17 routes with no violation and no antenna violation in 2 h 58 min (fxs_switch.16: eight passes,
3 h 09 min, 1,056,567 um). The last violations that held on from pass 5 were at two places: M6 shorts and
spacing between ``lane_data`` and ``read_queue`` nets at bank 2's pins, and M2 and M3 between clock-gate
enable and gated clock nets of egress 2's FIFO (from the report of pass 6). Its picture, drawn from a DEF that
a probe wrote after ``remove_fillers``, is ``runs/fxs_switch.17.png``.

ECO scratch route in rounds
---------------------------

fxs_switch.16's ECO routed the nets of its 497 hold buffers and 82 swapped cells (2,437 nets) in one
scratch session that held every other wire, and stayed at 16 to 53 violations from its 4th to its 46th
pass; a probe found each of the last 16 on M2, a new net against a held wire. The stage now works in
rounds (``flow/eco_route.tcl``): a round that leaves violations releases the nets that its report names and
the signal nets of at most 16 pins of the cells within one micron per round of each place, copies the clean
new wires of the round into the database, and routes only the released nets in the next round. New cells at
a place where no named net was held are placed again with a site of padding on each side (not needed in the
probe). The hold buffers now also come before any setup swap is taken back.

Probe: the rounds on fxs_switch.16's patched ECO DEF (the same 2,437 nets; six threads, beside the global
route above; from the probe's log, not a stage of the flow)::

    round 1: 2,437 nets  2607, 291, 141, 25, 22, 22, 19, 16, 16, 16, 16, 16 violations
             16 violations at 5 places; 207 nets released, wires of 2,415 nets kept
    round 2:   207 nets  838, 110, 45, 0 violations
    [INFO FLW-0627] wires of 207 nets copied from the scratch route

So the second round ends clean where the single round stayed stuck; 2,622 nets were routed in all. The
probe did not run the rest of the stage (antenna check, fill, extraction, timing) and no design-rule check
of the whole database; those come with fxs_switch.17's ECO stage. The report reader stops on a line that it
does not understand; it was seen to do so on a report with one such line.

ECO stage (fxs_switch.17)
-------------------------

The stage's own extraction of the routed database, then its swaps and hold repair (its log,
``flow/fxs_switch/eco.tcl``, eight threads)::

    worst slack max -67.7
    worst slack min -46.2
    tns max -2749.3
    [INFO FLW-0613] 67 cells swapped in place, no net routed again
    [INFO FLW-0614] 0 drivers left with a pin over its slew limit
    worst slack max 6.1
    worst slack min -46.2
    tns max 0.0
    [INFO RSZ-0046] Found 621 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -46.189 | -5956.549 | u_bank1/reset_n
        final |       0 |     429 |            0 |    +0.1% |   5.019 |   0.000 | u_egress2.u_buffer.store[15].value[1]$_DFF_P_/D

Its first run then stopped (``STA-2200``) in the check that takes back swaps under the hold margin: one of
the 67 swapped cells was a crossbar flip-flop, and the check asked for a ``Y`` pin. The check now reads the
least hold slack of the cell's outputs (commit 7b90137), and the stage ran again from its start.

Where the routed hold misses are, from a probe that timed the routed database on the stage's extraction
(``report_checks``, fast corner)::

    u_bank1/reset_n (ingress_bank)        306.7  260.5  -46.2 (VIOLATED)
    u_bank1/cfg_valid (ingress_bank)      311.2  270.3  -40.8 (VIOLATED)
    u_bank1/in_data[126] (ingress_bank)   314.1  276.2  -37.9 (VIOLATED)
    ...                                   (all 30 worst at u_bank1's inputs)

    trunk_u_bank1_buffer_5/Y (BUFx12f_ASAP7_75t_SL)   slew 14.5   164.6 ^ u_bank1/clk
    library hold time  132.1

and the partition clock pins' arrival at the slow corner (same probe)::

    u_bank0 208.0   u_bank1 242.8   u_bank2 232.8   u_bank3 199.8   (target 214.5)

So the new trunk cured the slow edge at bank 1's pin (14.5 ps of slew, against 154.5 ps in
fxs_switch.16), and its routed wires stay on M4 to M6 (a probe of every trunk net: about 50 um a step, the
last wire to each bank pin under 4 um). But bank 1's branch, the longest (six buffers over 306.8 um), now
arrives 28 ps after its target and 35 to 43 ps after banks 0 and 3, since the balance stage set its delay on
placement parasitics; bank 1's inputs, whose view asks 132 ps of hold time, keep the hold misses. The hold
buffers meet them at the cost of 429 cells; a balance of the trunk on routed parasitics would need fewer.

The rerun, from the same log::

    [INFO FLW-0630] 0 swaps taken back
    worst slack max 4.7
    worst slack min 5.0
    [INFO FLW-0623] 1010 cells new or moved, 1833 nets to route
    [INFO FLW-0634] scratch round 1: 1833 nets, 4 violations
    [INFO FLW-0635] scratch round 1: 130 nets released, 0 new cells placed again
    [INFO FLW-0634] scratch round 2: 130 nets, 3 violations
    [INFO FLW-0635] scratch round 2: 123 nets released, 0 new cells placed again
    [INFO FLW-0634] scratch round 3: 123 nets, 0 violations
    [INFO FLW-0627] wires of 123 nets copied from the scratch route
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    worst slack max -49.5
    worst slack min -4.6
    tns max -572.3

The scratch counts per pass (its round logs): round 1 2470, 236, 140, 8, then 4; round 2 628, 49, 24, 9, 9,
then 3; round 3 637, 91, 31, 1, 1, 0. So the stage now ends with every net routed by the scratch sessions'
router with no violation left in their reports, and writes its database (58 min in all). On its new
extraction it misses setup by 49.5 ps and hold by 4.6 ps: the +4.7 and +5.0 ps before routing had no
parasitics on the 1,833 new and rerouted nets. Which paths miss was not read in this pass. The stage's result
has not been checked for design rules as a whole (that is sign-off's drc, which has not run), and the final
stage has not run.

The paths after the ECO were then read by a probe (the stage's database and its new extraction,
``report_checks``). Setup: the 15 worst are all egress stage registers (``u_egressN.stage_data``), the worst::

    u_egress0.address_q[7]$_DFF_P_/CLK    441.3   (clkbuf_leaf_55: 20 sinks, 88.7 ps)
    u_egress0.address_q[7]$_DFF_P_/QN     fanout 6, 18.8 fF, slew 240.1, 161.9 ps
    _088445_/Y (NAND2x1_ASAP7_75t_SL)     fanout 9, slew 170.4, 102.6 ps
    place6597/Y (BUFx2_ASAP7_75t_SL)      fanout 15, 24.2 fF, 156.7 ps
    _089432_/Y (AOI21x1_ASAP7_75t_R)      slew 152.0
    u_egress0.stage_data[106]$_SDFF_PN1_/D  arrival 1290.2, required 1240.7, slack -49.5

Hold: five endpoints from -4.6 ps (``u_egress0.u_buffer.store[1].value[14]``) to -2.6 ps, one of them
``u_bank2/cfg_valid`` (-4.3 ps). So the setup miss is in the egress read-address decode, with slow edges on an
unbuffered flip-flop output and a small buffer of fanout 15, and a clock leaf of 88.7 ps at the launch; the
probe did not find which of the ECO's changes (new cell loads or rerouted nets) made these edges slow. Not
repaired in this pass.
