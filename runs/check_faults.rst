Checks on damaged inputs
========================

The flow's own checks and ``scripts/check_floorplan.tcl`` were each run once on a damaged copy of a
placed bank, to see them fail with the right message. ``make test-flow-checks`` and
``make test-check-floorplan`` repeat this on the current bank. The runs below used the database of
run ``ingress_bank.3`` (the floorplan checker's also that of ``ingress_bank.1``).

Flow checks
-----------

``scripts/flow_fault.tcl`` loads the placed bank with the flow's own settings and plants one fault.

=============== ======================================== ==========================================
Fault           Planted                                  Message
=============== ======================================== ==========================================
constraint      an output delay on a port the bank lacks ``[ERROR FLW-0101] ... port 'lane_spare'
                                                         not found.``
unconstrained   the core clock deleted                   ``[ERROR FLW-0102] timing is incomplete:
                                                         unconstrained endpoints or unclocked
                                                         registers``
macro           a register file moved 1 nm off the grid  ``[ERROR FLW-0105] macro
                                                         u_buffer.u_link.u_regfile is off the site
                                                         grid``
supply          one scan flop's VDD pin disconnected     ``[ERROR FLW-0107] supply pin
                                                         reset_input$_DFF_P_/VDD is not connected``
=============== ======================================== ==========================================

The same checks also stopped real runs while the flow was brought up: the supply check found the
repair buffers of the first detailed placement off the supply nets (``global_connect`` was missing
after ``repair_timing``), ``check_power_grid`` found the outer rails of a core without a margin cut
off from their vias (``PSM-0069``), and the macro check found register files placed at a width that
is not a multiple of the site.

Floorplan checker
-----------------

``scripts/floorplan_fault.tcl`` damages a copy of the placed database, and the checker reads it with
the bank's settings.

=============== ================================ ================================================
Fault           Planted                          First failure
=============== ================================ ================================================
orientation     a register file turned to MY     ``FAIL macro u_buffer.u_link.u_regfile is MY,
                                                 planned R0``
pin_side        a lane pin moved to the west     ``FAIL pin lane_data[0] at (0.000, 31.184) is not
                edge                             on the east edge between 31.136 and 49.216``
chain           one flop's shift input cut       ``FAIL chain from scan_in[3] ends at ... without
                                                 reaching a scan output``
=============== ================================ ================================================

On its first run the checker itself failed on a good bank: it followed each chain only along the
flops' own nets and lost it at the first repair buffer. It now follows buffers and inverters
between a flop's output and the next shift input.

The checker has since failed real layouts. On run ``ingress_bank.3`` it reported the M1 rails over
all five register files (``FAIL VDD is drawn on M1 over macro u_buffer.u_link.u_regfile, which
blocks that layer``), on run ``egress_controller.2`` the four chains of 1,749 and 1,750 flops, and
on run ``fxs_switch.2`` a VSS strap of the top on M6 over ``u_bank2``.

The unconstrained-endpoint check first stopped the top's global placement on its two forwarded
clock ports, ``west_clk`` and ``east_clk``, which ``check_setup`` lists although each is the
source of its generated clock. The check now leaves out the sources of the design's clocks, and
still stops on the planted fault above.
