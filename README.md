# Krakow-FXS

Krakow-FXS is the FlexE calendar-slot and packet hybrid switch of a 400G metro
transport chip. It takes four 100G FlexE instances from the FlexE shim on the
west edge and sends four to the FlexE mux on the east edge. Hard-sliced (TDM)
slots are written to fixed rows and read back one round later with a constant
latency. Packet-client slots drop idles, pack blocks into two-block cells, and
queue whole frames per egress and class. The design is built in ASAP7 at
1.09375 GHz from its own PLL, as four ingress bank partitions, one egress
controller partition and a top level with the crossbar, egress stages, APB
registers and the PLL.

![Ingress bank after its ECO and final stages, with its row of five register files, run ingress_bank.16](runs/ingress_bank.16.png)

The controller on the current RTL with its west pins grouped by bank
(egress_controller.16) is in `runs/egress_controller.16.png`, the top after its
detailed route on earlier RTL (fxs_switch.17, drawn without its filler cells) in
`runs/fxs_switch.17.png`, and the top placed on the current RTL (fxs_switch.26)
in `runs/fxs_switch.26.png`.

The design is not signed off, and no layout of the top carries the current
RTL. The bank is signed off on the current RTL, constraints and bench
(ingress_bank.19, SIGNOFF PASS on commit 887691c, the layout of
ingress_bank.16; built again from an empty build folder as ingress_bank.21
with the flow of commit 9693e31, SIGNOFF PASS with the same figures). Every
bench run passes since each packet ring is written from its own bank's lanes
(commit 578ee08), and no load that keeps the provisioning rules is known to
underrun. The controller on this RTL is routed again with its west pins
grouped by bank (egress_controller.16, flow of commit 2a3cdfe). Its full
sign-off on commit 2a3cdfe ends SIGNOFF OPEN with 26 checks passed: setup,
hold, the router check, DRC and the mutant check (26 of 30) pass, and the size
check and the RTL freeze outline fail, both listed in `signoff/pending`.
The top on this RTL is placed on that controller (fxs_switch.26) and its clock
stages are built, but its global route stage did not end: one series of 55
extra iterations to remove overflow gave way to a second series of up to 100,
which was at its 43rd when the stage was stopped after 3 h 8 min. The last finished
layout of the top is fxs_switch.17: detailed route clean and an ECO stage, no
final stage, never signed off, on the RTL of commit 6da0ef0 with the flow of
commit 7a8d632. That RTL is older than the ring read scheme of commits
d9ced5c and 578ee08, which ends the packet underruns on full legal loads, and
than commit 93e4b1a, whose reset synchronizers reset a domain on a pulse of
any width and phase, which keeps stale valid words off the east ports after a
short core reset, and which keeps the PLL configuration through an APB reset
while the PLL is locked. fxs_switch.17 carries none of these repairs; its
figures below are of that earlier RTL. The items under "Open" are the next
work.

## Targets and measured results

