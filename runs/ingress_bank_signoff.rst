Ingress bank: first full sign-off runs
======================================

The routed bank of run ingress_bank.10 (RTL freeze cbfb315, bench of commit 897968b) went through
``signoff run signoff/ingress_bank.toml`` in both modes, func and scan_shift.

First run (flow of commit a8362af)
----------------------------------

``SIGNOFF FAIL ingress_bank (not signed off): 19 passed; failed: mutants, structure, routing, ir,
drc, lvs, slack, clocks, electrical, record``, in about 27 minutes. Passed: lock, placement, size,
grid, macros, crossings, design, equiv, coverage (100% of the bank's lines and branches), bench,
parasitics, corners, exceptions, constrained, sdc, gatesim (20 of 20), power (59.4 mW, 44.1 of it the
register files' stated figures), rtl (5 of 25,807 compare points on 20,000 random cycles), goals.

=========== ==================================================================================
check       finding
=========== ==================================================================================
routing     15,838 M2, 939 M3, 752 M4 and 319 M5 minimum-area errors and 5,072 corner spacings,
            with the note ``no wire has a patch: extract_parasitics drops them, so write the
            database and the DEF before it``
drc         12,496 V1 enclosures by M2, 659 M3 and 109 M2 corner spacings, 11 V1 spacings (36 of
            168 windows); 7 short M2 segments missing from the stream
lvs         the same 7 M2 segments
slack       hold -2.3 ps at the fast corner, ``read_queue[9]`` into the read lanes, 9 endpoints
electrical  4 slews of 0.353 ns against 0.32 ns; scan_in[3], scan_out[4], scan_out[5] without a
            buffer
clocks      clock slew 103.85 ps against 60 ps at the typical corner on 110 of 8,259 pins
ir          VDD 1.471% and VSS 1.112% against 1.0%, at the link register file (157.2, 31.2 um),
            fed over the 12 M6 pin shapes of each net
structure   18 unused bits of the configuration write data (now allowed, with the reason)
mutants     22 of 30 over the bank's own modules (85% needed); the control draw passes
record      no ``runs/signoff.csv`` yet
=========== ==================================================================================

The ECO and final stages extracted parasitics before writing the database and the DEF, and the
extraction drops the router's patches, so the streamed and signed-off layout lacked every patch the
router had added for minimum area and enclosure. Both stages now write first (commit 7a93dc0), and
the bank was streamed and signed off again from the same routed database.

Second run (flow of commit 7a93dc0, with ``--record``)
------------------------------------------------------

``SIGNOFF FAIL ingress_bank (not signed off): 21 passed; failed: mutants, ir, drc, lvs; open: slack,
clocks, electrical``, in about 27 minutes, on the same routed database streamed again. With the
router's patches kept, routing passed (6 of 6), and drc and lvs failed only because their pending
rows from the first run no longer matched anything (``nothing fails under the pending row``); the
deck judged 36 of 168 windows and left 14,559 markers in 13 rules that the kit's stock blocks break
too. Slack, clocks and electrical stand as in the first run and are listed in ``signoff/pending``,
with the drop (VDD 1.471%, VSS 1.112%) and the bank's own mutant draw (22 of 30). The run wrote
``runs/signoff.csv``, against which later runs are compared.

Not run: an ECO repair of the hold, slew and clock slew misses, and a grid with more straps over
the register files.
