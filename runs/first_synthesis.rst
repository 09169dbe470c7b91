First synthesis and the outline
===============================

Runs ``ingress_bank.1``, ``egress_controller.1`` and ``fxs_switch.1`` are the first synthesis of
each level with ``make build/LEVEL/1_synth.v``: OpenROAD-flow-scripts on its own for each level,
the slow corner, LVT, RVT and SLVT cells, no adder map and ``SYNTH_ARGS = -noabc``. At the top the
two partitions are black boxes, so its count is the top's own logic and the PLL.

Cell counts
-----------

=================== ========= ============= ========= ============= ===========
Level               Cells     Flops, gates  Buffers   Area (um2)    Planned
=================== ========= ============= ========= ============= ===========
ingress_bank        43,349    about 8,850   about 4,700  7,250 (1)  20,000
egress_controller   46,696    6,852, 160    3,441     5,810         19,000
fxs_switch          36,674    7,588 (2)     4,932     5,244 (3)     14,000 to 16,000
=================== ========= ============= ========= ============= ===========

(1) including the five register files, 1,358 um2. (2) flops and clock gates together. (3) without
the PLL's 1,280 um2.

With four banks the block holds about 255,000 cells against the planned 113,000. Every level stays
within one and a half times its limit in the sign-off configuration, but the outline of the plan
cannot hold them. ``CLASSES`` was 8 in these runs. The bank RTL changed while they were made, and its later
syntheses gave 40,464 cells (runs ``ingress_bank.2`` and ``ingress_bank.3``) and 39,788 (run
``ingress_bank.4``). With ``CLASSES`` at 4, a later copy of the RTL gives:

=================== ========= ====================
Level               Cells     Area (um2)
=================== ========= ====================
ingress_bank        37,325    6,763 (with macros)
egress_controller   44,359    5,444
fxs_switch          36,674    5,244 (without PLL)
=================== ========= ====================

These three were synthesized only; they are runs ``ingress_bank.5``, ``egress_controller.3`` and
``fxs_switch.3`` in the table of runs.

Outline
-------

The floorplan stage sizes each partition from its utilization target, counting every flop as its
scan twin, at a fixed height. At the planned bank height of 50 um the bank came out 305 um wide
(run ``ingress_bank.2``), and the controller needs about 10,900 um2 at 58%, so the die would be
about 580 x 240 um. The heights were then chosen so that the die returns to 3:2, with the lanes of
the inner banks still clear of the controller. The table takes the bank core of run
``ingress_bank.2`` (14,968 um2), the controller estimate above, 8 um margins and channels, a 10 um
channel east of the banks and 100 um east of the controller:

============= ================== ================ ========== ==========
Bank (um)     Controller (um)    Die (um)         Aspect     Bank width
============= ================== ================ ========== ==========
50            72                 580 x 240        2.41       307
62            96                 480 x 288        1.67       247
66            104                456 x 304        1.50       232
70            112                435 x 320        1.36       218
============= ================== ================ ========== ==========

The controller stays centred on the bank column and is 28 um shorter than two banks, so the lane
pins in the outer 26% of the inner banks' east edges face the channels north and south of it. The
bank core is now 64.8 um high (66 um with its margin) and the controller core 102.87 um.
