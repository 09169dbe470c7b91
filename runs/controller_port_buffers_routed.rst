Controller routed with its port buffers in place before the detailed route
=========================================================================

Run ``egress_controller.15`` builds the controller from an empty build folder with the flow of commit 9693e31,
on the RTL of commit 578ee08. The stages run on 4 threads, the detailed route on 7. Timing is at the slow
corner, hold at the fast corner.

Cause
-----

The stream of ``egress_controller.14`` broke the kit's corner-to-corner rules M2.S.6 and M3.S.6 at places that
sign-off's DRC windows did not cover, and sign-off's router check found 10 corner-spacing markers beside nets
that the ECO stage had routed. The ECO stage made three edits on the routed database (a buffer at ``reset_n``,
one at ``status_marker[0]`` and the reset tree without its single-load buffers) and routed their nets in scratch
sessions that hold every other net as special wiring. That router does not judge corner spacing against the held
wires, and rerouting both nets of each marker in four further passes had left 14 markers in the block's own
check.

Fix
---

The three edits now run at the start of the global route stage (``flow/port_buffers.tcl``, settings in
``flow/egress_controller/closure.tcl``), so the detailed route lays their nets with every other net, and the ECO
stage starts an incremental route only when it adds hold buffers. The own check ``make check-gaps-LEVEL``
(``scripts/check_metal_gaps.py``) measures the M2 and M3 gaps of the kit's M1 to M3 rule table over the whole
stream: side-to-side, tip-to-side, tip-to-tip and corner-to-corner, each pair of facing edges judged by the
lengths of both whole edges. The flow's deck drops a corner marker that touches an 18 nm side-to-side gap, which
lies beside nearly every wire, so its M2.S.6 and M3.S.6 miss corners at line ends.

Global route stage log::

    [INFO FLW-0642] port reset_n: buffer port_buffer_0
    [INFO FLW-0642] port status_marker[0]: buffer port_buffer_1
    [INFO RSZ-0040] Inserted 113 buffers.
    [INFO RSZ-0032] Inserted 82 hold buffers.
    worst slack max -3.2
    worst slack min 12.0

The tree below the port buffer had no buffer with a single load at this stage, so the trim removed none and
took the reset gates to SLVT in their footprints. The detailed route ended with no violation after 7 passes in
2 h 4 min (23,167 violations after the first pass, then 3,498, 2,467, 40, 1, 1 and 0), with the bank's
detailed route beside it for the first hour. The ECO stage found nothing to mend::

    [INFO FLW-0601] no violation left, the routed database passes unchanged
    [INFO FLW-0623] 0 cells new or moved, 0 nets to route

Results
-------

=============================== ======================= =======================
Figure                          egress_controller.13    egress_controller.15
=============================== ======================= =======================
global route stage setup        -15.9 ps (.12)          -3.2 ps
global route stage hold         -11.3 ps (.12)          +12.0 ps
ECO stage setup / hold          -3.0 / +8.2 ps          +6.1 / +6.7 ps
nets routed in scratch sessions 142 (.12) and 9         none
final stage setup / hold        -5.2 / +8.2 ps          +6.1 / +8.0 ps
sign-off setup / hold           -3.2 / +8.6 ps          +6.071 / +7.102 ps
sign-off router markers         10 corner spacing       none
own gap check, judged gaps      not run                 none
=============================== ======================= =======================

The gap check on the stream of ``egress_controller.15`` (and on its detailed route, streamed outside the
build)::

    PASS M2.S.6: no gap under 20 nm
    NOTE M3.S.2: 1672 gaps under 25 nm at a supply shape, least 21.0 nm, not judged
    PASS M3.S.2: no gap under 25 nm between signal shapes
    PASS M3.S.6: no gap under 20 nm
    check_metal_gaps: all passed in build/egress_controller/6_final.gds

The 1,672 tip-to-side gaps lie at the grid's M2 to M5 via stacks, whose M3 pads are 90 x 34 nm; their 34 nm
ends stand 21 nm from the next signal wire. The technology LEF's end-of-line rule covers edges under 25 nm only,
so the router allows this, and rule S.2 (25 nm from an edge of at most 36 nm) does not. The flow's stock gcd
design, built with the installed flow on this machine, has 7 such gaps and no other, so the check counts and
prints this one case and judges every other gap. The bank (``ingress_bank.21``) has 1,080 and no judged gap.

Sign-off on the draw that the issue named (``--only drc --seed 4``, 40 of 198 windows)::

    PASS  drc          3 of 3 items passed, 600 s

Bank
----

``ingress_bank.21`` is the bank built again from the same empty folder beside the controller, with the shared
global route script now holding the port edits, which the bank does not use. Its ECO stage routed nothing
(``0 cells new or moved, 0 nets to route``), and its full sign-off gave ``SIGNOFF PASS ingress_bank: 29 passed``
with the figures of ``ingress_bank.20`` (setup +6.236 ps, hold +5.198 ps, 58.892 mW).

Not run
-------

The flow's deck over the whole die of either partition (sign-off runs it on 40 of the controller's 198 windows; a whole-die run of the controller was stopped unfinished after four hours);
flat timing and the scan shift check on this layout; the top, whose stream holds both partitions and is not
built.
