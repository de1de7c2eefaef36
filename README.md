# Tuatara-NPE

Tuatara-NPE is the SRv6 function executor of one packet pipe of a provider edge router ASIC. It takes a 512-bit header window and 64 bits of metadata from the parser, looks the destination up among the local SIDs, runs the SID's behavior (End, End.X, End.T, End.DT4, End.DT6, End.DX4, End.DX6, End.B6.Encaps.Red, with the NEXT-C-SID flavor) in one of two microcoded lanes, and returns the edited window with an edit descriptor, a 96-bit forwarding result and the metadata, or sends a chained header round again. Tables and microcode load over AXI4-Lite. The block is `tuatara_npe`, flat in ASAP7 at 900 MHz, with 14 SRAM macros.

![routed layout](runs/flow_route.png)

The final layout of run `signoff-765b8cd`: memories by name, flops coloured by unit (other cells grey), and the pins as marks on the die edge (`make picture`). The placed layout is `runs/flow_place.png`.

**The design is not signed off.** The status below says what is closed and what is open.

## Targets and results

Layout and sign-off figures come from commit 765b8cd (the RTL of 2921632): one `make signoff` in a clean checkout with an empty `build/`, 5 h 0 min (run `signoff-765b8cd`, both modes), recorded in `runs/flow_closure.rst` and `runs/runs.csv`; the pending list was then brought up to date and `signoff run --record` on the same layout ended in SIGNOFF OPEN with 25 checks passing and slack, clocks and electrical open (`record-765b8cd`, `runs/signoff.csv`). Setup is judged at the slow corner (SS, 0.63 V, 100 C) and hold at every corner, with scan flops, clock gates, 5% OCV, 33 ps setup and 10 ps hold uncertainty. Figures that touch the SRAMs rest on their typical-only views and are estimates.

