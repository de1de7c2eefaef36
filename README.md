# Tuatara-NPE

Tuatara-NPE is the SRv6 function executor of one packet pipe of a provider edge router ASIC. It takes a 512-bit header window and 64 bits of metadata from the parser, looks the destination up among the local SIDs, runs the SID's behavior (End, End.X, End.T, End.DT4, End.DT6, End.DX4, End.DX6, End.B6.Encaps.Red, with the NEXT-C-SID flavor) in one of two microcoded lanes, and returns the edited window with an edit descriptor, a 96-bit forwarding result and the metadata, or sends a chained header round again. Tables and microcode load over AXI4-Lite. The block is `tuatara_npe`, flat in ASAP7 at 900 MHz, with 14 SRAM macros.

![placed layout](runs/flow_place.png)

**The design is not signed off.** The status below says what is closed and what is open.

## Targets and results

Figures come from commit 6ab5b25 (RTL of 70b24df, bench of 85b5bde). The bench figures are from `signoff run signoff/tuatara_npe.toml --only design,bench,coverage,mutants`; the layout figures are from `make place` (run `flow-place` in `runs/runs.csv`), before the clock tree, at the slow corner with scan flops, clock gates, 5% OCV and 33 ps setup uncertainty.

| target | required | measured | source |
|---|---|---|---|
| sustained rate | at least 450 Mpps | 450.1 Mpps | `test=workload` |
| latency, one header, four-instruction behavior | at most 16 cycles | 15 cycles | `test=latency` |
| clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C with OCV | WNS -10.9 ps, TNS -172 ps, ideal clocks, placed | `flow-place` |
| hold (10 ps uncertainty, FF too) | no violation | not measured: no clock tree in the flow yet | `runs/cts_trial.rst` |
| port budgets | hdr_ 450/550, res_ 500/500, s_axi_ 1,000 ps | in the SDC; `signoff --early` sdc and constrained pass | `make early` |
| SLVT share | at most 35% of cells | 0.2% (74 cells) | `flow-place` |
| idle power over workload power | at most 15% | 10.0% estimated on the placed database (placement parasitics, no clock tree) | `make idle-power`, `runs/checks.rst` |
| static IR drop | at most 3% per rail | not measured: not routed | |
| placement density (plan's definition) | 52% | 52.2% on the scan netlist; 57.0% placed; 67.9% with the macros | `make check-floorplan` |
| instances | about 50,000 | 42,263 synthesized; 53,398 placed (5,465 taps and end caps, 5,686 buffers) | `flow-place` |
| signal layers | M1 to M7 | M2 to M7 set; nothing above M7 | `make check-floorplan` |
| coverage | 90% of lines and branches | passes | signoff coverage |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | signoff mutants |

## Status

Closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`) and the review table with a covering run for each finding.
- The full-size RTL with 24 locators (the count nearest 50,000 instances), the microcode with its assembler, the reference model and the twelve-run testbench, passing on the RTL. The first ten runs also passed on the synthesized netlist from three random starts and from all ones. Coverage and mutants pass.
- Constraints for `func` and `shift`, the flow through placement with eight balanced scan chains, and the floorplan and scan check. `signoff run --early` on the placed database passes lock, placement taps, sdc, constrained and exceptions.

Open (each is a row in `signoff/pending`):

- Clock tree, routing, GDS and the whole sign-off run. The first clock-tree trial (`runs/cts_trial.rst`) showed that the unit clock gates' enables, which start at `hdr_valid`, `rst_n` and `res_ready`, miss setup by up to 372 ps once the tree exists, and that the gated subtrees differ by up to 470 ps. The RTL and tree changes that follow are listed there. `flow/cts.tcl` and `flow/route.tcl` are written; the route script has not been run, and neither is in make yet.
- The recirculation decision in the output unit is the block's longest register path (`runs/flow_notes.rst`). The floorplan keeps the plan's stripes, but lanes 0 and 1 mix across the east half instead of splitting north and south, and a five-iteration global route estimate shows 1,435 overflows.
- The project's own scripts for scan shift, SLVT share, clock skew and insertion delay, and the idle-power ratio are written (`scripts/checks.mk`), each with bad cases. Scan shift, SLVT share and the idle-power estimate pass on the placed database; the clock report fails until the flow builds a tree, and none has run on a final netlist. They are not in CI.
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

This is what `.ci/run` calls. It assembles and checks the microcode, runs the four-state reset simulation, runs `signoff run signoff/tuatara_npe.toml --only lock,design,bench,mutants`, builds the flow through placement, holds the placed design to the floorplan and scan targets (and shows that check failing on bad inputs), and runs `signoff run --early` on the placed database. `make place` alone builds the placed database. Results go to `build/`, which should be a link to a scratch folder.
