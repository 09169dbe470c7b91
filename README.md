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

![Placed top level with the four banks, the controller and the PLL keep-out, run fxs_switch.3](runs/fxs_switch.3.png)

The design is not signed off. It is at the trial-netlist stage: the RTL of
every level is complete at full size and each level is placed on its own
floorplan (the top at 438.5 x 303.75 um, run fxs_switch.3), and the items
under "Open" are the next work.

## Targets and measured results

Figures name the run that made them; runs are recorded in `runs/`. Timing
figures are at the slow corner after detailed placement with ideal clocks, scan
flops, clock gates, 5% derates and the setup uncertainty. Figures that pass
through a register file rest on its typical-only view and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.09375 GHz (914.286 ps) | ingress bank: +12.8 ps worst setup slack | ingress_bank.5 |
| | | egress controller: +30.2 ps | egress_controller.3 |
| | | top: +102.9 ps against the partitions' placed timing models (estimate) | fxs_switch.3 |
| Sustained slots | at least 80 a round | 80 (4,800 blocks in 60 rounds) | sign-off bench check, `test=workload` |
| Testbench | every run passes | 7 of 9 runs pass; `egress_merge` and `alignment` are listed misses | sign-off bench check |
| TDM latency | under two rounds plus 12 cycles | 9 to 35 cycles by the pipeline, constant per connection | reference model check |
| Dequeue loop | at most eight gates besides the read | 5 logic gates and 3 buffers, 155 ps of slack (estimate, unit placement) | bank buffer unit placement |
| Cells | about 113,000 (bank 20,000, controller 19,000, top 14,000) | bank 40,464, controller 46,696, top 36,680 with `CLASSES` = 8 | ingress_bank.3, egress_controller.1, fxs_switch.1 |
| | | bank 37,325, controller 44,359, top 36,674 with `CLASSES` = 4 | ingress_bank.5, egress_controller.3, fxs_switch.3 |
| Utilization | bank 52%, controller 58% | bank 53.0%, controller 61.6% (`CLASSES` = 8) | ingress_bank.4, egress_controller.2 |
| SLVT share | at most 32% of cells | controller 14.0% | egress_controller.2 |
| Insertion delay, skew | 595 ps, 100 ps | not built yet (no clock tree) | |
| Static IR drop | 2.5% in all | not run | |
| Hold at FF | no violation | not run (no clock tree) | |

`CLASSES` was set to 4 after the first synthesis, because every level came out
above its estimate and four classes bring each nearest to it. The bank's count with four classes is in
the table; the other levels' are taken by their next synthesis.

## Building and testing

The project needs OpenROAD-flow-scripts (at `$FLOW_HOME`, default
`/opt/orfs/flow`) with its ASAP7 platform, OpenROAD, Yosys, Verilator, KLayout,
Python 3.11 with pytest, and the `signoff` command, which is the project's
sign-off tool. Only a run of `signoff` that ends in SIGNOFF PASS signs a level
off.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks lock, design and bench of the top, the reference model's tests, the ingress bank through global placement, the early sign-off of every level, and the floorplan checker's fault test |
| `make synth` | synthesis of every level |
| `make place` | every level through detailed placement |
| `make reports` | placed timing reports and layout pictures |
| `python3 model/check_specification.py` | the specification's figures worked through the reference model |

Build results go to `build/`, which may be a link to a cache folder. From an
empty `build/`, `make ci` takes about an hour on 8 threads, most of it in the
synthesis and placement of the partitions.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports and registers.
- `doc/design_review.rst`: the review table.
- `constraints/budgets.rst`: the port budgets between levels.
- `model/README.rst`: the reference model.

## Open

- The bench has two listed misses in `tb/pending`: an underrun on the 4 x 4
  packet load of `egress_merge` (78 of 80 slots a round), and a realignment
  that loses part of a round in every bank. Mutants and coverage do not run
  yet, since the bench does not pass. All nine runs take about 30 s together.
- The packet read scheme does not keep every legal arrangement fed: the
  reference model finds underruns on random full loads that keep the
  provisioning rules (specification, "Packet buffer and read scheduling").
- Every level is about twice its planned size, so the outline of the plan no
  longer holds; the floorplan was resized to 3:2 from the measured areas.
- The egress controller's scan chains hold about 1,558 flops each, over the
  1,500 target (run egress_controller.3); it needs a fifth chain. The top's
  placement rests on the partitions' placed models, and with four classes its
  outline is 1.44 wide to high rather than 3:2.
- Clock trees, routing, GDS, views, sign-off in both modes, flat timing, IR
  drop and the own checks of the second pass are not built yet.
