Controller ECO with port buffers and a trimmed reset tree
========================================================

Run ``egress_controller.13`` is the ECO stage of the controller again on the detailed route of
``egress_controller.12`` (commit 578ee08's RTL), with the flow of commit 0ad5482, and the controller's first full
sign-off on that RTL. The stage runs on 7 threads. Timing is at the slow corner, hold at the fast corner.

Edits before the hold repair
----------------------------

Sign-off of ``egress_controller.12`` had found ``reset_n`` and ``status_marker[0]`` meeting logic with no buffer,
and seven endpoints missing setup on the ``reset_n`` input budget of 650 ps. ``reset_n`` enters on the east edge,
and all but two of its twenty input registers lie along the west edge, up to 160 um away. The stage now puts a
buffer at each of the two ports and trims the reset tree that placement built: the three BUFx3 buffers that each
drove a single gate go, and the tree's gates move to SLVT in their own footprints.

================================================== ============ ==================================
Reset tree, placement estimates on 6_final of .12  Worst setup  Endpoint
================================================== ============ ==================================
as routed                                          -13.1 ps     ``refused_q[0]``
port buffer only                                   -10.3 ps     ``refused_q[0]``
port buffer and trimmed tree                       -2.7 ps      ``head_valid_q[3]``
port buffer and a line of repeaters at most 60 um  -16.6 ps     ``alarm_q[3]``
the same at most 50 um, BUFx16f                    -13.5 ps     ``head_valid_q[0]``
================================================== ============ ==================================

The port buffer takes the long wire from the port's driver (43 ps to 27 ps to the first buffer of the tree). The
line of repeaters ended in one buffer for sixteen loads, whose gates then took 35 to 50 ps. A BUFx16f at the port
or an AND2x4 at the last gate moved the worst path by less than 2 ps.

Wires of swapped cells
----------------------

The incremental global route dropped the wires of every net of a threshold-swapped cell, although a swap keeps
the footprint and every pin shape (the three threshold flavours differ only in their implant layers), so
``egress_controller.12``'s ECO routed 84 nets again for 20 swaps and 2 hold buffers. The stage now copies the
routed wires back from its input for each net whose pins and cells stayed: 94 nets came back, and 9 were routed
in the scratch rounds (1 violation in the first round, 49 nets released, none in the second).

Corner-spacing markers
----------------------

The router's own check of ``5_2_detail_route.odb`` on gcells of 1.871 and 2.428 um, as sign-off uses, finds no
marker on both grids over the whole die. Every marker in the ECO's output names a net that the scratch route
laid, so the 124 markers of ``egress_controller.12`` came from the ECO. The same check, run by the stage in the
block after its scratch rounds, found 112 markers in a box of ``egress_controller.12``'s final database and 14 in
this run. Routing both nets of each marker again in four further passes (20 nets a pass) left the 14 markers
unchanged. The scratch database of the last pass holds the same wires of both nets of one marker, word for word,
and its own check in the same box finds nothing, so the markers depend on what the block holds around the two
nets. The cause was not found.

Results
-------

=============================== ============ ============ ============
Stage                           Setup WNS    Setup TNS    Hold WNS
=============================== ============ ============ ============
ECO, before its repairs         -21.8 ps     -77.6 ps     -12.5 ps
ECO, new extraction             -3.0 ps      -3.0 ps      +8.2 ps
final stage                     -5.2 ps                   +8.2 ps
sign-off                        -3.2 ps      -3.2 ps      +8.6 ps
=============================== ============ ============ ============

Full sign-off on commit 887691c (``signoff run signoff/egress_controller.toml --record``)::

    SIGNOFF FAIL egress_controller (not signed off): 21 passed; failed: mutants, electrical, goals, record;
        open: size, routing, slack
    mutants      all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
    size         cells: 70329 cells (at most 57000), buffers and ties aside; 38000 planned
    routing      rules/Corner_Spacing/M2: 6, rules/Corner_Spacing/M3: 4
    slack        setup/func/SS: -0.003164 ns (at least 0), reset_n to head_valid_q[3]$_SDFF_PN0_/D;
                 1 of 18073 endpoints miss
    goals        die_width_um: 101.25 (at most 92.232), die_height_um: 170.64 (at most 141.48)
    electrical   pending/port_buffers: nothing fails under the pending row
    record       pending/measured: nothing fails under the pending row (19 figures written)

Lock, design, bench, coverage, gate simulation, equivalence, RTL, structure, crossings, placement, grid, power
(17.98 mW), drop, DRC (40 of 198 windows), LVS, corners, parasitics, clocks and the three constraint checks pass. The electrical and record failures are pending rows that no longer fail, and are removed from
``signoff/pending`` with this record. An earlier full run on the same layout before the last four passes, with the bench as it stood
between commits 239b28d and 0bd6b3c, caught 18 of 30 mutants, and its DRC windows held one M3 corner-spacing marker
(M3.S.6) at one of the routing markers.

The controller's mutant survivors of this draw are listed in the README, with what was found of each.

Not run
-------

Flat timing and the scan shift check on this layout; a detailed route of the controller from scratch with the
port buffers in from the floorplan.
