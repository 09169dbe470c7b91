Partition views, the bank's hold ECO and the top's first detailed route
=======================================================================

This pass starts from the routed databases of ingress_bank.12 and egress_controller.8 and from the global
route of fxs_switch.8, which the build cache kept. Synthesis to detailed routing of the partitions came from
the flow of commit 3e3a221 and was not repeated. Commit 25fae72 adds a typical entry to the corner map of
``flow/load.tcl`` and to the partitions' settings. That entry changes no stage that loads only the slow and
fast corners, so the digests of the stages up to the ECO stage were written again by hand from their
unchanged inputs instead of routing both partitions again (3 to 5 hours each). One side effect: rewriting
the digests gave them new dates, and the first make run restarted the controller's synthesis; it was
stopped within a minute and left ``1_synth.v`` untouched, but ``1_synth.log`` was overwritten.

Partition views without parasitics
----------------------------------

The top's early sign-off had asked for a typical view of each partition. While adding it, the routed
views' latency file read 143.8 ps for the controller and 197.2 ps for the bank, where sign-off reads 222.7
and 296.1 ps at the slow corner. A probe on the controller's final database showed that
``extract_parasitics`` alone leaves the timer without parasitics::

    LAT none 143.81314366264203
    LAT own_extract 143.81314366264203
    worst slack max 18.6
    LAT placement_estimate 231.68370644620228

So the routed timing views of the last pass carried no wire delay inside the partitions, and the final
stage's timing report after its extraction was the unloaded one. The view stage now reads the final
stage's SPEF (and the constraints again after it, for the port reference), the slow session writes the
latency file, and a third session writes the typical view. The figures now equal sign-off's:

============================  =========  ==========
latency at the slow corner    before     after
============================  =========  ==========
egress_controller             143.8 ps   222.7 ps
ingress_bank                  197.2 ps   296.1 ps
============================  =========  ==========

The controller's final database came out byte for byte as before, and both partitions' abstracts and early
views were written again identical to the old ones, so the top's placement stages did not rerun.

The bank's ECO: hold buffers routed in a scratch session
--------------------------------------------------------

The bank missed hold by 7.0 ps at the fast corner on seven port paths (ingress_bank.13). A probe with
sign-off's parasitics gave the same figure and the cause: with 5% OCV the capture clock of the read lanes'
registers is read late (217.1 ps) against the early reference (177.6 ps), and the path already has four
RVT hold buffers. Mending it needs buffers, hence routes, and a detailed route of the whole routed bank takes
46 minutes a pass and stopped on DRT-1231 last time.

