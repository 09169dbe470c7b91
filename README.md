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

![Top level after its clock stages, with the four banks, the controller and the PLL keep-out, trial run fxs_switch.4](runs/fxs_switch.4.png)

The partitions after global routing are in `runs/ingress_bank.9.png` and `runs/egress_controller.6.png`.

The design is not signed off. It is in its first pass from placement to GDS:
the partitions are taken through clock trees and routing, and the top through
its clock trunk to global routing as a trial (runs/fxs_switch_trunk_trial.rst).
The RTL is not frozen. The items under "Open" are the next work.

## Targets and measured results

Figures name the run that made them; runs are recorded in `runs/` and
`runs/runs.csv`. Timing is at the slow corner (hold at the fast corner) with
scan flops, clock gates, 5% derates and the uncertainties. Figures that pass
through a register file rest on its typical-only view, and the top's figures
rest on the partitions' views; both are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, bank | 914.286 ps | -134.4 ps worst setup slack at global route (clock gate enables of the input queue, calendar inputs); hold +3.1 ps | ingress_bank.9 |
| Core clock, controller | 914.286 ps | -8.9 ps worst setup slack at global route (status inputs); hold +5.0 ps | egress_controller.6 |
| Core clock, top | 914.286 ps | -497.1 ps on three crossing endpoints after the clock stages, +28.9 ps on the rest (estimate) | fxs_switch.4 |
| Sustained slots | at least 80 a round | 80 | sign-off bench check, `test=workload` |
| Testbench | every run passes | 9 of 9 runs pass, `egress_merge` with 80 of 80 slots a round and no underrun; the partitions' bench checks, through the top bench, give the same | sign-off design and bench checks of all three levels, commit 96eecd6 |
| TDM latency | under two rounds plus 12 cycles | 9 to 35 cycles by the pipeline, constant per connection | reference model check |
| Dequeue loop | at most eight gates besides the read | 5 logic gates and 3 buffers (estimate, unit placement) | bank buffer unit placement |
| Cells | about 113,000 (bank 20,000, controller 19,000, top 14,000) | bank 41,147, controller 44,537, top 36,128 at synthesis | ingress_bank.9, egress_controller.6, fxs_switch.4 |
| Insertion delay | at most 595 ps | top registers balanced at 637.5 ps, bank registers 355 ps behind their pin (estimate) | fxs_switch.4 |
| Skew across levels | at most 100 ps | partition pins within 18 ps of their targets; forwarded clocks 121 and 65 ps off (estimate) | fxs_switch.4 |
| Utilization | bank 52%, controller 58% | bank 56.7%, controller 61.6% (cells, taps and macros over the core, after global route) | ingress_bank.9, egress_controller.6 |
| SLVT share | at most 32% of cells | bank 10.9%, controller 8.6% (after global route) | ingress_bank.9, egress_controller.6 |
| Static IR drop | 1.5% top, 1.0% partitions | not run; bump plan in `signoff/fxs_switch.power.toml` | |
| Four-state reset check | no control output unknown | passes | `make xcheck` |
| Scan shift | every chain | passes on the placed netlists: bank 6 chains of up to 1,378 flops, controller 5 of up to 1,247 | ingress_bank.7 and egress_controller.4, placed |

## Building and testing

The project needs OpenROAD-flow-scripts (at `$FLOW_HOME`, default
`/opt/orfs/flow`) with its ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus
Verilog, KLayout, Python 3.11 with pytest, and the `signoff` command, which is
the project's sign-off tool. Only a run of `signoff` that ends in SIGNOFF PASS
signs a level off.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks lock, design, bench, coverage and mutants of the top, the reference model's tests, the ingress bank through global placement, the early sign-off of every level, and the fault tests of the floorplan and flow checks |
| `make synth`, `make place`, `make route`, `make gds` | every level through synthesis, detailed placement, routing and its layout stream |
| `make signoff` | `signoff run` on every level, partitions first, then the project's own checks |
| `make own-checks` | scan shift through every chain, the four-state reset check, flat timing at both corners, the layout checks and the bump plan |
| `make test-own-checks` | each own check against its planted faults |
| `python3 model/check_specification.py` | the specification's figures worked through the reference model |

Build results go to `build/`, which may be a link to a cache folder, and
`BUILD=FOLDER` moves them. Thread counts are fixed per level in the Makefile,
since placement and routing change with them. From an empty `build/`, `make ci`
takes about an hour on 4 threads, most of it in the synthesis and placement of
the partitions.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clock trees, power grid and bumps.
- `doc/interface.rst`: ports and registers.
- `doc/design_review.rst`: the review table.
- `constraints/budgets.rst`: the port budgets between levels.
- `model/README.rst`: the reference model.

## Open

- No level has been through `signoff run` yet in its full form; the top is
  not routed.
- The packet read scheme is still open in general: streams now read up to
  four blocks ahead of their slots, which removes the underrun of
  `egress_merge`, but the reference model still finds random full loads that
  underrun under the provisioning rules (see the specification). Mutants have
  not been run.
- The reads ahead doubled the packet buffer (32 entries an egress) and added
  logic to each of the 16 streams; the synthesis figures of the top and the
  controller above predate them.
- The banks' clock trees are about 355 ps deep, because the ungated registers
  are balanced against the clock gates of the input queue, whose enables also
  miss setup; the calendar inputs reach logic before their first register.
  Both need RTL changes.
- The top's registers were balanced at 637.5 ps, over the 595 ps insertion
  target, and the PLL and the partitions' pins must land on the top's tracks.
- Every level is about twice its planned size (about 250,000 cells against
  113,000).
