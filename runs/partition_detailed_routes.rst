Partitions: first detailed routes past the register files' pins
================================================================

Runs ingress_bank.9 and egress_controller.6 (files of commit 61b4ad6, four threads each, side by side)
were the first detailed routes of the partitions to pass the register files' pins. They were still
running when this record was written, in their second pass:

=================== ============================== =========================== =========================
run                 first pass                     violations after it         second pass at 22:51
=================== ============================== =========================== =========================
ingress_bank.9      41 min 40 s (2 h 43 min CPU)   15,603                      50%, 11,731 violations
egress_controller.6 46 min 14 s (3 h 03 min CPU)   15,003                      40%, 11,387 violations
=================== ============================== =========================== =========================

::

    [INFO DRT-0199]   Number of violations = 15603.
    [INFO DRT-0267] cpu time = 02:43:28, elapsed time = 00:41:40, memory = 13572.79 (MB), peak = 14746.88 (MB)

Both globally routed without overflow, with M2 and M3 most used (bank 58% and 48%, controller 62%
and 55% of their derated capacity in the runs before). A detailed route of this length does not fit
the aim of about 40 minutes to GDS for a partition; the next runs should take the longer nets up
to M4 to M6 harder, and leave the bank's cells less dense beside the register files, whose channels
and halos now hold no rows at all.

Not known at the time of writing: whether either route ends clean, its timing after extraction,
and everything after it (views, stream, sign-off).
