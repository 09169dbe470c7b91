Continuous integration pieces
=============================

``make ci`` runs the ingress bank through global placement and then ``make early``, which runs
``signoff run --early`` on each level: the bank and the controller on their databases after global
placement, with the chains stitched, and the top on its netlist. It also runs the two tests of the
checks on damaged copies of the placed bank, and the top's function checks and model tests.
The stages stop on the four faults that CI must catch (see Checks on damaged inputs): a constraint
that matches nothing stops every stage that reads the constraints, an illegal macro stops the macro
and detailed placement stages, an unconnected supply stops the power, tap and detailed placement
stages, and an unconstrained endpoint stops global placement once the chains are stitched.

Early sign-off
--------------

=================== ========================================== ==================
Level               Input                                      Verdict
=================== ========================================== ==================
ingress_bank        global placement of run ``ingress_bank.5`` SIGNOFF PARTIAL
egress_controller   scan swap of run ``egress_controller.3``   SIGNOFF PARTIAL
fxs_switch          netlist of run ``fxs_switch.3``            SIGNOFF PARTIAL
=================== ========================================== ==================

The partitions pass every check that an early run holds. On the controller's database after the
scan swap the chains are not yet stitched, so signoff leaves out whether the scan exceptions match a
path; on the bank's they match, and CI now gives the controller its database after global
placement as well. On its synthesized netlist alone the controller fails ``exceptions``, since no
path reaches the scan ports before the swap.

The top's first configuration gave no ``[[macro]]`` for the two partitions and failed
(``ORD-2013 instance u_bank0 LEF master ingress_bank not found``). With the partitions named without
views and port entries for the ports that the limits leave open, the same checks pass on the netlist
of run ``fxs_switch.3``; its scan exceptions match no path until the top's chains are stitched.

On the top's database after global placement, with its chains stitched, the early run then failed
``constrained``: ``core_clk to apb_clk: no bound on the paths to u_bridge.target_q[2]$_DFFE_PP_/SI``.
That flop starts the chain of the ``apb_clk`` domain, whose scan input carries an input delay on
``core_clk``, and the functional constraints excluded every setup path from the scan inputs. They now
exclude only those into ``core_clk`` registers (and from them to the scan outputs), so the ports of
the ``apb_clk`` chain fall under the bound of the apb and core crossings, and the same database gives
SIGNOFF PARTIAL.

Time
----

The stages of runs ``ingress_bank.5`` and ``egress_controller.3`` ran side by side on 4 threads
each. Synthesis took 2 min 47 s for the bank, 4 min 41 s for the controller and 1 min 53 s for the
top. The bank took about 16 min from its floorplan to the end of global placement and 3 min more to
detailed placement, the controller about 14 min to the end of global placement, and the three early
runs about 6 min together. The two tests of the checks took about 3 min on one thread. Run one
after another, the placement part of ``make ci`` therefore takes about 50 min, and with ``make -j2``
about 30, above the 20 min aimed at. Global placement, with its routability passes, is most of it.

Rehearsal of commit 600eee1
---------------------------

A clean clone of commit 600eee1, run by ``.ci/run`` with an empty HOME while the layout runs used
most of the machine, passed in 53 min 21 s (exit 0). The bench check was OPEN with the one listed
run (``egress_merge``), the early runs of the three levels PARTIAL, and both fault tests caught
every planted fault::

    FAIL macro u_buffer.u_link.u_regfile is MY, planned R0
    FAIL pin lane_data[0] at (0.000, 47.440) is not on the east edge between 47.434 and 64.562
    FAIL chain from scan_in[2] ends at u_buffer.u_allocator_lower.free_map\[72\]$_SDFF_PN1_ without reaching a scan output

The rehearsal of commit 1ed0216 before it failed in the bank's detailed placement
(``DPL-0033``), where tap cells stood in the placement blockages then put in front of the register
files' pins; commit 512d86a replaced the blockages. The own checks added in this pass (scan shift,
four-state reset, flat timing, layout, bump plan) are not in CI: their fault tests take from 2 to
25 minutes each and run with ``make test-own-checks``.

Rehearsal of commit edb64b2
---------------------------

A clean clone of commit edb64b2 ran ``.ci/run`` with an empty HOME, at a lowered priority beside the
partitions' routes. The function checks passed (design, bench 13 of 13), coverage passed (99.3% of
lines, 99.4% of branches), and the mutant check was OPEN with its row in ``tb/pending`` (20 of 30
over all modules, before the bench's new runs; 1,265 s). The model tests passed (27), the bank was
placed, and its early sign-off passed placement. The run was then stopped after 66 min 33 s by a
mistaken kill of every process that named the bank's sign-off configuration, meant for another run;
it did not fail on its own. The remaining targets (``make early test-check-floorplan test-flow-checks``) were
started again in the same clone with the same empty HOME and passed (exit 0, 77 min 36 s beside the
partitions' routes and sign-off): the early runs of all three levels were PARTIAL with every check
they hold passed, and each planted fault failed its check. The bench of commit 897968b, which CI
now runs, was not rehearsed in CI; it passed sign-off's design, bench, coverage and mutant checks
outside CI.