Figures name the run that made them; runs are recorded in `runs/` and
`runs/runs.csv`. Timing is at the slow corner (hold at the fast corner) with
scan flops, clock gates, 5% derates and the uncertainties; the partitions'
figures are sign-off's, on its own extraction, and the top's are at global
route. Figures that pass through a register file rest on its
typical-only view, and the top's figures rest on the partitions' views; both
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, bank | 914.286 ps | sign-off: setup +6.2 ps at the slow corner (`read_end[0]`), hold +5.2 ps at the fast corner; routed -4.5 ps, mended by 17 threshold swaps in place (ECO stage: +6.3 ps), no hold buffer added after routing | ingress_bank.16, full run with the flow of commit 97c6ad0 |
| Core clock, controller | 914.286 ps | on commit 578ee08's RTL with the west pins grouped by bank (egress_controller.16), sign-off: setup +6.9 ps at the slow corner, hold +5.8 ps at the fast corner; global route stage setup -6.3 ps, hold +12.0 ps on global-route parasitics; routed 0 violations after 7 passes in 1 h 34 min on nine threads; the ECO stage kept no swap and added no buffer. egress_controller.15 (pins in name order): setup +6.1 ps, hold +7.1 ps | egress_controller.16 (full run, sign-off on commit 2a3cdfe), egress_controller.15 (commit cd5a5e5) |
| Core clock, top | 914.286 ps | routed, on the ECO stage's extraction before its repairs: setup -67.7 ps, hold -46.2 ps (all worst at `u_bank1` inputs: bank 1's trunk branch arrives 28 ps after its target on routed parasitics), tns -2,749.3 ps; 67 threshold swaps gave setup +6.1 ps, then 429 hold buffers gave setup +4.7 ps and hold +5.0 ps on the same extraction, before their nets were routed; after the three scratch rounds, on the stage's new extraction, setup -49.5 ps, hold -4.6 ps, tns -572.3 ps (paths not read) (fxs_switch.17). At global route setup +3.9 ps and hold +2.8 ps after 62 hold buffers (fxs_switch.17); fxs_switch.16 routed: setup -90.9 ps, hold -51.5 ps (all estimates) | fxs_switch.17, fxs_switch.16 |
| Sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (ingress_bank.20, built again from an empty build folder on commit 233fef3: the same figures), with every bench run passing: setup +6.2 ps at the slow corner (`read_end[0]`), hold +5.2 ps at the fast corner, drop 0.784% (VDD) and 0.705% (VSS), clock slew 40.8 ps, 58.89 mW at the typical corner on the workload run, coverage 100% of lines and branches, mutants 26 of 30 and 18 of 20, gate simulation of all 12 runs on both netlists | ingress_bank.19, sign-off of the ingress_bank.16 layout on commit 887691c; ingress_bank.20 |
| Sign-off, controller | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass (bench, coverage, mutants 26 of 30 and 18 of 20, gate simulation, equivalence, electrical, slack, routing, drop 0.333%, power 18.02 mW, DRC on sign-off's windows, LVS, clocks and crossings among them); open on `signoff/pending`: the RTL freeze outline (die 101.25 x 170.64 um against 92.232 x 141.480) and size (70,329 cells, buffers and ties aside, against 57,000). The own gap check finds no M2 or M3 gap to judge over the whole stream (1,660 tip-to-side gaps at the grid's M3 via pads counted, as the stock design has them) | egress_controller.16 (commit 2a3cdfe), `make check-gaps-egress_controller` |
| Sign-off, top | SIGNOFF PASS | not run: the top is not routed | |
| Detailed routing | no violation | bank: 0 violations after 1 h 10 min on seven threads (15,187 after the first pass, 2,197 after the second); controller: 0 violations after 7 passes in 1 h 34 min on nine threads (15,831, 2,759, 2,317, 73, 1, 1, 0; 26.0 GB peak; a first attempt on seven threads was killed out of memory in its second pass, beside a probe); top: 0 violations after 16 passes in 2 h 58 min on twelve threads (25,983, 3,802, 2,623, 102, 40, 33, 33, then 12 and 6; 39.1 GB peak), no antenna violation (fxs_switch.16: eight passes, 3 h 09 min) | ingress_bank.16, egress_controller.16, fxs_switch.17 |
| Sustained slots | at least 80 a round | 80 over the `workload` run's 17 random full loads that keep the provisioning rules, each checked frame by frame with no underrun (least of the 14 measured loads over their last 20 rounds) and over its fixed workload; `egress_merge` 80; the typed loads of `stream_timing` carry the reference model's own count (1,600 in 20 rounds, 1,599 against the model's 1,598 on the crowded load, where held frames idle two slots) | sign-off bench check of the top, `test=workload`, commit 578ee08 |
| Testbench | every run passes | all 12 runs pass (16 of 16 items), among them six typed loads of the reference model's tests in `stream_timing`, one of which fails on commit cf1e304 (6 underruns), the steps added for mutants in `stream_timing`, `line_rate`, `queue_fill` and `core_reset`, and three mirror steps in `stream_timing` (banks 1 and 2 on the tie step's load, bank 2 on the one-slot load); the runs took 40 s in all against 40 s, and 42 s in a run of the same loads (47 s before the one-slot step and 45 to 51 s before the mirror steps, times that vary with the machine's load); `stream_timing` takes 45,758 cycles, 3,920 more than before the one-slot step | sign-off bench check of the top with the one-slot mirror step (`--only bench`); before the mirror steps, egress_controller.13's full run, commit 887691c |
| Coverage | 90% of lines and branches | top bench 99.58% of lines and 99.32% of branches; bank 100% and 100% | sign-off coverage check of the top on commit 578ee08 (`--only coverage`), ingress_bank.19 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | top 28 of 30 and 20 of 20; controller's own draw 26 of 30 and 18 of 20 (passes, at least 85% needed); bank's own draw 26 of 30 and 18 of 20 (survivors under "Open") | sign-off mutant check of the top on commit 887691c (`--only mutants`), the controller's sign-off mutant check with the one-slot mirror step (`--only mutants`), ingress_bank.19 |
| TDM latency | under two rounds plus 12 cycles | 9 to 35 cycles by the pipeline, constant per connection | reference model check |
| Dequeue loop | at most eight gates besides the read | 5 logic gates and 3 buffers (estimate, unit placement) | bank buffer unit placement |
| Cells | about 113,000 (bank 20,000, controller 19,000, top 14,000) | bank 41,907, controller 76,802, top 133,097 (partitions as black boxes) at synthesis | ingress_bank.10, egress_controller.12, fxs_switch.19 |
| Outline | bank 52%, controller 58%, top 3:2 | bank core 229.554 x 64.800 um, controller 100.170 x 169.560 um, top die 515.376 x 343.710 um (1.50) | floorplans of ingress_bank.10, egress_controller.12, fxs_switch.24 |
| Utilization | bank 52%, controller 58% | bank 55.8%, controller 61.3% (cells, taps and macros over the core, routed; the own layout check allows ten points over the target) | `make check-layout-LEVEL` on ingress_bank.21 and egress_controller.16 |
| SLVT share | at most 32% of cells | bank 7.4% (3,419 of 46,403), controller 12.9% (10,486 of 80,982), routed | `make check-layout-LEVEL` on ingress_bank.21 and egress_controller.16 |
| Insertion delay | at most 595 ps | misses on fxs_switch.26: top registers balanced at 610.1 ps from the PLL output pin, since bank 1's trunk branch came out at 280.1 ps against its target of 131.6 ps and the balance stage delays every other branch by 148.6 ps to match it (the top's registers were at 454.7 ps before); partitions by their mean latency 595.0 to 613.4 ps: bank pins 271.9 to 290.3 ps plus 323.1 ps inside, controller pin 357.3 ps plus 256.1 ps (the partitions' early views); estimates on placement parasitics at the clock repair stage. fxs_switch.23, on the previous placement: top registers 531.9 ps, partitions 532.9 to 544.9 ps; single registers not measured | fxs_switch.26, fxs_switch.23 |
| Skew across levels | at most 100 ps | by mean latency 18.4 ps on fxs_switch.26 (bank 0's pin 15.1 ps early against its target, the controller's 3.3 ps late); `east_clk` 3.3 ps late and `west_clk` 8.6 ps early against their targets (estimates on placement parasitics at the clock repair stage, read in a session with both corners loaded, which mixes a generated clock's latency across them); fxs_switch.23: 13.0 ps; the egress FIFOs' gated registers about 70 ps after the crossbar registers on global-route parasitics before hold repair (fxs_switch.14) | fxs_switch.26, fxs_switch.23, fxs_switch.14 |
| Static IR drop | 1.5% top, 1.0% partitions | bank VDD 0.81%, VSS 0.71%; controller VDD 0.27%, VSS 0.33%; top not run; bump plan for the top of the freeze in `signoff/fxs_switch.power.toml` | ingress_bank.16 and egress_controller.16 sign-off |
| Four-state reset check | no control output unknown | passes (3,281 core samples) | `make xcheck`, RTL of commit 40712b4 |
| Scan shift | every chain | passes on the routed netlists, 128 bits through each chain with none wrong: bank 6 chains of 1,363 to 1,386 flops (8,259 in all), controller 7 of 1,264 to 1,284 (8,928) | `make scan-shift-LEVEL` on ingress_bank.16 and egress_controller.16 |

## Building and testing

The project needs OpenROAD-flow-scripts (at `$FLOW_HOME`, default
`/opt/orfs/flow`) with its ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus
Verilog, KLayout, Python 3.11 with pytest, and the `signoff` command, which is
the project's sign-off tool. Only a run of `signoff` that ends in SIGNOFF PASS
signs a level off.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks lock, design, bench, coverage and mutants of the top, the reference model's tests, the ingress bank through detailed placement with its floorplan and scan check, the early sign-off of every level, and the fault tests of the floorplan, flow and metal gap checks |
| `make synth`, `make place`, `make route`, `make gds` | every level through synthesis, detailed placement, routing and its layout stream |
| `make signoff` | `signoff run` on every level, partitions first, then the project's own checks |
| `make TOP_VIEWS=early ...` | builds the top's clock and routing stages on the partitions' abstracts and timing from global routing, without waiting for their detailed routes; sign-off still times the top with the routed views |
| `make own-checks` | scan shift through every chain, the four-state reset check, flat timing (setup and hold at both corners, in the functional and scan shift modes), the layout checks, the M2 and M3 gap check of each partition's stream and the bump plan |
| `make test-own-checks` | each own check against its planted faults |
| `python3 model/check_specification.py` | the specification's figures worked through the reference model |

Build results go to `build/`, which may be a link to a cache folder, and
`BUILD=FOLDER` moves them. Thread counts are fixed per level in the Makefile,
since placement and routing change with them. From an empty `build/`, `make ci`
takes well over an hour on 4 threads: the rehearsal of commit edb64b2 reached
the bank's early sign-off after 66 minutes, 21 of them in the mutant check.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clock trees, power grid and bumps.
- `doc/interface.rst`: ports and registers.
- `doc/design_review.rst`: the review table.
- `constraints/budgets.rst`: the port budgets between levels.
- `model/README.rst`: the reference model.

## Open

- The top on the current RTL, fxs_switch.26, is placed on the controller with
  its pins grouped by bank, with setup +1.2 ps after the placement's repair,
  and its clock stages are built on the partitions' early views. A global
  route of the placed database with one extra iteration overflows by 110,501
  (84,445 on fxs_switch.24): M7 falls from 10,341 to 1,146, since the column
  beside the controller no longer carries any bank's status or reads past
  another bank, but most of the horizontal overflow now lies in the east
  region, where the top's 133,097 synthesized cells stand 160 um wide, and
  about a sixth of it (in the congestion report's first 10,208 entries) over
  the controller on the lanes and configuration read data of banks 1 and 2. The global route stage itself ran a series of 55
  extra iterations to remove overflow and began a second series, and was
  stopped at its 43rd after 3 h 8 min on eight threads; it prints no overflow
  figure between iterations. Bank 1's trunk branch
  came out at 280.1 ps against its target of 131.6 ps, and the balance stage
  delayed every other branch to match, so the top's registers stand at
  610.1 ps from the PLL output pin, over the 595 ps limit; the cause was not
  read. The clock repair stage then added 3,119 hold buffers and left setup at
  -602.1 ps at the bridge. fxs_switch.26 was placed with a 12.042 um column,
  which fails the floorplan check's 12 um channel limit; the flow now gives
  11.934 um, and the top was not placed again. The west inputs and east outputs
  have no routed timing against `west_clk` and `east_clk`.
- The top is not signed off. fxs_switch.17 (the trunk round the controller,
  on the RTL before the changes above) routes clean in 2 h 58 min; after its
  ECO stage it misses setup by 49.5 ps (the egress read-address decode into
  the stage registers) and hold by 4.6 ps, and has no final stage. Its routed
  hold misses lay at bank 1's inputs, whose trunk branch arrives 28 ps after
  its target on routed parasitics, since the balance stage sets the branches'
  delay on placement parasitics; a balance on routed parasitics is not made,
  and the trunk nets have no non-default rule. The routed setup misses were
  again the configuration read data into the bridge, which swaps meet. The
  `apb_clk` chain's first scan input misses setup in the flow, since the
  stitcher gives chains their ports by name; the functional mode holds it
  constant and the scan shift mode times it at 10 ns.
- Flow debt: the top's global route stage is its own copy of the shared
  script, with the port budgets read again on the parasitics and the wire
  length limit always on, because editing the shared script would make the
  signed-off partitions' stages stale; the copies should merge at the
  partitions' next full pass. The top's detailed placement is such a copy
  too, with the legalizer's reach raised for the cells that global
  placement leaves in the channels without rows. The final stage reads the
  constraints before
  its parasitics, so its port-path figures differ from sign-off's (bank setup
  -31.5 ps there, +6.2 ps at sign-off). The register that the constraints
  take as the port reference depends on the timing state when they are read:
  two probes of the same routed bank read one port path's hold at -11.7 and
  +17.5 ps, so the stages' figures on port paths are guides only. The
  bank's ECO file repeats much of `flow/eco_hold.tcl`.
- Every level's ECO stage now routes the nets that it changes in the block
  itself (`flow/eco_route.tcl`), where the detailed router judges every rule,
  corner spacing included, against every other wire. The router takes every
  net from its guides again, so this costs about a detailed route of the
  level, and it can stop on DRT-1231 at a pin that no edit touched; the nets
  of such pins then lose their wires and the route runs again. This path has
  not run to its end on any level: a probe on egress_controller.15's routed
  database with hold buffers for a 9 ps margin (219 nets to route, 3 threads)
  stopped on DRT-1231 at a scan enable pin 12 minutes into its first pass,
  and was stopped a minute later, for memory, before any second attempt was
  seen, so the retry is untried. The
  bank's ECO stage ran again with it and wrote a database identical to
  ingress_bank.21's, since it adds no buffer and routes nothing. The scratch
  routes that the ECO used before hold every other net as special wiring and
  judge no corner spacing against it; they stay outside the build as
  `eco/scratch_route.tcl` (the top's and controller's, which ran as
  `flow/eco_route.tcl` at commit 1ca3e52) and `eco/ingress_bank_scratch_eco.tcl`
  (the bank's ECO file at that commit, as ingress_bank.16 was signed off).
- The bank's own mutant draw catches 26 of 30 and 18 of 20 (sign-off mutant
  check on commit 580f8e5). The reset tag of one TDM row is caught only by the
  bank's extra bench `ingress_bank_tb`, because at the top the row's invalid
  sync header already gives an error block and no port shows the bank's lane
  error flag. A release counts the top bench alone, which catches 25 of 30.
  Four survivors remain. Their proofs did not end, and the reasons below
  come from reading the RTL.
  Bit 25 of `CALENDAR_ERRORS` stuck at 0 shows only after 2^25 calendar
  errors. An inverted clock on the clock gate of `SLOT_MAP_A[7]` loads the
  entry half a cycle early, but a set is written only while no lookup uses
  it and not at all from a switch request on. A packer residue flag set
  outside a frame and the `multiple` flag of queue 3 without its reset are
  read only after the next start block or append has written them again.
  The two survivors of the control draw are the parity that client 2's
  frame record keeps for its last block, used only when an aborted frame's
  last block is marked with the sync header 2'b00 that the top turns into an
  error block, and the owed abort marker flag of block 0, which no run
  brings to a visible difference.
- The controller's own draw catches 26 of 30 (at least 85% needed, two more
  proved equivalent) and 18 of 20 in control logic (sign-off mutant check,
  `--only mutants`, on the RTL of commit 233fef3 with the bench that adds the
  one-slot mirror step to `stream_timing`). Most of the draw's mutants act on
  one unrolled copy of an expression (one ring entry or one list index). The
  mirror steps send a load through two streams of one bank and then again
  with their egresses traded, 56 cycles later modulo 112, which moves the
  traded pair 8 places round the rotation of streams 4 x egress + bank. Each
  egress must then show what the other showed, cycle for cycle, whatever the
  rotation's phase. This follows from the arbitration rule of the
  specification ("Packet buffer and read scheduling"), where remaining ties
  rotate round robin among the streams numbered 4 x egress + bank and the
  first place passes to the next stream every cycle. The streams of banks 1
  (egresses 1 and 3) and 2 (egresses 0 and 2) are mirrored on the tie step's
  load. Bank 2's pair is mirrored again on a load that gives each stream the
  one slot 19, so that its deadline list is empty for one cycle a round while
  the next slot enters, and every frame is held and read into an empty ring.
  The mirrors caught the arbiter's tie between reads 10 and 15 held true,
  list entry 9 of bank 2's stream to egress 0 read beyond its count, and list
  entry 0 of the same stream left at no deadline when a slot enters an empty
  list. A hand-built copy of the last mutant broke the one-slot mirror with
  the step started in each of 16 consecutive rounds, and the RTL passed in
  all 16 (probe runs of the step alone on the testbench). Of the four
  survivors over all modules, none has a test:
  - `pair_keep` of bank 0's stream to egress 0 without `~known_after` acts
    only when a stream reaches block 8 of a frame in a cycle in which the
    frame's length has not come. The next frame's length comes five cycles
    after an end read is granted, when the stream reaches block 8 at the
    earliest, so no legal bank timing reaches it (reasoning, not a proof).
  - Bit 20 of the register read data is set only by a counter past 2^20,
    about 223,000 cycles at the fastest counter's rate (TDM read conflicts
    on a misprovisioned table), which would about double the bench's time.
    No register presets or loads a counter.
  - Two deadline-list mutants change how one stream's reads rank against
    the other streams of its bank: bit 2 of the key four entries before
    the place of bank 2's stream to egress 3, which acts only while the
    stream holds one block of its head cell and two of its slots take
    blocks in one cycle, and list entry 7 of bank 0's stream to egress 1,
    which takes the next entry's value. Neither changed an east word in any
    bench run, in tie-step copies on banks 0, 1 and 2 with six egress pairs,
    or in the first two mirror steps (runs of the testbench on hand-built
    copies of the RTL, each mutant on its one instance). The one-slot load
    was not tried on their streams. A hand-built copy of the tie mutant
    (reads 10 and 15) did not break the bank 1 mirror, though sign-off's
    mutant does, and the difference was not read.
  The two survivors of the control draw are a frame counter of bank 3's
  queue 9 that counts down when an append and an end read meet in one cycle,
  which no load brings about, and the arbiter's rotation after reset, whose
  phase the specification leaves free.
