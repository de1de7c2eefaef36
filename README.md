# Tuatara-NPE

Tuatara-NPE is the SRv6 function executor of one packet pipe of a provider edge router ASIC. It takes a 512-bit header window and 64 bits of metadata from the parser, looks the destination up among the local SIDs, runs the SID's behavior (End, End.X, End.T, End.DT4, End.DT6, End.DX4, End.DX6, End.B6.Encaps.Red, with the NEXT-C-SID flavor) in one of two microcoded lanes, and returns the edited window with an edit descriptor, a 96-bit forwarding result and the metadata, or sends a chained header round again. Tables and microcode load over AXI4-Lite. The block is `tuatara_npe`, flat in ASAP7 at 900 MHz, with 14 SRAM macros.

![routed layout](runs/flow_route.png)

The final layout of run `route-f18e43f`: memories by name, flops coloured by unit (other cells grey), and the pins as marks on the die edge (`make picture`). The placed layout is `runs/flow_place.png`.

**The design is not signed off.** The status below says what is closed and what is open.

## Targets and results

Layout and sign-off figures come from commit f18e43f (the RTL of 2921632): `make signoff` from the tree stage on (run `closure-f18e43f`, on a placement made from the same scripts in the same build), and the whole sign-off run on that routed block (`signoff-f18e43f`, both modes, `runs/signoff.csv`); the stages are named in `runs/runs.csv` and recorded in `runs/flow_closure.rst`. Setup is judged at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner, with scan flops, clock gates, 5% OCV, 33 ps setup and 10 ps hold uncertainty. Figures that touch the SRAMs rest on their typical-only views and are estimates.

