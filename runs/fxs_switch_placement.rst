Top level to placement
======================

Run ``fxs_switch.2`` places the top with the partitions as hard blocks. Their abstracts come from
the placed databases of runs ``ingress_bank.4`` and ``egress_controller.2``: the LEF by
``write_abstract_lef`` and a timing model for each corner, written in a session of its own after a
clock tree built only for the model (``flow/abstract.tcl``). Without that tree the bank's clock pin
had a 3 pF load and 3.5 ns of insertion delay in the model; with it, 386 ps at the slow corner and
259 ps at the fast one (the controller's 291 and 193). Every figure that rests on these models, and so on the register files'
typical view inside the bank, is an estimate. The stage scripts were run one after another from the
shell, as for the controller.

Floorplan
---------

============================= ==========================================
Item                          Placed
============================= ==========================================
die                           466.8 x 303.75 um, aspect 1.54
banks                         230.7 x 65.88 um, 8 um from the west edge,
                              u_bank0 and u_bank1 R0, u_bank2 and u_bank3 MX
channels between banks        7.56 um
controller                    118.0 x 103.95 um, R0, 9.99 um east of the
                              banks and centred on them
east region                   100 um
PLL                           R0 on the south edge, its 10 um ring inside
                              the die, centred in the east region
============================= ==========================================

The ingress pins are placed level with the bank pins they feed, so each joins its bank on M6 in a
straight line. The egress pins are in four groups from north to south with ``east_clk`` between
the middle two, the APB pins on the north edge over the east region, and ``ref_clk`` on the south
edge beside the ring.

The core grid is built while the PLL ring is closed on M5 to M9 and the partitions on M1 to M5.
The PLL's M7 supply bars are then reached from above: VDDA by M8 straps over the PLL and an M9 strap
that carries the VDDA pin, VSS by M8 straps in line with the cut core straps that bridge the ring on
both sides. ``check_power_grid`` finds VDD, VSS and VDDA each in one piece.

Results
-------

============================ ==========================
Figure                       Value
============================ ==========================
cells after placement        45,419 (with 6,652 taps)
setup WNS, slow corner       109.5 ps
setup TNS                    0
hold WNS, ideal clocks       -38.5 ps
SLVT share                   7.2%
density overflow             0.099
routability estimate         1.11
============================ ==========================

The worst setup paths start in the controller, at its clock pin in the model, and end at the APB
bridge's response registers after 5 or 6 gates of the top (``u_bridge.response_rdata_q``,
``u_bridge.response_error_q``). The top's own chains are one of 107 flops for the ``apb_clk``
domain and five of 1,481 to 1,484 for the core domain.

``scripts/check_floorplan.tcl`` passes every item but one:
``FAIL VSS is drawn on M6 over macro u_bank2, which blocks that layer``. A horizontal M6 strap of the
top's grid in the channel north of ``u_bank2`` overlaps the bank's edge. The power stage now closes
a frame of the halo's width around each partition on M6 as well.

The electrical report lists slew violations up to 1.6 ns, on the test enables of the egress
buffers' clock gates and on nets derived from ``scan_mode``. Repair left them alone because the
functional constraints hold ``scan_mode`` at 0; the placement stage now frees ``scan_mode`` as well
as ``scan_enable`` before repair.

Run fxs_switch.3
----------------

Run 3 places the top of the RTL with ``CLASSES`` at 4 around the partitions of runs
``ingress_bank.5`` and ``egress_controller.3``, through ``make`` from the abstracts on (the
partitions' placed databases held as they were), with both fixes in the scripts. The die is 438.5 x 303.75 um (aspect 1.44, see First synthesis and the
outline), the channels are again 7.56 um between banks and 9.99 um to the controller.

============================ ==========================
Figure                       Value
============================ ==========================
cells after placement        44,953
setup WNS, slow corner       102.9 ps
setup TNS                    0
hold WNS, ideal clocks       -20.1 ps
SLVT share                   7.3%
slew, capacitance, fanout    no violation
============================ ==========================

The worst paths now run inside the egress stage, from ``u_egress3.address_q[5]`` to
``u_egress3.stage_data`` through 7 or 8 gates. ``scripts/check_floorplan.tcl`` passes every item,
the M6 frame included, and the repair at placement found 26 slew and 7 capacitance violations and
mended them with 447 buffers. The picture is ``runs/fxs_switch.3.png``.

Not run
-------

No clock tree, hold repair, routing or DRC was run. Flat timing across the levels was not run; the
partitions' own paths are judged in their runs.

The picture of run 2 is ``runs/fxs_switch.2.png``. Both are written by ``scripts/layout_image.py``
from the placed database.