- The run `stream_timing`, whose queues hold 30 frames of 10 to 12 blocks when
  egresses 0 and 1 open, fills every slot of both at line rate.
- No load that keeps the provisioning rules is known to underrun since each
  ring is written from its own bank's lanes (commit 578ee08), but this rests
  on the reference model's searches and on the bench's loads, not on a proof
  (`runs/packet_read_scheme.rst`). Keys are still formed a cycle ahead as if
  every offered read were granted, so a stream that loses its lane or its pop
  to another stream of its bank can rank late for a cycle; no load shows a
  loss from it. The 20-round spacing of calendar switches was tried at
  periods of 4, 5, 10 and 20 rounds only. The top's packet buffer writes the
  first of a bank's two lanes when both name one entry, which the controller
  never does. An immediate assertion in each buffer entry, outside synthesis,
  holds it in every bench run: on a planted fault that gave both lanes of
  bank 0 one address it fired in 7 of the 12 runs and an eighth failed on
  its data, and all 12 runs pass on the real RTL (sign-off bench checks of
  the tree that adds it, on commit 37be1aa). The top's synthesis gives the same 133,097 cells
  with it.
- The crossbar's eight egress lanes carry TDM blocks only; packet blocks
  reach the egress stages on eight packet lanes beside them (design review
  rows 17 and 20), which the requirements do not name.
