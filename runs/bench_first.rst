First top-level bench runs
==========================

The top-level testbench was run through sign-off's bench check with
``signoff run signoff/fxs_switch.toml --only lock,design,bench`` on the RTL with
``CLASSES`` = 4. The check builds the bench with Verilator and runs each of its
nine plusargs entries with ``+period_ns=6.4``.

Results
-------

================= ======= ================================================
Run               Result  Figure or first failure
================= ======= ================================================
workload          pass    ``sustained_slots`` 80 (4,800 blocks in 60 rounds)
egress_merge      fail    an underrun in the stream of bank 2 on egress 0
line_rate         pass    ``line_rate_blocks`` 20
buffer_full       pass
calendar_switch   pass
core_reset        pass
apb_reset         pass
misprovision      pass
alignment         fail    east valid bits low for 9 cycles after a realign
================= ======= ================================================

The check reported::

    OPEN  bench        11 of 13 items passed, 153 s
            fail run/test=egress_merge: BENCH FAIL 4643.657 ns cycle 5069: egress 0: frame 0 of
            bank 2 client 1 (191 blocks) ends in an error block at block 2

The nine runs take about 30 s together outside the check, close to the 40 s
that the bench may take. Verilator spends most of that time on the per-row
clock gates of the header flops and the controller's tables.

Diagnosis
---------

In ``egress_merge`` every bank has 16 TDM slots and two 2-slot clients for
egress 0, and egress 0 takes 4 packet slots from each bank. The stream of bank
2 underruns once, at the start of the second frame of its queue, while every
provisioning rule holds. This agrees with the reference model, which finds
underruns on such loads with a 16-entry buffer and a 5-cycle lead, and with the
controller's own exhaustive search over read schedules. The packet read scheme
is open in the specification.

In ``alignment`` a realignment restarts the round counter, so the east valid
bits fall for 9 cycles and part of a round is lost in every bank, also in
banks whose instances were aligned. The bench expects a realignment of aligned
instances to lose nothing.

Both misses stand in ``tb/pending``. Mutants and coverage wait until the bench
passes.
