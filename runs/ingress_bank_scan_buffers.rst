Ingress bank: placement with the new scan stitch
================================================

Run ingress_bank.11 took the bank from synthesis to detailed placement with the flow of commit 313978d
(RTL of the freeze; the top's new scan ports leave the bank's netlist as it was). Its purpose was to
check the new stitch before the long stages: chains that keep each clock gate's registers together,
and a buffer at every scan port, which the bank's sign-off run found missing on three ports.

The first attempt stopped in the stitch, since register names with escaped brackets lost their
backslashes when the order was built through ``concat``::

    Error: global_place.tcl, 7 key "u_input.u_packer.client_state[19].residue[18]$_DFF_P_" not known in dictionary

With the names kept as list elements (commit 313978d), the stage stitched six chains of 1,363 to 1,386
flops, and the project's floorplan check passed on the detailed placement::

    PASS utilization 52.6%, cells of 6462.8 um2 and macros of 1357.7 um2 over the core of 14875.1 um2, target 52.0%
    PASS chain scan_in[0] to scan_out[0], 1379 flops
    check_floorplan: all passed

============== ===================== ==================== =========================
run            chains (flops)        placed utilization   scan port buffers
============== ===================== ==================== =========================
ingress_bank.10 6 (up to 1,389)      see its record       3 ports without one
ingress_bank.11 6 (1,363 to 1,386)   52.6%                one on each of 12 ports
============== ===================== ==================== =========================

Not run: the clock tree and everything after it, so the hold buffers that the new chain order saves,
the clock slew with the register files on buffers of their own, and the drop over the denser straps
are not yet known. The controller's placement was started and stopped with the session.