- The top bench's mutant draw leaves two survivors over all modules (28 of
  30, commit 887691c), where commit 578ee08 left three and one in control
  logic. The arbiter's pop-order comparison between bank 3's streams to
  egresses 1 and 2 survives, since no load tried brings both pops into one
  cycle. A constant of the deadline list of bank 3's stream to egress 0
  survives the draw although an instance-exact build of it fails
  `queue_fill`; the difference between that build and sign-off's mutant was
  not read.
- The bench's 12 runs take 45 to 51 s in all under sign-off on a loaded
  machine, against the 40 s that sign-off asks, and 34.4 s when each run
  goes alone (the fastest of two passes, commit f99bc0d). Nearly all of it is
  the design's own simulation, and about 45% of the simulated core cycles are
  register writes through the bridge, 41,000 of the 91,000 cycles of
  `workload` among them. A bench that slows the APB clock to 10 ns while the
  bus is idle saved 4 to 7% and was not taken.
- A stream that drains one queue of back-to-back short frames does not fill
  its slots (82 of 160 blocks in eight rounds from bank 2 to egress 0 with
  frames of 10 blocks, measured by a bench probe that is not committed).
- The controller's die (egress_controller.16) exceeds the RTL freeze outline
  (101.25 x 170.64 um against 92.232 x 141.480 um).
