First synthesis and the outline
===============================

The first synthesis of each level ran with ``make build/LEVEL/1_synth.v``: OpenROAD-flow-scripts on
its own for each level, the slow corner, LVT, RVT and SLVT cells, no adder map and
``SYNTH_ARGS = -noabc``. At the top the two partitions are black boxes, so its count is the top's
own logic and the PLL. ``CLASSES`` was 8.

Cell counts
-----------

=================== ========= ========== ========= ======== ============ ===================
Level               Cells     Flops      Gates     Buffers  Area (um2)   Planned cells
=================== ========= ========== ========= ======== ============ ===================
ingress_bank        46,293    8,251      600       4,742    7,461 (1)    20,000
egress_controller   46,696    6,852      160       3,441    5,810        19,000
fxs_switch          36,674    7,588 (2)            4,932    5,244 (3)    14,000 to 16,000
=================== ========= ========== ========= ======== ============ ===================

Gates are the clock gates. (1) including the five register files, 1,358 um2. (2) flops and clock
gates together. (3) without the PLL's 1,280 um2.

With four banks the block holds about 270,000 cells against the planned 113,000. Every level stays
within one and a half times its limit in the sign-off configuration, but the outline of the plan
cannot hold them. The bank RTL changed while the first runs were made: the netlists placed in runs
``ingress_bank.1`` to ``ingress_bank.4`` have 43,649, 40,464, 40,154 and 39,788 cells, and the
controller's of run ``egress_controller.2`` 53,202. With ``CLASSES`` at 4, a later copy of the RTL
gives:

=================== ========= ====================
Level               Cells     Area (um2)
=================== ========= ====================
ingress_bank        37,325    6,763 (with macros)
egress_controller   44,359    5,444
fxs_switch          36,674    5,244 (without PLL)
=================== ========= ====================

These are the netlists of runs ``ingress_bank.5``, ``egress_controller.3`` and ``fxs_switch.3``.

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

With ``CLASSES`` at 4 the placed cores of runs ``ingress_bank.5`` and ``egress_controller.3`` are
14,217 um2 and 10,171 um2. At the heights above the die becomes 438 x 304 um (aspect 1.44); the same
rule gives 3:2 again (449 x 296 um, aspect 1.52) at a bank height of 64 um and a controller height
of 100 um. The settings still hold 66 um and 104 um.
