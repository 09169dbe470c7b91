Ingress bank: clock buffer choice for the insertion target
===========================================================

The trial top (fxs_switch.4) balanced its registers at 637.5 ps, over the 595 ps insertion target,
because the far bank's clock pin is about 270 ps from the PLL output and the bank's registers sat
about 355 ps behind the pin. Four clock tree builds were run on the placed bank of run ingress_bank.10
(RTL of commit b09e1ef, the input queue's stage registers on enables), each in a session of its own
with the slow corner only and placement parasitics, with the tree stage's commands up to the register
files' clock pins and no timing repair. The latency is that of the registers' active edges (8,269
registers).

========================================= ======= ======= ======= ======= ======= ==============
variant                                   min     p10     median  p90     max     clock buffers
========================================= ======= ======= ======= ======= ======= ==============
LVT buffers, clusters of 20 in 40 um      300.6   323.2   344.7   352.9   388.2   893
as above, without -balance_levels         300.6   323.2   344.7   352.9   388.2   893
LVT buffers, clusters of 30 in 60 um      300.7   323.4   350.0   360.1   410.0   778
SLVT buffers, clusters of 20 in 40 um     271.0   280.0   308.7   315.6   347.1   893
========================================= ======= ======= ======= ======= ======= ==============

The tree builder of this OpenROAD release ignores ``-balance_levels`` (``CTS-0132 -balance_levels is
obsolete``), so the first two builds are the same. It puts the bank's 88 clock gates on a tree of
their own, clocked about 157 ps at their clock pins, and builds a five-level H-tree over the 4,996
ungated registers.

The partitions' trees, and the top's register tree and trunk, are built from SLVT buffers from run
ingress_bank.10 on (commits edab261 and 4a32221). The clock buffers are about 2% of the bank's
cells, so the SLVT share stays well under its limit.