- Sign-off's DRC runs the flow's deck on 40 of the controller's 198 windows,
  and the deck drops every corner marker that touches an 18 nm side-to-side
  gap. The own gap check measures M2 and M3 over the whole stream of each
  partition; other layers and rules outside the windows are not measured,
  and the top's stream, which holds both partitions, is not built. The check
  counts, and does not judge, tip-to-side gaps of 21 nm at the 34 nm ends of
  the grid's M3 via pads (1,672 in the controller, 1,080 in the bank), which
  the technology LEF allows and rule S.2 does not; the flow's stock gcd
  design has 7 and no other gap. Clearing them would need grid vias whose
  M3 pads have no end of 36 nm or less beside a signal track.
- The top must be routed and signed off on the current RTL. Its global route
  did not converge on fxs_switch.19 and fxs_switch.21, because the
  controller, 170.64 um high, closes M2 to M6 over 56% of the die's height
  and the top's cells placed beside it sent their nets straight across it.
  fxs_switch.24 keeps the channels north and south of the controller,
  between the banks beside it and between the banks and the controller free
  of rows, on a die 40 um higher (515.376 x 343.710 um). A route of its
  placed database with one extra iteration and congestion allowed ends with
  84,445 of overflow (built again on the partitions' early views), against
  575,733 for fxs_switch.21, still too much for the global route stage, and
  its placed setup reads -356.6 ps on the banks' configuration read data into
  the bridge; its clock tree is not built. The overflow over the controller
  is the lane and configuration nets of banks 1 and 2, whose pins all stand
  within the controller's height, so that 432 nets must pass through the
  10 um column beside it, whose vertical tracks also carry every bank's
  status and read nets to controller pins in name order. With the
  controller's west pins reordered by bank in a probe, the overflow fell to
  76,100 and M7's from 10,362 to 1,617, but the lanes still crossed the
  controller; a wider east region made it worse (197,478). A controller with
  its west pins in bank order and a height that leaves the lane pins of
  banks 1 and 2 outside it is the next layout (`runs/top_lanes_over_controller.rst`,
  `runs/fxs_switch_lane_channels.rst`). fxs_switch.23's clock tree needed 2,258
  hold buffers (fxs_switch.21: 75), since the packet buffer entries are clocked
  through their gates up to 295 ps after the lane registers that write them
  (fxs_switch.22); the tree builder stops in its latency balancer when asked
  to balance the gates' own delay. The forwarded clocks' branches are
  balanced against the registers they time and measured at their trunk
  buffers, on placement parasitics. Flat timing in both modes has been run
  only on synthesized netlists with stand-in parasitics, to see its checks
  fail on their planted faults.
- Every level is two to ten times its planned size at synthesis. With the
  ring scheme the controller has 76,802 cells and the top, with the
  partitions as black boxes, 133,097, most of it the 80-entry packet buffers
  and their read selects; both exceed what the size check allows (57,000 and
  42,000). The top's die is now 515.376 x 343.710 um, larger than the RTL
  freeze outline (455.328 x 303.750 um), with 160 um east of the controller
  and channels free of cells beside it (`runs/fxs_switch_lane_channels.rst`).
- Flat timing across the levels, the insertion and skew checks on routed
  levels, and the top's layout checks and drop have not been run. The
  partitions' layout checks and scan shift ran on their routed databases.