| target | required | measured | source |
|---|---|---|---|
| sustained rate | at least 450 Mpps | 450.1 Mpps | `test=workload`, `signoff-765b8cd` |
| latency, one header, four-instruction behavior | at most 16 cycles | 15 cycles | `test=latency` |
| clock | 900 MHz (1.111 ns) at SS with OCV | -36.8 ps, 79 endpoints (`u_lane0.result_valid_q` to `u_output.asm_fwd_q[41]`): not met (-158.6 ps on the previous block) | `signoff-765b8cd` |
| hold (10 ps uncertainty) | no violation at any corner | -52.7 ps at SS in `shift`, -31.3 ps at FF in `func`, worst `rst_n` to `u_clocking.rst_q`: not met (-160.7 ps before) | `signoff-765b8cd` |
| clock slew | at most 60 ps at TT | 48.5 ps: met (66.5 ps at 10 pins before) | `signoff-765b8cd` |
| port skew | within 55.6 ps of the mean arrival | 117.2 ps at SS, 67 of 1,278 port registers: not met (60.7 ps before) | `signoff-765b8cd` |
| data slew | at most 320 ps | 16 pins over at SS (worst 457 ps at clock gate test enables), 8 at TT and FF: not met (110 pins before) | `signoff-765b8cd` |
| macro clock lead | at least 45 ps at FF | -43.8 ps at `u_fifo.g_bank[2]` wclk on the final layout with its SPEF: not met (-104.5 ps on the tree stage's estimate) | `signoff-765b8cd`, own check (clock report of commit 0918c0c) |
| port budgets | hdr_ 450/550, res_ 500/500, s_axi_ 1,000 ps | in the SDC; see port skew | `signoff-765b8cd` |
| SLVT share | at most 35% of cells | 1.2% of 58,663 standard cells | own check |
| idle power over workload power | at most 15% | 15.0% (3.271 over 21.775 mW): not met, at the limit (14.1% before) | own check |
| static IR drop | at most 3% per rail | 2.50% (17.5 mV) in the workload (estimate) | `signoff-765b8cd` |
| placement density (plan's definition) | 52% | 52.3% on the scan netlist; sign-off reads 73.6% with the macros on the final layout | `make check-floorplan`, `signoff-765b8cd` |
| instances | about 50,000 | 58,663 placed standard cells and 14 memories, fill left out; 40,992 synthesized logic cells | `signoff-765b8cd` |
| global route | no overflow | no overflow on M2 to M7, 912,943 um | `signoff-765b8cd` (grt stage) |
| detailed route | no marker, no short, no open | 0 markers at iteration 7, in 3 h 13 min; routing, DRC and LVS pass (45 markers, DRC 1, LVS 5 shorts before) | `signoff-765b8cd` |
| power in the workload | reported | 90.1 mW, 67.9 mW of it in the macros (estimate) | `signoff-765b8cd` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | `signoff-765b8cd` |
| mutants | 85% of 30, 70% of 20 | 96.7% and 95.0% | `signoff-765b8cd` |

The configuration's `cells = 100000` is a ceiling on the synthesized netlist, set at twice the specification's estimate because synthesis settings alone move the count by about half; it is not the estimate.

## Status

Closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`) and the review table with a covering run for each finding. The outline for RTL freeze is proposed in the plan (core 138.78 um by 196.56 um).
- The full-size RTL with 24 locators, the microcode with its assembler, the reference model and the twelve-run testbench, passing on the RTL with coverage and mutants. No port reaches a unit clock gate's enable.
- Constraints for `func` and `shift`, and the flow from RTL to GDS (eight balanced scan chains, the clock tree, the hold stage, global and detailed route, fill, extraction, GDS), all driven by make from committed files. `make signoff` builds it from an empty `build/` in a clean checkout and runs the whole sign-off and the own checks in one invocation (`signoff-765b8cd`, 5 h 0 min on this machine). The GDS stream (`flow/gds.py`) refuses both bad cases.

- The closure fixes of `runs/flow_closure.rst` (commits f18e43f and 765b8cd): both FIFO columns facing east, the memory grid's M5 stripes 2 um off the pin edge, clones of spread clock gates before the tree, stronger macro clock gates, hold repair in `shift` as well as `func`, slew repair with `scan_en` free, and the 30 constant outputs and four ignored address bits listed with the interface's reasons.
- The hand-off views (`make views`, commit 20fde5f): LEF, netlist, GDS, and a SPEF and a Liberty model at each of SS, TT and FF, each corner in a session of its own, and the constraints of each mode at each corner with plain values, each read back with the same six worst slacks. `make integrator-check` places the block in a small top and times every port against the budgets of `doc/integration.rst`, and its bad cases and the bad SDC cases fail. They were built from a copy of the `final-f18e43f` database, so the views of a signed-off block are still to be made and committed.
- The four-state reset simulation runs on the final netlist as well as on the RTL (`make reset-x-netlist`), and fails on its bad case in simulation.
- The second revision, `tuatara_npe_eco`: its specification and plan sections, reviewed from the requirements, plan and specification alone (twelve findings, each fixed and in the review table); its RTL as a patch to a copy of the frozen RTL (`make eco-rtl`); and its bench (`make eco-bench`, 19 runs pass, the base runs' outputs equal the base RTL's; 17 of 18 hand mutants caught), recorded in `runs/eco_revision.rst`. The integration notes are in `doc/integration.rst`.

Open (each is a row in `signoff/pending`):

- `make signoff` ran from a clean checkout in one invocation (`signoff-765b8cd`, 5 h 0 min). With the east FIFO column facing east, the router ends at zero markers by itself, and routing, DRC and LVS pass. The clock gate clones took clock slew within 60 ps. What is still open is on the pending list: setup -36.8 ps, hold -52.7 ps (port paths, worst `rst_n`), port skew 117.2 ps (the output stage's cloned gates moved up the tree one by one), data slew at 16 test-enable pins of the gate clones, the macro clock lead and idle power at 15.0%. The causes as far as read are in `runs/flow_closure.rst`. A fix for the early output-stage gates was tried at the tree stage only and is not committed.
- The flow times no hold path from `s_axi_rready` into `u_csr.state` in `shift`, where sign-off does, so the shift pass of the hold stage found nothing to repair there.
- The timing ECO on the routed database (`make eco-clock eco`, commits cc6cba6 to bd5d357, recorded in `runs/flow_closure.rst`, section Timing ECO on the routed block) is not in the chain of `make signoff`. In two passes it moves the port registers' clocks into the window, removes 49 dead clock buffers, delays the output assembly gates for setup, and repairs slew, setup and hold, routing only the changed nets (2,125 in all, no other wire changed by its own count). Signed off on its layout (`signoff-eco-bd5d357`), setup came to -5.0 ps at 5 endpoints, hold to -22.0 ps (`s_axi_wdata[17]` to `u_csr.wdata[17]` in `shift`), data slew to 18 pins at 383 ps, and idle power to 14.2%, but routing found 6,914 corner-spacing violations, DRC 13,637 vias short of their M2 enclosure, and LVS 38 shorts and 12 wires lost in the stream, most likely because its scratch route does not see the cells under long rerouted nets and its splice writes the wire ends differently from the router (neither is confirmed yet). The final layout therefore stays that of `signoff-765b8cd`.
- The macro clock lead is short of 45 ps at the fast corner, and the memory inputs meet hold by buffers instead. The own clock report now reads the final layout with its SPEF: -43.8 ps at `u_fifo.g_bank[2]` wclk on the `signoff-765b8cd` layout, and -41.5 ps on the ECO layout.
- The second revision is synthesised (`make eco-synth`), and its logical ECO on the base's final netlist (90 cells added, 27 removed, 10 pins reconnected) is proved equal to its synthesis (`make eco-proof`, commit 5201173). Its physical ECO stage (`make eco-route eco-final eco-gds eco-signoff`) and sign-off configuration `signoff/tuatara_npe_eco.toml` with `[frozen]` exist (commit 31ed9f1). On a copy of the `signoff-765b8cd` base it placed the 90 cells with no base cell moved, left -34.3 ps at the `hdr_ready` register on placement estimates, and its route ended at 1 marker after three rounds, so no revision layout is finished, signed off or taken into views, and release 1.0 is not made. The revision's bench entry in its design description lacks `+revision=eco`.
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
| `make eco-clock`, `make eco` | the timing ECO on the routed database, in two passes (`5_3_clock.odb`, `5_3_eco.odb`), outside the chain of `make signoff` |
| `make gds`, `make views`, `make picture` | the GDS, the hand-off views in `build/views/`, the routed layout picture |
| `make signoff` | everything to GDS, then the whole `signoff run` and the project's own checks |