| target | required | measured | source |
|---|---|---|---|
| sustained rate | at least 450 Mpps | 450.1 Mpps | `test=workload`, `signoff-f18e43f` |
| latency, one header, four-instruction behavior | at most 16 cycles | 15 cycles | `test=latency` |
| clock | 900 MHz (1.111 ns) at SS with OCV | -158.6 ps, 91 endpoints: not met (-62.1 ps on the previous block) | `signoff-f18e43f` |
| hold (10 ps uncertainty) | no violation at FF | -160.7 ps, 85 endpoints, in both modes: not met | `signoff-f18e43f` |
| clock slew | at most 60 ps at TT | 66.5 ps at 10 of 11,334 clock pins (196.5 ps at 416 before): not met; port skew 60.7 ps against 55.6 ps at SS (11 of 1,276 port registers): not met | `signoff-f18e43f` |
| data slew | at most 320 ps | 110 pins over at SS (worst 638 ps), 81 at TT, 78 at FF: not met | `signoff-f18e43f` |
| macro clock lead | at least 45 ps at FF | -36.1 ps at `u_fifo.g_bank[8]` wclk: not met | `checks-f18e43f` |
| port budgets | hdr_ 450/550, res_ 500/500, s_axi_ 1,000 ps | in the SDC; port skew within limits | `signoff-f18e43f` |
| SLVT share | at most 35% of cells | 1.1% of 58,847 standard cells | `checks-f18e43f` |
| idle power over workload power | at most 15% | 14.1% (2.682 over 18.966 mW), extracted parasitics | `checks-f18e43f` |
| static IR drop | at most 3% per rail | 2.35% (16.4 mV) on VDD, 2.13% on VSS, in the workload (estimate) | `signoff-f18e43f` |
| placement density (plan's definition) | 52% | 52.3% on the scan netlist; 66.8% with every placed cell on the final layout, 73.0% with the macros | `make check-floorplan` |
| instances | about 50,000 | 64,326 on the final layout (64,312 standard cells with 5,465 taps, fill left out, and 14 memories), 7,199 of them hold buffers; 40,992 synthesized cells | `final-f18e43f`, `signoff-f18e43f` |
| global route | no overflow | no overflow on M2 to M7, 903,220 um | `grt2-f18e43f` |
| detailed route | no marker, no short, no open | 45 markers by the sign-off checker (47 by the router, 98 before), 9 shorts, no opens, all at the pin face of the east FIFO column; DRC 1 marker (8 before); LVS 5 shorts (16 before): not met | `route-f18e43f`, `signoff-f18e43f` |
| power in the workload | reported | 87.3 mW, 67.9 mW of it in the macros (estimate) | `signoff-f18e43f` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | `signoff-f18e43f` |
| mutants | 85% of 30, 70% of 20 | 96.7% and 95.0% | `signoff-f18e43f` |

The configuration's `cells = 100000` is a ceiling on the synthesized netlist, set at twice the specification's estimate because synthesis settings alone move the count by about half; it is not the estimate.

## Status

Closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`) and the review table with a covering run for each finding. The outline for RTL freeze is proposed in the plan (core 138.78 um by 196.56 um).
- The full-size RTL with 24 locators, the microcode with its assembler, the reference model and the twelve-run testbench, passing on the RTL with coverage and mutants. No port reaches a unit clock gate's enable.
- Constraints for `func` and `shift`, and the flow from RTL to GDS (eight balanced scan chains, the clock tree, the hold stage, global and detailed route, fill, extraction, GDS), all driven by make from committed files. `make signoff` built it from an empty `build/` and ran the whole sign-off and the own checks, in three invocations: the router was limited, and the final stage split off, between them, and the new route stage's stamp was set by hand over the unchanged routed database (`runs/flow_route.rst`). The GDS stream (`flow/gds.py`) refuses both bad cases.

- The closure fixes of `runs/flow_closure.rst` (commit f18e43f): the east FIFO column mirrored so that facing banks' read data leave at different heights, the memory grid's M5 stripes 2 um off the pin edge, long clock leaf nets split with their own buffers, stronger macro clock gates, hold repair in `shift` as well as `func`, slew repair with `scan_en` free, and the 30 constant outputs and four ignored address bits listed with the interface's reasons.
- The hand-off views (`make views`, commit 20fde5f): LEF, netlist, GDS, and a SPEF and a Liberty model at each of SS, TT and FF, each corner in a session of its own, and the constraints of each mode at each corner with plain values, each read back with the same six worst slacks. `make integrator-check` places the block in a small top and times every port against the budgets of `doc/integration.rst`, and its bad cases and the bad SDC cases fail. They were built from a copy of the `final-f18e43f` database, so the views of a signed-off block are still to be made and committed.
- The four-state reset simulation runs on the final netlist as well as on the RTL (`make reset-x-netlist`), and fails on its bad case in simulation.
- The second revision, `tuatara_npe_eco`: its specification and plan sections, reviewed from the requirements, plan and specification alone (twelve findings, each fixed and in the review table); its RTL as a patch to a copy of the frozen RTL (`make eco-rtl`); and its bench (`make eco-bench`, 19 runs pass, the base runs' outputs equal the base RTL's; 17 of 18 hand mutants caught), recorded in `runs/eco_revision.rst`. The integration notes are in `doc/integration.rst`.

Open (each is a row in `signoff/pending`):

- The whole `signoff run` on the closure block (`signoff-f18e43f`, both modes) ends in SIGNOFF OPEN: 22 checks pass, and routing, DRC, LVS, slack, clocks and electrical fail, each on the pending list; its figures are in the table above and `runs/flow_closure.rst`. Its router ended at 47 markers (98 before), all at the spine face of the east FIFO column.
- A second closure run is under way at commit 765b8cd, as one `make signoff` from a clean checkout with an empty `build/` (run `signoff-765b8cd`, `runs/flow_closure.rst`, section "Second closure run"). It faces the east column east, towards the lanes that read it, which is the third attempt at that pin face, and it replaces the leaf split with clones of every clock gate whose registers spread over 40 um (5 clock pins over 60 ps at the slow corner on the tree estimate, against 322 with the stock tree). Its figures are not in the table above until the run ends.
- The flow times no hold path from `s_axi_rready` into `u_csr.state` in `shift`, where sign-off does, so the shift pass of the hold stage found nothing to repair there.
- The timing ECO routes only the changed nets and keeps every other wire (trial on the previous block: 0 other nets changed), but it ended at 2 markers in 31 minutes, so `make eco` is not yet a stage of `make signoff`.
- The macro clock lead is short of 45 ps at the fast corner, and the memory inputs meet hold by buffers instead.
- The second revision is specified, reviewed, written as a patch and verified in simulation only: its synthesis as a block, equivalence proof, physical ECO, views and sign-off configuration are not committed yet, and release 1.0 is not made.
- Three base mutants and one mutant of the revision survive that no test at the ports can catch: a macro clock-gate enable held open, two repeated table accesses that only delay a response, and a reserve write strobe let through during a core reset.

The design is not signed off.

## Layout of the repository

| path | contents |
|---|---|
| `doc/interface.rst` | the specification of everything seen at the ports and registers |
| `doc/plan.rst` | units, budgets, clocking, floorplan and sizes |
| `doc/design_review.rst` | review findings with the run that covers each |
| `rtl/` | SystemVerilog RTL, one module per file |
| `ucode/` | microcode source, assembler and the generated image |
| `tb/` | reference model, testbench and the project's SRAM and clock-gate models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by make |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | bad inputs that the project's own checks must refuse |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus Verilog, Python 3 and GNU make, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the block off.

## Test

```
make ci
```

This is what `.ci/run` calls. It assembles and checks the microcode, runs the four-state reset simulation, runs `signoff run signoff/tuatara_npe.toml --only lock,design,bench,coverage,mutants`, builds the flow through placement, holds the placed design to the floorplan and scan targets (and shows that check failing on bad inputs), shows the GDS stream failing on bad inputs, and runs `signoff run --early` on the placed database. Results go to `build/`, which should be a link to a scratch folder.

Other targets:

| target | builds |
|---|---|
| `make place`, `cts`, `hold`, `grt`, `route` | the flow up to that stage; a stage reruns when the content of its inputs changes |
| `make gds`, `make views`, `make picture` | the GDS, the hand-off views in `build/views/`, the routed layout picture |
| `make signoff` | everything to GDS, then the whole `signoff run` and the project's own checks |
