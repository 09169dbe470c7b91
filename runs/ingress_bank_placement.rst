Ingress bank to placement
=========================

Runs ``ingress_bank.1`` to ``ingress_bank.5`` take the bank from synthesis through the project's
own stages to detailed placement with ``make build/ingress_bank/reports/placed.png`` on 8 threads.
Timing is at the slow corner on placement parasitics, with ideal clocks, scan flops, clock gates,
5% derates and the setup uncertainty. Every figure that passes through a register file rests on its
typical-only view and is an estimate.

Results
-------

============== ============== ============ ========== ========== ============ ===========
Run            Core (um)      Cells        WNS (ps)   TNS (ps)   Hold (ps)    Utilization
============== ============== ============ ========== ========== ============ ===========
ingress_bank.1 316.5 x 49.14  45,266       4.3        0.0        -11.9        53.2%
ingress_bank.2 304.6 x 49.14  42,419       -48.6      -69.0      -11.9        53.2%
ingress_bank.3 230.3 x 64.8   42,148       -2.5       -2.5       -11.9        53.1%
ingress_bank.4 229.7 x 64.8   41,611       1.0        0.0        -11.9        53.0%
ingress_bank.5 219.4 x 64.8   39,187       12.8       0.0        -11.9        53.1%
============== ============== ============ ========== ========== ============ ===========

Hold is shown with ideal clocks and before any hold repair, which belongs to the clock tree stage.
The global placer ended each run at a density overflow of 0.10 and a routability estimate of 1.11
to 1.12, so the rows are crowded but not blocked.

Run ingress_bank.2
------------------

The RTL changed between the first two runs. In the second, one output port missed its budget by
half the tolerance of the plan::

    Startpoint: u_input.status_alarm$_SDFF_PN0_
    Endpoint: status_alarm (output port clocked by core_clk)
         3    2.7   42.9   68.7   68.7 v u_input.status_alarm$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     2   35.7   24.9   37.3  106.0 v place4513/Y (BUFx10_ASAP7_75t_SL)
               271.9   89.8  195.8 v _37857_/A (INVx4_ASAP7_75t_SL)
                     -650.0  237.3   output external delay
                             -48.6   slack (VIOLATED)

The register that drives ``status_alarm`` also fans out through a buffer to about 40 loads in the
input pipeline, so the placer keeps it near them, about 200 um from its pin on the east edge, and
the wire alone takes 90 ps. The same register starts the worst internal paths of run 3 (depth 10 to
12, ending in ``u_input.u_packer.u_queue.second_stage`` and ``u_input.u_packer.pending``). A
separate register for the port, and one for the internal loads, would remove both.

Run ingress_bank.3
------------------

The bank was then given a height of 66 um for the 3:2 outline (see First synthesis and the
outline). The shorter wires in the taller bank brought the port path back to 8.3 ps of slack, and
the worst path is now internal, 2.5 ps short, from ``u_input.status_alarm`` to
``u_input.u_packer.u_queue.second_stage[144]`` through ten gates. The six scan chains hold 1,437
to 1,441 flops each, and ``make check-floorplan-ingress_bank`` passes on the placed database.

Run ingress_bank.5
------------------

Run 5 takes a later copy of the RTL with ``CLASSES`` at 4 (37,325 cells after synthesis) through
``make`` with the placement stage's test controls freed. The bank is 10 um narrower and meets the
budget with 12.8 ps to spare. Its worst path is again a lane output
(``u_buffer.u_read_lanes.lane_data[107]`` to ``lane_data[107]``, two cells), then the calendar input
``calendar_position[3]`` to ``u_input.expected_slot[2]`` through two gates with 16.4 ps, and the
``status_alarm`` port with 18.5 ps. The six chains hold 1,374 to 1,378 flops, the SLVT share is
5.7%, and ``scripts/check_floorplan.tcl`` passes. The picture is ``runs/ingress_bank.5.png``.

Found afterwards
----------------

In all three runs the M1 and M2 rails cross the register files, whose obstructions cover M1 to M3:
the rows under them were cut only by the tap stage, after the power grid had drawn its rails along
them. No check of the flow saw it, and routing would have reported it as shorts. A query of run 3
found 52 VDD rail segments on M1 and as many on M2 over the link memory alone. The macro stage now cuts the rows around
the register files before the power grid is built, and the floorplan check fails any supply wire on
a layer that a macro blocks; on the database of run 3 it reports the rails over all five.

Run ingress_bank.4
------------------

Run 4 takes a copy of the RTL frozen for the placement of all three levels (39,788 cells after
synthesis) and cuts the rows in the macro stage. It meets the setup budget with 1.0 ps to spare and
passes ``scripts/check_floorplan.tcl``. The worst paths are now the partition's own port paths,
each a register and two or three buffers, which is the 237 ps budget at work:

============ ====== ====== ============================================== ==========================
Slack (ps)   Depth  Cells  Startpoint                                     Endpoint
============ ====== ====== ============================================== ==========================
1.0          0      3      ``u_buffer.u_read_lanes.lane_data[1]``         ``lane_data[1]``
3.9          0      4      ``u_input.status_alarm``                       ``status_alarm``
4.0          0      3      ``u_buffer.u_read_lanes.lane_data[0]``         ``lane_data[0]``
18.7         2      4      ``calendar_position[3]``                       ``u_input.expected_slot[2]``
44.1         13     17     ``u_input.status_alarm``                       ``u_input.u_packer.u_queue.fill[2]``
============ ====== ====== ============================================== ==========================

Depth counts the gates between start and end other than buffers and inverters, and cells counts
them all. The picture is ``runs/ingress_bank.4.png``,
written by ``scripts/layout_image.py`` from the placed database.

Not run
-------

No clock tree, routing or DRC was run, so the DRC column of the table is empty. Run 2 is kept only
in this record, since the later runs overwrote its reports. Hold is not
repaired. The scan_shift mode is checked only by the early sign-off run, not by the flow's own
timing.
