# Tuatara-NPE

Tuatara-NPE is the SRv6 function executor of one packet pipe of a provider edge router ASIC. It takes a 512-bit header window and 64 bits of metadata from the parser, looks the destination up among the local SIDs, runs the SID's behavior (End, End.X, End.T, End.DT4, End.DT6, End.DX4, End.DX6, End.B6.Encaps.Red, with the NEXT-C-SID flavor) in one of two microcoded lanes, and returns the edited window with an edit descriptor, a 96-bit forwarding result and the metadata, or sends a chained header round again. Tables and microcode load over AXI4-Lite. The block is `tuatara_npe`, flat in ASAP7 at 900 MHz, with 14 SRAM macros.

![routed layout](runs/flow_route.png)

The routed block (M2 to M7, from run `route-bcd5006`); the placed layout is `runs/flow_place.png`.

**The design is not signed off.** The status below says what is closed and what is open.

## Targets and results

Layout and sign-off figures come from commit f5a9fec (the RTL of 2921632): a clean `make signoff` whose placement, tree and hold stages repeated the figures of 2d259fe, global route at c8cfcd5, detailed route at bcd5006, and the first whole sign-off run on the routed block (`signoff-f5a9fec`, both modes, `runs/signoff.csv`); the runs are named in `runs/runs.csv`. The whole run repeated the bench, coverage and mutant figures. Figures after the tree or the hold stage are from `make cts` and `make hold` with placement parasitics. Setup is judged at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner, with scan flops, clock gates, 5% OCV, 33 ps setup and 10 ps hold uncertainty.

| target | required | measured | source |
|---|---|---|---|
| sustained rate | at least 450 Mpps | 450.1 Mpps | `test=workload` |
| latency, one header, four-instruction behavior | at most 16 cycles | 15 cycles | `test=latency` |
| clock | 900 MHz (1.111 ns) at SS with OCV | -62.1 ps on the extracted layout, 85 endpoints: not met (+2.3 ps after the tree, -10.65 ps at global route) | `signoff-f5a9fec`, `runs/flow_route.rst` |
| hold (10 ps uncertainty) | no violation at FF | -6.8 ps in `func` (15 endpoints) and -26.3 ps in `shift` on the extracted layout: not met (+3.8 ps after the hold stage, 4,145 hold buffers) | `signoff-f5a9fec`, `hold-2d259fe` |
| macro clock lead | at least 45 ps at FF | -6.2 to 44.4 ps: not met | `make clock-report` |
| port budgets | hdr_ 450/550, res_ 500/500, s_axi_ 1,000 ps | in the SDC; ports within -31 to +34 ps of the mean leaf at FF | `make early`, `make clock-report` |
| SLVT share | at most 35% of cells | 1.0% of 55,647 cells on the final layout | `checks-f5a9fec` |
| idle power over workload power | at most 15% | 13.8% (2.570 over 18.561 mW) on the final netlist with extracted parasitics | `checks-f5a9fec` |
| static IR drop | at most 3% per rail | 2.35% (16.5 mV) in the workload | `signoff-f5a9fec` |
| placement density (plan's definition) | 52% | 52.3% on the scan netlist; 68.0% with the macros | `make check-floorplan` |
| instances | about 50,000 | 42,355 synthesized cells | `flow-place-2921632` |
| global route | no overflow | no overflow on M2 to M7, 907,938 um | `grt-c8cfcd5`, `runs/flow_route.rst` |
| detailed route | no marker, no short, no open | 97 markers and 23 shorts at the pins of two FIFO banks, no opens; DRC 8, LVS 16 shorts: not met | `route-bcd5006`, `signoff-f5a9fec` |
| power in the workload | reported | 86.8 mW, 67.9 mW of it in the macros | `signoff-f5a9fec` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | signoff coverage |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | signoff mutants |

## Status

Closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`) and the review table with a covering run for each finding. The outline for RTL freeze is proposed in the plan (core 138.78 um by 196.56 um).
- The full-size RTL with 24 locators, the microcode with its assembler, the reference model and the twelve-run testbench, passing on the RTL with coverage and mutants. No port reaches a unit clock gate's enable.
- Constraints for `func` and `shift`, and the flow from RTL to GDS (eight balanced scan chains, the clock tree, the hold stage, global and detailed route, fill, extraction, GDS), all driven by make from committed files. `make signoff` built it from an empty `build/` and ran the whole sign-off and the own checks, in three invocations: the router was limited, and the final stage split off, between them, and the new route stage's stamp was set by hand over the unchanged routed database (`runs/flow_route.rst`). The GDS stream (`flow/gds.py`) and the hand-off views (`make views`: LEF, Liberty one corner a session, netlist, SPEF, SDC) are written and were checked on the placed database, and the GDS stream refuses both bad cases.

Open (each is a row in `signoff/pending`):

- The first whole `signoff run` on the routed block (`signoff-f5a9fec`, both modes) ends in SIGNOFF FAIL. Open there: routing (97 markers, 23 shorts), DRC (8) and LVS (16 shorts), all at the pin edge of the FIFO banks `u_fifo.g_bank[5]` and `[6]`; setup (-62.1 ps, lookup-table paths) and hold (-6.8 ps in `func`, -26.3 ps in `shift`); clock slew (196.5 ps against 60) and data slew (115 pins at SS); and 30 constant outputs and four unread AXI address bits not yet listed with the specification's reasons. The pending list of that run still held thirteen rows whose checks passed; they are removed, so the run's verdict counts them as failures.
- The detailed router stops after iteration 6 (`runs/flow_route.rst`): its later iterations halve the markers every 20 to 25 minutes and could not end within a session. The timing ECO stage on the routed database (`make eco`) mends setup and hold on its own estimate (+0.17 ps, 30 hold buffers, 387 nets changed), but its detailed route rips up the whole block and was stopped (`runs/flow_route.rst`); it must route only the changed nets.
- The macro clock lead is short of 45 ps at the fast corner, and the memory inputs meet hold by buffers instead (`runs/flow_cts.rst`).
- Of the own checks, scan shift, SLVT share and idle power pass on the final layout (`checks-f5a9fec`); the clock report fails on the tree (macro lead), and the four-state reset simulation has run on the RTL only.
- The locked limits give a planned size of 100,000 cells, twice the specification's 50,000 instances (pending row `lock_cells`).
- Three mutants survive that no test at the ports can catch: a macro clock-gate enable held open, and two repeated table accesses that only delay a response.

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
