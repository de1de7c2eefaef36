# Tuatara-NPE

Tuatara-NPE is the SRv6 function executor of one packet pipe of a provider edge router ASIC. It takes a 512-bit header window and 64 bits of metadata from the parser, looks the destination up among the local SIDs, runs the SID's behavior (End, End.X, End.T, End.DT4, End.DT6, End.DX4, End.DX6, End.B6.Encaps.Red, with the NEXT-C-SID flavor) in one of two microcoded lanes, and returns the edited window with an edit descriptor, a 96-bit forwarding result and the metadata, or sends a chained header round again. Tables and microcode load over AXI4-Lite. The block is `tuatara_npe`, flat in ASAP7 at 900 MHz, with 14 SRAM macros.

![routed layout](runs/flow_route.png)

The final layout of run `signoff-b401895`: memories by name, flops coloured by unit (other cells grey), and the pins as marks on the die edge (`make picture`). The placed layout is `runs/flow_place.png`.

**The design is not signed off.** The status below says what is closed and what is open.

## Targets and results

Layout and sign-off figures come from commit b401895 (the RTL of 2921632): one `make signoff SIGNOFF_FLAGS=--record` in a new checkout with an empty `build/`, in one invocation, 2 h 39 min on this machine (run `signoff-b401895`, both modes), which ended in SIGNOFF OPEN with 25 checks passing and slack, clocks and electrical open; `runs/signoff.csv` is its record, and `runs/flow_closure.rst` (section "Third closure run from a clean checkout") gives its stage times and worst paths. Setup is judged at the slow corner (SS, 0.63 V, 100 C) and hold at every corner, with scan flops, clock gates, 5% OCV, 33 ps setup and 10 ps hold uncertainty. Figures that touch the SRAMs rest on their typical-only views and are estimates.

