run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,core_um2,cells
ingress_bank.1,ingress_bank,placed,4.3,0.0,-11.9,0.0999,,8093.8,15212.9,45266
ingress_bank.2,ingress_bank,placed,-48.6,-69.0,-11.9,0.0984,,7962.7,14968.7,42419
ingress_bank.3,ingress_bank,placed,-2.5,-2.5,-11.9,0.0990,,7930.9,14924.1,42148
ingress_bank.4,ingress_bank,placed,1.0,0.0,-11.9,0.0987,,7892.3,14882.1,41611
ingress_bank.5,ingress_bank,placed,12.8,0.0,-11.9,0.0992,,7550.1,14217.2,39187
egress_controller.1,egress_controller,synthesized,,,,,,5809.5,,46696
egress_controller.2,egress_controller,placed,-100.7,-77658.7,-11.9,0.0994,,7406.7,12026.5,57718
egress_controller.3,egress_controller,placed,30.2,0.0,-11.9,0.0998,,5887.0,10171.2,43824
fxs_switch.1,fxs_switch,synthesized,,,,,,6524.3,,36680
fxs_switch.2,fxs_switch,placed,109.5,0.0,-38.5,0.0989,,80533.7,140952.2,45419
fxs_switch.3,fxs_switch,placed,102.9,0.0,-20.1,0.0984,,75929.3,132387.9,44953
ingress_bank.6,ingress_bank,clock tree (stopped),-180.5,,-100.0,,,,,
ingress_bank.7,ingress_bank,detailed route (stopped),-190.0,-3055.3,4.8,0,,,,45201
egress_controller.4,egress_controller,detailed route (stopped),3.9,0.0,4.9,0,,,,
ingress_bank.8,ingress_bank,global route,-57.8,-208.6,5.0,0,,,,
egress_controller.5,egress_controller,global route,-37.7,-545.1,5.0,0,,,,
ingress_bank.9,ingress_bank,global route,-134.4,-529.8,3.1,0,,7003.3,14738.6,47544
egress_controller.6,egress_controller,global route,-8.9,-70.1,5.0,0,,6300.6,10232.3,46789
fxs_switch.4,fxs_switch,clock tree (trial; global route stopped),-497.1,,4.7,,,,,
fxs_switch.5,fxs_switch,detailed route pass 1 (trial; stopped at 40%),17.0,0.0,5.0,0,3687,,,
ingress_bank.10,ingress_bank,routed and extracted (hold at the fast corner alone),52.3,0.0,-2.2,0,0,8410.4,14875.1,48033
egress_controller.7,egress_controller,global route (detailed route not ended),3.7,0.0,4.6,0,,7840.8,12797.7,60315
fxs_switch.6,fxs_switch,clock stages (early partition views; global route running at the end of the session),0.1,,-161.4,,,,,
ingress_bank.11,ingress_bank,3_2_detail_place,,,,,,6462.8,14875.1,
ingress_bank.12,ingress_bank,detailed route clean in 3 h 18 min; extracted (both corners in one session); ECO stage rerouting at the end of the session,0.0,0.0,2.9,0,0,,14875.1,
egress_controller.8,egress_controller,detailed route clean in 4 h 43 min; extracted (both corners in one session); ECO stage rerouting at the end of the session,-42.8,-122.0,6.9,0,0,,12797.7,
fxs_switch.7,fxs_switch,global route on early views (design repair done; hold repair stopped to free memory),-68.7,,-41.3,0,,,,
ingress_bank.13,ingress_bank,full sign-off after the in-place ECO (SIGNOFF OPEN; hold at the fast corner),9.1,0.0,-7.0,0,0,6870.3,14875.1,46089
egress_controller.9,egress_controller,full sign-off after the in-place ECO (SIGNOFF PASS),3.4,0.0,8.3,0,0,7798.5,12797.7,60276
fxs_switch.8,fxs_switch,global route on early views; detailed route killed by the kernel at 40% of its first pass,-68.7,-68.7,4.2,0,,,,
fxs_switch.9,fxs_switch,detailed route of fxs_switch.8 on 12 threads; 33428 violations after the first pass; stopped at 70% of the second (19947; 38.5 GB),-68.7,-68.7,4.2,0,33428,,,
ingress_bank.14,ingress_bank,ECO with clock leaf splits and 72 hold buffers routed in a scratch session; split buffers 108 ps late,-38.0,-214.5,-25.3,0,,,,
ingress_bank.15,ingress_bank,ECO with 49 hold buffers routed in a scratch session; full sign-off (SIGNOFF FAIL: corner spacing at the new nets; open: clock slew and VSS drop),3.5,0.0,8.3,0,10,6875.5,14875.1,
egress_controller.10,egress_controller,built again on a new machine; full sign-off after the in-place ECO (SIGNOFF PASS),3.4,0.0,8.3,0,0,7798.5,12797.7,60276
fxs_switch.10,fxs_switch,global route on routed views; hold repair not finished when the session ended,-72.0,,-134.2,0,,,,
fxs_switch.11,fxs_switch,clock stages on early views; global route probe without repair (hold -95.6 setup -651.5),-177.1,,4.9,0,,,,
fxs_switch.12,fxs_switch,clock gates moved to their registers; global route on early views,-620.0,-2677.4,-6.1,0,,,,
ingress_bank.16,ingress_bank,straps closer to the register files and clock leaf buffers moved or split; ECO without new routes; full sign-off (SIGNOFF PASS),6.2,0.0,5.2,0,0,6894.3,14875.1,46403
fxs_switch.13,fxs_switch,global route with wires over 100 um buffered; hold repair not finished when recorded,-58.0,,-67.6,0,,,,
fxs_switch.14,fxs_switch,from the floorplan on routed partition views; global route (hold repair 4465 endpoints to 4 with 46 buffers); detailed route 26168 3803 and 2672 violations after three passes on 12 threads (stopped; 97% east of x = 330 um),-89.4,-307.5,-8.3,0,2672,,,
fxs_switch.15,fxs_switch,placed at density 0.45 (was 0.60); densest 10 um bin in the east region 0.39; clock stages (1812 hold buffers; setup miss on the scan input only); global route stopped after 100 congestion iterations with 7407 overflows (GRT-0116),-308.5,,5.0,,,,,
fxs_switch.16,fxs_switch,density 0.60 again (placement and clock stages equal to fxs_switch.14); global route stage with hold repair that keeps setup (228 hold buffers against 46),-52.7,-100.0,3.2,0,,,,
fxs_switch.16,fxs_switch,detailed route on 12 threads (0 violations after 8 passes in 3 h 09 min; no antenna violation); figures from the ECO stage's extraction before its repairs; ECO stage (82 swaps; 497 hold buffers) stopped in its scratch route at 44 violations,-90.9,-2893.8,-51.5,,0,,,
fxs_switch.17,fxs_switch,clock trunk round the controller with its last buffer at each sink; clock repair stage (1827 hold buffers); global route not finished,4.0,,4.9,,,,,
fxs_switch.17,fxs_switch,global route stage (62 hold buffers; 1 h 36 min on eight threads; 1235827 um),3.9,0.0,2.8,0,,,,
fxs_switch.17,fxs_switch,detailed route on 12 threads (0 violations after 16 passes in 2 h 58 min; 1058621 um; no antenna violation),,,,,0,,,
fxs_switch.17,fxs_switch,ECO stage (67 swaps; 429 hold buffers before any take-back; 1833 nets routed in 3 scratch rounds with 4/3/0 violations; no antenna violation); figures on the stage's new extraction,-49.5,-572.3,-4.6,,0,,,
ingress_bank.17,ingress_bank,built again from an empty build folder with the flow of commit 93e4b1a (scan stage exempts reset synchronizer flops; bank unchanged); layout picture identical to ingress_bank.16; full sign-off open only on the checks that need the workload run to pass,6.2,0.0,5.2,0,0,6894.3,14875.1,46403
egress_controller.11,egress_controller,synthesis only (ring read scheme; OpenSTA at the slow corner without wires; read issue grant loop +28.6 ps; worst is the reset net into the slot-owner tables),-125.0,,,,,9774,,81818
fxs_switch.18,fxs_switch,synthesis only (ring read scheme; partitions as black boxes; OpenSTA at the slow corner without wires),455.8,,,,,20702,,137252
egress_controller.11,egress_controller,global placement on commit d43202a (timing-driven placer reads worst slack -650 ps before repair; path not read; effective utilization 0.543; 5 scan chains of about 1800 flops against 1500; early sign-off passes lock placement exceptions constrained sdc),-650,,,,,,,
egress_controller.12,egress_controller,synthesis only (rings written from their own bank's lanes; OpenSTA at the slow corner without wires; grant loop +233.1 ps; key stage +161.3 ps; worst is the reset net into the slot-owner tables),-122.7,,,,,9196,,76802
egress_controller.12,egress_controller,global placement on commit 578ee08 (core 100.170 x 169.560 um; 7 scan chains of 1265 to 1279 flops; OpenSTA on placement parasitics),-76.1,-1695.8,,,,,16984.8,
egress_controller.12,egress_controller,global route stage first pass (three hold buffers on the shared reset_n net cost request_valid_q 84 ps of setup; stopped before detailed route),-84.3,-149.0,12.0,0,,,,
egress_controller.12,egress_controller,global route stage with the reset_n net kept from hold buffers (reset_q hold left at -11.3 ps),-15.9,-56.0,-11.3,0,,,,
ingress_bank.18,ingress_bank,sign-off only on commit 578ee08 of the layout of ingress_bank.16 (SIGNOFF PASS; every bench run passes),6.2,0.0,5.2,0,0,6894.3,14875.1,46403
fxs_switch.19,fxs_switch,synthesis only (rings written from their own bank's lanes; partitions as black boxes; 19 own scan chains),,,,,,20209,,133097
egress_controller.12,egress_controller,detailed route on 7 threads (0 violations after 7 passes in 1 h 55 min; 406548 um); figures from the ECO stage's extraction before its repairs,-21.8,-77.6,-12.5,,0,,,
egress_controller.12,egress_controller,ECO stage (20 swaps; 2 hold buffers with reset_n open to them; 142 nets routed in 3 scratch rounds with 6/4/0 violations); figures on the stage's new extraction,-12.8,-48.1,8.3,,0,,,
egress_controller.12,egress_controller,final stage (worst paths: reset_n input budget of 650 ps into refused_q alarm_q and head_valid_q; the port net was buffered at placement before it was kept from repairs),-15.0,,8.3,,0,,,
fxs_switch.19,fxs_switch,detailed placement on the partitions' global-route views (die 469.908 x 303.750 um; 19 own scan chains; routability estimate 1.162; worst path egress 3 read address into its stage registers),-17.7,-22.0,-22.8,,,,141900.2,146515
egress_controller.12,egress_controller,sign-off in part (lock size placement electrical parasitics slack routing clocks) on commit 578ee08: setup fails on 7 endpoints; size and port buffers fail; routing fails on 124 corner-spacing markers; clocks pass,-13.1,-49.2,8.8,,124,,,
egress_controller.13,egress_controller,ECO stage on the detailed route of egress_controller.12 (port buffers at reset_n and status_marker[0]; reset tree without its single-load buffers; 20 swaps and 2 hold buffers; 94 nets of swapped cells take their routed wires back; 9 nets routed; four passes on the block's own corner-spacing check left 14 markers); figures on the stage's new extraction,-3.0,-3.0,8.2,,14,,,
egress_controller.13,egress_controller,full sign-off on commit 887691c (--record): fails mutants (22 of 30) and goals (outline); size routing (10 corner-spacing markers) and slack open; electrical and record fail only on stale pending rows,-3.2,-3.2,8.6,,10,10335.6,16984.8,
ingress_bank.19,ingress_bank,sign-off of the ingress_bank.16 layout on commit 887691c (bench with the steps added for mutants): SIGNOFF PASS 29 checks; mutants 26 of 30 and 18 of 20; bench runs 44 s in all,6.2,,5.2,,0,6894.3,14875,
fxs_switch.20,fxs_switch,clock tree stages on fxs_switch.19's placement with egress_controller.12's routed views (1937 hold buffers); figures after the clock repair stage on placement parasitics,-63.3,,4.9,,,,141900.2,
fxs_switch.20,fxs_switch,global route stopped after 27 of 100 extra iterations against overflow (about an hour); two runs outside the flow (M4 0.3 or 0.15 and M5 to M7 0.15 or 0.05) stopped after 31 iterations each; no overflow figure printed,,,,not converged,,,,
fxs_switch.21,fxs_switch,detailed placement with the east region at 160 um and density 0.50 (die 509.976 x 303.750 um; congestion estimate 1.200; worst path egress 3 read address into its stage registers),-8.6,-16.3,-37.4,0.0993,,101931.6,154027.6,149768
fxs_switch.21,fxs_switch,clock tree stages with egress_controller.13's routed views (branches within 13 ps of their targets; 75 hold buffers; one setup miss at the apb_clk chain's first scan input held constant in functional mode),-117.7,,5.0,,,,,
fxs_switch.21,fxs_switch,global route with M5 to M7 at 0.05 stopped after 27 of 100 extra iterations against overflow; no overflow figure printed,,,,not converged,,,,
fxs_switch.21,fxs_switch,global route outside the flow on the clock tree database with the stage's settings and one extra iteration allowing congestion: M2 94.9% M4 82.0% M6 72.8% used (overflow 217946 / 215341 / 118349) against M3 62.4% M5 48.2% M7 20.7%,,,,575733,,,,
fxs_switch.21,fxs_switch,global route outside the flow on the clock tree database with one extra iteration allowing congestion and M2 0.5 M4 0.2 M6 0.05 M7 0.05 (wire 4019935 um),,,,302076,,,,
fxs_switch.21,fxs_switch,global route outside the flow on the clock tree database with one extra iteration allowing congestion and M2 0.4 M4 0.1 M6 0.0 M7 0.05 (wire 3980218 um),,,,150554,,,,
fxs_switch.21,fxs_switch,global route outside the flow on the clock tree database with one extra iteration allowing congestion and M2 0.3 M4 0.1 M6 0.0 M7 0.05; overflow stays over the controller (wire 3963208 um),,,,126442,,,,
fxs_switch.22,fxs_switch,detailed placement with the lane channels north and south of the controller without rows (die 515.376 x 343.710 um; density 0.56; routability estimate 1.121; worst path crossbar write address into a packet buffer entry),-153.8,-976.5,,,,101747.4,176213.2,148578
fxs_switch.22,fxs_switch,global route outside the flow on the placed database with the stage's settings and one extra iteration allowing congestion (wire 3385587 um; horizontal overflow over the controller and vertical over the banks' east ends),,,,159785,,,,
fxs_switch.22,fxs_switch,clock tree stages (529 hold buffers left hold at -121.4 ps from -229.1 ps on 15007 endpoints; packet buffer entries clocked 295 ps after the lane registers); without -no_insertion_delay the tree builder stopped with signal 11,-215.6,,-121.4,,,,,
fxs_switch.23,fxs_switch,detailed placement with no rows in the lane channels nor between the banks beside the controller (routability estimate 1.076; worst path configuration address into egress_status),-221.2,-320.7,-38.0,0.0993,,101590.9,176213.2,147800
fxs_switch.23,fxs_switch,global route outside the flow on the placed database with the stage's settings and one extra iteration allowing congestion (wire 3275036 um; M2 28013 M4 46266 M6 35198 M7 13638),,,,123612,,,,
fxs_switch.23,fxs_switch,clock tree stages (branches within 13 ps of their targets; top registers 531.9 ps; 2258 hold buffers; one setup miss at the apb_clk chain's first scan input held constant in functional mode),-216.8,,4.8,,,,,
fxs_switch.24,fxs_switch,detailed placement with no rows beside the controller either (routability estimate 1.093; worst paths bank configuration read data into the bridge),-326.8,-1391.0,-38.9,0.0996,,101554.3,176213.2,146119
fxs_switch.24,fxs_switch,global route outside the flow on the placed database with the stage's settings and one extra iteration allowing congestion (wire 3294528 um; M2 18052 M4 34049 M6 23924 M7 10341),,,,86754,,,,
ingress_bank.20,ingress_bank,built again from an empty build folder on a new machine with the flow of commit 233fef3 (bank unchanged since ingress_bank.16); full sign-off SIGNOFF PASS 29 checks with figures equal to ingress_bank.19 (setup +6.236 ps; hold +5.198 ps; 58.892 mW),6.2,,5.2,,0,6894.3,14875,
fxs_switch.24,fxs_switch,built again from an empty build folder on the partitions' early views (ingress_bank.20; egress_controller.14 at global route): detailed placement identical in cells and routability estimate (1.0929); worst paths bank configuration read data into the bridge,-356.6,-1751.2,-25.1,0.0996,,101554.3,176213.2,146119
fxs_switch.24,fxs_switch,global route outside the flow on the placed database with the stage's settings and one extra iteration allowing congestion (wire 3283727 um; 4303 of the 4995 overflowing gcells over the controller carry lane_data of banks 1 and 2),,,,84445,,,,
fxs_switch.24,fxs_switch,the same route of the placed database written as DEF and read again with the controller's west pins permuted into bank order (wire 3266834 um; M7 1617 against 10362; lanes still over the controller),,,,76100,,,,
fxs_switch.25,fxs_switch,detailed placement with 200 um east of the controller and 31.5 um bands (die 549.936 x 366.660 um; routability estimate 1.0952) and its one-iteration global route (M4 80894 M6 36515; wire 3495323 um): not taken,,,,197478,,,,
egress_controller.14,egress_controller,built again from an empty build folder with the flow of commit 233fef3 (controller unchanged since egress_controller.13): detailed route clean after 2 h 24 min on a loaded machine; ECO stage setup -3.0 ps and hold +8.2 ps with 14 markers in its own check as before; full sign-off on commit 44d81c2 SIGNOFF OPEN (23 passed; mutants 23 of 30; size routing slack and goals open),-3.2,-3.2,8.6,,10,10336,16985,
egress_controller.15,egress_controller,built from an empty build folder with the flow of commit 9693e31 (port buffers and trimmed reset tree at the global route stage): detailed route clean after 7 passes in 2 h 4 min; ECO stage unchanged; full sign-off on commit cd5a5e5 SIGNOFF OPEN (24 passed; mutants size goals open); own gap check no judged gap on M2 or M3,6.1,0.0,7.1,,0,10335,16985,
ingress_bank.21,ingress_bank,built again beside egress_controller.15 with the flow of commit 9693e31; full sign-off SIGNOFF PASS 29 checks with the figures of ingress_bank.20; own gap check no judged gap,6.2,,5.2,,0,6894.3,14875,
egress_controller.16,egress_controller,global route stage with the west pins grouped by bank (191 hold buffers; four threads),-6.3,-17.1,12.0,,,,,
egress_controller.16,egress_controller,detailed route on nine threads: 0 violations after 7 passes in 1 h 34 min (15831 2759 2317 73 1 1 0; 26.0 GB peak); a first attempt on seven threads was killed out of memory in its second pass beside a probe,,,,,0,,,
egress_controller.16,egress_controller,ECO stage (no swap kept; no hold buffer; nothing routed) on the stage's extraction,6.9,0.0,5.6,,0,,,
ingress_bank.21,ingress_bank,ECO stage again with the ECO route in the block (flow of commit 2a3cdfe): database identical to the earlier stage's (no hold buffer; nothing routed),6.3,0.0,1.8,,,,,
fxs_switch.26,fxs_switch,detailed placement on the controller with pins by bank and a 12.042 um column (fails the floorplan check's 12 um channel limit; 11.934 um in the flow since); repair from -305.1 ps,1.2,0.0,,,,,,135902
fxs_switch.26,fxs_switch,global route outside the flow on the placed database with the stage's settings and one extra iteration allowing congestion (wire 3349996 um; M2 36970 M4 41324 M6 30516 M7 1146; most of it in the east region),,,,110501,,,,
fxs_switch.26,fxs_switch,clock stages on the early views (bank 1's branch 280.1 ps against 131.6; every branch delayed 148.6 ps; top registers at 610.1 ps against 595; 3119 hold buffers; worst paths at the bridge),-602.1,,4.9,,,,,144826
fxs_switch.26,fxs_switch,global route stage with up to 100 extra iterations on the clock repair stage's database: stopped unfinished after 3 h 8 min on eight threads: a first series of 55 extra iterations then 43 of a second series of up to 100,,,,,,,,
