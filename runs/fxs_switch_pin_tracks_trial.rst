Top level: trial with the partitions' pins on the top's tracks
==============================================================

Run fxs_switch.5 took the top (files of commit 4174d87, six threads instead of the pinned eight) from
synthesis into detailed routing, against the same estimated partition views as trial fxs_switch.4
(ingress_bank.8 and egress_controller.5 after global routing). Its figures are estimates.

Changes tried
-------------

- The partitions stand at a y chosen so that their M6 signal pins lie on the top's M6 tracks, upright
  and mirrored (``FLW-0214``); every pin shape is checked, and a bank moved by 4 nm fails the check
  (``FLW-0108 u_bank2: 448 of 448 signal pin shapes off the tracks of their layers``).
- The PLL stands on a multiple of 0.432 um, on its pins' M5 tracks.
- reset_n is bounded from the port alone, without the tree's latency in its input delay.

Results
-------

=============================== =================================================
step                            result
=============================== =================================================
clock stages                    setup +22.8 ps, hold +4.6 ps, 8,679 hold buffers
global route                    no overflow, 10.98% of the resources, 655,114 um
after global route repair       setup +17.0 ps, hold +5.0 ps, 834 more hold buffers
detailed route, pin access      complete, no pin without an access point
detailed route, first pass      40% with 3,687 violations after 10 min 53 s
=============================== =================================================

The run was stopped in its first detailed pass, at 23 GB, to free memory and cores for the
partitions' routes. The trunk came out as in fxs_switch.4: the top's registers were balanced at
641.4 ps, over the 595 ps target, against banks whose registers sat 355 ps behind their pins in the
estimated views.

The scan input of the ``apb_clk`` chain missed the bound of the apb and core crossings by 45 ps,
since its functional input delay counted 366 ps after the core clock's mean arrival. In functional
mode the scan inputs carry no data, so they get no outside budget there from commit a5fd06b on.

Not run: detailed routing to the end, extraction, views and sign-off of the top.