| target | required | measured | source |
|---|---|---|---|
| sustained rate | at least 450 Mpps | 450.1 Mpps | `test=workload`, `signoff-b401895` |
| latency, one header, four-instruction behavior | at most 16 cycles | 15 cycles | `test=latency` |
| clock | 900 MHz (1.111 ns) at SS with OCV | -78.1 ps, 81 endpoints (`u_lane0.result_valid_q` to `u_output.asm_fwd_q[41]`): not met | `signoff-b401895` |
| hold (10 ps uncertainty) | no violation at any corner | -70.7 ps at SS in `func`, -50.6 ps at FF in `shift`, worst `rst_n` to `u_clocking.rst_q`: not met | `signoff-b401895` |
| clock slew | at most 60 ps at TT | 50.8 ps: met | `signoff-b401895` |
| port skew | within 55.6 ps of the mean arrival | 123.9 ps at SS, 179 of 1,278 port registers: not met | `signoff-b401895` |
| data slew | at most 320 ps | 64 pins over at SS (worst 374 ps at a lookup scan input), 35 at TT and 44 at FF (clock gate test enables): not met | `signoff-b401895` |
| macro clock lead | at least 45 ps at FF | -33.8 ps at `u_fifo.g_bank[2]` wclk (the FIFO banks, both microcode stores and the adjacency table are short); hold at their inputs rests on hold buffers, -3.7 ps at `g_bank[8]`: not met | own check (clock report) on `signoff-b401895` |
| port budgets | hdr_ 450/550, res_ 500/500, s_axi_ 1,000 ps | in the SDC; see port skew | `signoff-b401895` |
| SLVT share | at most 35% of cells | 1.2% of 58,537 standard cells | own check |
| idle power over workload power | at most 15% | 15.0% (3.265 over 21.762 mW): not met, at the limit | own check |
| static IR drop | at most 3% per rail | 2.56% (17.9 mV) in the workload (estimate) | `signoff-b401895` |
| placement density (plan's definition) | 52% | 52.3% on the scan netlist; sign-off reads 73.5% with the macros on the final layout | `make check-floorplan`, `signoff-b401895` |
| instances | about 50,000 | 58,537 placed standard cells and 14 memories, fill left out; 40,992 synthesized logic cells | `signoff-b401895` |
| global route | no overflow | no overflow on M2 to M7 | `signoff-b401895` (grt stage) |
| detailed route | no marker, no short, no open | 0 markers at iteration 6, in 1 h 51 min; routing, DRC and LVS pass | `signoff-b401895` |
| power in the workload | reported | 90.1 mW, 67.9 mW of it in the macros (estimate) | `signoff-b401895` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | `signoff-b401895` |
| mutants | 85% of 30, 70% of 20 | 96.7% and 95.0% | `signoff-b401895` |

The configuration's `cells = 100000` is a ceiling on the synthesized netlist, set at twice the specification's estimate because synthesis settings alone move the count by about half; it is not the estimate.

The same commit gave another layout in `signoff-765b8cd` (setup -36.8 ps, hold -52.7 ps, port skew 117.2 ps): every stage script and thread count is the same, so some stage before the route does not repeat exactly on this machine, and which one is not yet found.

## Status

Closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`) and the review table with a covering run for each finding. The outline for RTL freeze is proposed in the plan (core 138.78 um by 196.56 um).
- The full-size RTL with 24 locators, the microcode with its assembler, the reference model and the twelve-run testbench, passing on the RTL with coverage and mutants. No port reaches a unit clock gate's enable.
- Constraints for `func` and `shift`, and the flow from RTL to GDS (eight balanced scan chains, the clock tree, the hold stage, global and detailed route, fill, extraction, GDS), all driven by make from committed files. `make signoff` builds it from an empty `build/` in a clean checkout and runs the whole sign-off and the own checks in one invocation (`signoff-b401895`, 2 h 39 min on this machine, after 5 h 0 min for `signoff-765b8cd`). The GDS stream (`flow/gds.py`) refuses both bad cases.

- The closure fixes of `runs/flow_closure.rst` (commits f18e43f and 765b8cd): both FIFO columns facing east, the memory grid's M5 stripes 2 um off the pin edge, clones of spread clock gates before the tree, stronger macro clock gates, hold repair in `shift` as well as `func`, slew repair with `scan_en` free, and the 30 constant outputs and four ignored address bits listed with the interface's reasons.
- The hand-off views (`make views`, commit 20fde5f): LEF, netlist, GDS, and a SPEF and a Liberty model at each of SS, TT and FF, each corner in a session of its own, and the constraints of each mode at each corner with plain values, each read back with the same six worst slacks. `make integrator-check` places the block in a small top and times every port against the budgets of `doc/integration.rst`, and its bad cases and the bad SDC cases fail. They were built from a copy of the `final-f18e43f` database, so the views of a signed-off block are still to be made and committed.
- The four-state reset simulation runs on the final netlist as well as on the RTL (`make reset-x-netlist`), and fails on its bad case in simulation.
- The second revision, `tuatara_npe_eco`: its specification and plan sections, reviewed from the requirements, plan and specification alone (twelve findings, each fixed and in the review table); its RTL as a patch to a copy of the frozen RTL (`make eco-rtl`); and its bench (`make eco-bench`, 19 runs pass, the base runs' outputs equal the base RTL's; 17 of 18 hand mutants caught), recorded in `runs/eco_revision.rst`. The integration notes are in `doc/integration.rst`.

Open (each is a row in `signoff/pending`):

- What `signoff-b401895` leaves open, each with its cause as read (`runs/flow_closure.rst`): setup -78.1 ps into the output assembly registers after 1 ns of lane logic; hold -70.7 ps and port skew 123.9 ps, both from the ungated port subtree behind the tree builder's 32-buffer delay chain and the early output-stage gate clones; data slew at 64 pins (lookup scan hops and the test enables of the gate clones, whose `scan_en` net runs 33 um from its last buffer); the macro clock lead; idle power at 15.0%. The causes have fixes at the tree stage that are not written yet; the timing ECO below closes them on the routed block instead.
- The timing ECO on the routed database (`make eco-clock eco-ports eco`, recorded in `runs/flow_closure.rst`, sections "Timing ECO on the routed block" and "ECO route: three forms tried") is not in the chain of `make signoff`. Its passes move the port registers' clocks into the window, remove 49 dead clock buffers, delay the output assembly gates for setup, repair port hold in `shift` at both corners, and repair slew, setup and hold, each routing only the nets that it changes in a scratch session. The failures of its first signed-off layout all over the block (6,914 routing and 13,637 DRC violations, 38 LVS shorts) came from `extract_parasitics`, which re-encodes every wire of the database it reads, in a session that then wrote its database; extraction now runs in a session of its own. On the block of `signoff-b401895` the three passes (run `eco-2615fae`, 39 minutes) gave setup -3.9 ps, port skew within the window, idle power 13.5%, data slew at 25 pins and hold -20.6 ps at FF (port paths), with LVS passing, but 151 corner-spacing violations in routing and 46 in DRC, all at nets that its scratch route laid against held wires, which its router does not check (`signoff-eco-2615fae`, nothing recorded). The final layout therefore stays that of `signoff-b401895`.
- The flow's hold stage times hold at the fast corner only, so port hold in `shift` at the slow corner is left to the ECO's port pass.
- The second revision is synthesised (`make eco-synth`), and its logical ECO on the base's final netlist (90 cells added, 27 removed, 10 pins reconnected) is proved equal to its synthesis (`make eco-proof`, commit 5201173). Its physical ECO stage (`make eco-route eco-final eco-gds eco-signoff`) and sign-off configuration `signoff/tuatara_npe_eco.toml` with `[frozen]` exist (commit 31ed9f1). On a copy of the `signoff-765b8cd` base it placed the 90 cells with no base cell moved, left -34.3 ps at the `hdr_ready` register on placement estimates, and its route ended at 1 marker after three rounds, so no revision layout is finished, signed off or taken into views, and release 1.0 is not made.
- The revision's design description now gives every bench run `+revision=eco` and lists the reserve runs beside the base runs; no revision layout has been signed off, so the hand-off views of both revisions, `[[rebuilt]]` entries and release 1.0 are still to come.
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
| `make eco-clock`, `eco-ports`, `eco` | the timing ECO on the routed database, in three passes (`5_3_clock.odb`, `5_3_ports.odb`, `5_3_eco.odb`), outside the chain of `make signoff` |
| `make gds`, `make views`, `make picture` | the GDS, the hand-off views in `build/views/`, the routed layout picture |
| `make signoff` | everything to GDS, then the whole `signoff run` and the project's own checks |