The bank's ECO stage (``flow/ingress_bank/eco.tcl``) now follows the in-place swaps with a hold repair that
keeps setup, and routes only the nets whose pins changed. A scratch session reads the patched DEF, turns
every other routed net into special wiring (path shapes, vias and the router's patches), routes the rest
and the stage copies their wires back with the wire encoder. Read from the database instead of a DEF, the
scratch router crashed while writing its access points back (``dbITerm::setAccessPoint``). Run
ingress_bank.15, in the stage on the routed bank at seven threads::

    [INFO RSZ-0032] Inserted 49 hold buffers.
    [INFO FLW-0623] 71 cells new or moved, 156 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:37:21, elapsed time = 00:06:30, memory = 5730.14 (MB), peak = 6989.21 (MB)
    [INFO FLW-0627] wires of 156 nets copied from the scratch route
    worst slack max 3.6
    worst slack min 8.0

Sign-off of ingress_bank.15 (full run with ``--record`` on commit 1cedf11) meets hold and setup at every
corner, and the hold row in ``signoff/pending`` was removed after it::

    slack hold/func/FF pass 0.008324 ns (at least 0), calendar_table to u_input.table_in_use$_SDFF_PN0_/D
    slack setup/func/SS pass 0.003532 ns (at least 0), read_pop[0] to u_buffer.u_read_lanes.packet_pop[0]$_DFF_P_/D
    SIGNOFF FAIL ingress_bank (not signed off): 23 passed; failed: routing, drc, slack; open: ir, clocks

The slack check failed only on the stale hold row. The scratch route left corner-to-corner spacing errors
between the new nets and the held ones, which its own check did not see::

    fail rules/Corner_Spacing/M2: 7 ... _00133_ and net7855 at 228.810 25.281 um, _00914_ and net7866 at 166.129 48.267 um
    fail rules/Corner_Spacing/M3: 14 ... _04713_ and net3757 at 209.799 39.403 um, _05330_ and net2806 at 204.399 40.843 um
    fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm'
    fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm'

The router evidently keeps no corner spacing to special wiring. These errors now stand in
``signoff/pending``; the next step is to hold the routed nets in a form that the router checks in full, or
to let it repair the few spots in the stage's own database. ingress_bank.13, with the in-place ECO alone,
stays the bank's clean layout, with hold at -7.0 ps.

============================  ================  ================
bank, sign-off                ingress_bank.13   ingress_bank.15
============================  ================  ================
setup, slow corner            +9.1 ps           +3.5 ps
hold, fast corner             -7.0 ps           +8.3 ps
clock slew, typical corner    90.4 ps           90.4 ps
VSS drop                      1.217%            1.217%
DRC (M2.S.6, M3.S.6)          0                 10
============================  ================  ================

A first version (ingress_bank.14) also split each clock leaf net with a register clock pin over 60 ps at the
slow corner, putting the far half of its sinks behind a new buffer at their centre. Two leaf nets of the queue
head's gated clock were split. The new buffer stood at the end of the old leaf wire and took 108.3 ps, so the
queue head's registers were clocked about 100 ps later, and the routed result read setup -38.0 ps and hold
-25.3 ps. The hold repair had timed the split nets without parasitics and did not see it. The split was
taken out (commit 71c7662); the leaf nets' slew goes back to the clock tree stage of the next full pass.

VSS drop in the bank
--------------------

Sign-off put the bank's worst VSS drop (1.217%, VDD 0.80%) at clkbuf_leaf_72_clk_regs, a BUFx8 at
(115.83, 50.76) in the first row above sram_10. Its VSS rail runs at y = 50.751 um. The M5 straps above the
register files start at y = 51.277 um (VSS) and 51.007 um (VDD), so they reach the first VDD rail above the
macros but not the first VSS rail, which is fed only from the full-height VSS straps at x = 108.78 and
130.38 um, 7 and 15 um away along the rail. The average drop is 0.05%; the worst is a local one. The fix
belongs to the power stage (start the upper strap segments below the first rail) and needs a new full
pass of the bank.

The top's first detailed route
------------------------------

Run fxs_switch.9 took the global route of fxs_switch.8 (early views) into detailed routing on 12 threads,
alone on the machine but for the bank's ECO trials. Its first pass ended with 33,428 violations after 1 h 27
min (peak 37.3 GB), most of them end-of-line and spacing errors on M2 to M4, the same kind that the bank had
at the same layer settings::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   1269      0    328      0    485      0     77      0     14      0      2
    Metal Spacing      333    560      0   1952      0   2425      0    578      0    127      0     13
    Recheck             18   3205      0   2037      0    941      0    372      0    111      0     12
    Short                0   1642     66    618     35   1886    113    685     39    301     13     42
    eolKeepOut           0   7092      0   1164      0   2364      0    393      0     79      0      9

The second pass stood at 19,947 violations at 70% after 1 h 13 min, at 38.5 GB, when it was stopped: it
would not have ended in this session, and it held the memory that the bank's ECO needed. The top now
derates M2 to M4 as the bank does (0.65, 0.5 and 0.3) and routes on eight threads (commit 1cedf11). Its
clock and global route stages were started again on the routed views; they are the next run to judge.
