Ingress bank: no path at the register files' pins
=================================================

Three detailed routes of the bank stopped in their first pass with the same error, each time in the
4 um routing boxes along the west edge of a register file, where its 140 or so signal pins lie on M4:

============================ ======================================= =====================================
run                          change before it                        first boxes without a path
============================ ======================================= =====================================
ingress_bank.7               none                                    x 127.68 to 131.67 um (u_sram_11)
ingress_bank.8, first route  no header row gates; channel rows out   x 95.76 to 99.75 um (u_sram_01)
ingress_bank.8, second route no global route on M5 over the macros   x 95.76 to 99.75 and 111.72 to 115.71
============================ ======================================= =====================================

::

    [ERROR DRT-0255] Maze Route cannot find path of net u_buffer.u_sram_01.read_data\[10\] in worker of
    routeBox ( 95760 15960 ) ( 99750 19950 ).

Cause
-----

The pins are 24 nm squares on M4. M4 tracks run at y = 12 + 48k nm from the die's origin, so a pin
centre lies on a track only when the macro's y is a multiple of 48 nm. The floorplan script put the
register files on multiples of 2.16 um counted from the core's edge at 0.54 um, which left them at
y = 15.66 um and every pin centre 12 nm off its track (the macro at x = 96.768 um, pin
``wdata_in[7]`` from y = 26.268 to 26.292 um, tracks at 26.268 and 26.316 um). The first two
changes in the table were made on a wrong reading of the boxes' position (over the macro rather than
at its pin edge) and did not help; they stay, since the channels between the register files carry the
pins' escapes and M5 over a macro carries the grid's vias to its rails.

Fix
---

The register files now stand on multiples of 2.16 um from the die's origin (commit 61b4ad6). Run
ingress_bank.9 builds the bank again from synthesis with it.
