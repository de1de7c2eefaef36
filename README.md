# Tuatara-NPE

Tuatara-NPE is the SRv6 function executor of one packet pipe of a provider edge router ASIC. It takes a 512-bit header window and 64 bits of metadata from the parser, looks the destination up among the local SIDs, runs the SID's behavior (End, End.X, End.T, End.DT4, End.DT6, End.DX4, End.DX6, End.B6.Encaps.Red, with the NEXT-C-SID flavor) in one of two microcoded lanes, and returns the edited window with an edit descriptor, a 96-bit forwarding result and the metadata, or sends a chained header round again. Tables and microcode load over AXI4-Lite. The block is `tuatara_npe`, flat in ASAP7 at 900 MHz, with 14 SRAM macros.

![routed layout](runs/flow_route.png)

The final layout of the base, run `lay-6fbcef7`: memories by name, flops coloured by unit (other cells grey), and the pins as marks on the die edge (drawn by `flow/block_picture.py`, the script behind `make picture`). Its placed layout (written by the placement stage with `flow/picture.py`) is `runs/flow_place.png`.

The lane drops a header whose SRH is inconsistent (last entry above extension length / 2 - 1, or segments left above last entry + 1) with code 8, after the hop-limit check of End, End.X, End.T and End.B6.Encaps.Red, as RFC 8986 section 4.1 orders it (commit 685f952: header condition 14 and the microcode). The revision's `hdr_ready` falls when the free FIFO entries, not the free credits, fall to the reserve (`eco/reserve.patch`). The testbench checks both (`runs/checks.rst`).

The base, `tuatara_npe`, is laid out for this RTL from an empty `build/` (run `lay-685f952`, to the reroute stage) and, with the macro clock pass of commit 6fbcef7 and the stages after it, gives SIGNOFF PASS in run `lay-6fbcef7`: 29 checks, setup +4.0 ps at SS and hold +3.0 ps at FF. The ECO route of its repair pass repeated two markers round after round, which the reroute stage mends by moving the cells at them and routing their neighbours again; the macro clock pass gives the FIFO gates that hung at the far ends of one long tree net a driver of their own, which brings the worst FIFO memory clock from 55.2 ps after the mean leaf at FF to 18.3 ps after it (`runs/flow_closure.rst`, sections "The current RTL from an empty build", "Mending the repeated markers" and "The FIFO memories' clock lead"). Every own check passes but the clock report at FF (the pending row `clock_tree`: -18.3 ps against 45 ps ahead). The committed views under `views/tuatara_npe` are this layout's.

The revision, `tuatara_npe_eco`, is built on that base by a physical ECO (run `eco-lay-6fbcef7`) and gives SIGNOFF PASS: 30 checks, setup +3.8 ps at SS and hold +3.0 ps at FF, 175 cells added and none moved, at commit 6befbad with its views committed in 1833274. The FIFO keeps its entry count in a register that loads one up or one down from itself, so the dispatch's late pop only steers it (commit 582b326); the ECO's change list places every new flop, each on a leaf of its own clock, and the route step starts only after the patched netlist is proved (`runs/eco_revision.rst`, section "Third form"). Its own checks pass but the clock report at FF, as on the base. The committed views under `views/tuatara_npe_eco` are this layout's.

**Neither revision is signed off.** The design is signed off when one `make signoff` from a clean checkout gives SIGNOFF PASS at every level and the project's own checks pass. In both runs above the own clock report fails at FF (the macro clock lead, -18.3 ps and -18.2 ps against 45 ps ahead, pending row `clock_tree`), and no single `make signoff` from a clean checkout has been run ("Status", under "Open"). The SIGNOFF PASS of each run stands as the command gave it.

## Targets and results

The base's figures come from run `lay-6fbcef7`: `make final gds views` from an empty `build/` on the RTL of commit 685f952 (run `lay-685f952`: the stages to the repair pass with the flow of commit e1d7f05, the reroute stage from commit 86d9b0e), continued from the reroute stage's database by the macro clock pass of commit 6fbcef7 and the stages after it, whose scripts did not change; the views copied under `views/tuatara_npe`, then `signoff run signoff/tuatara_npe.toml --record`, `make own-checks` and `make integrator-check VIEWS_DIR=views/tuatara_npe` with the views of commit d6f761a (`runs/flow_closure.rst`, sections "The current RTL from an empty build" and "The FIFO memories' clock lead"; `runs/signoff.csv`).

The revision's column comes from run `eco-lay-6fbcef7`: `make eco-gds eco-views` on the final layout of `lay-6fbcef7` with the patch and ECO scripts of commit 6befbad, the views copied under `views/tuatara_npe_eco` (commit 1833274), then `signoff run signoff/tuatara_npe_eco.toml --record` with the variables of `make eco-signoff`, `make eco-own-checks` and `make integrator-check VIEWS_DIR=views/tuatara_npe_eco` (`runs/eco_revision.rst`, section "Third form"; `runs/signoff.csv`).

Setup is judged at the slow corner (SS, 0.63 V, 100 C) and hold at every corner, with scan flops, clock gates, 5% OCV, 33 ps setup and 10 ps hold uncertainty. Figures that touch the SRAMs rest on their typical-only views and are estimates.

| target | required | `tuatara_npe` | `tuatara_npe_eco` |
|---|---|---|---|
| sustained rate | at least 450 Mpps | 450.0 Mpps over whole periods of both lanes: results 200 to 2,398 of bench `test=workload` leave 4,396 cycles apart, two cycles a result (commit 722a16c, result edges printed by a scratch copy of the testbench) | 450.0 Mpps (the same run on the patched RTL with `+revision=eco`, the same result edges) |
| latency, one header, four-instruction behavior | at most 16 cycles | 15 cycles | 15 cycles |
| clock | 900 MHz (1.111 ns) at SS with OCV | +4.0 ps at SS: met | +3.8 ps at SS: met |
| hold (10 ps uncertainty) | no violation at any corner | +3.0 ps FF, +4.7 ps SS, +11.4 ps TT, both modes: met | +3.0 ps FF, +4.7 ps SS, +11.4 ps TT, both modes: met |
| clock slew | at most 60 ps at TT | 43.6 ps: met | 53.2 ps: met |
| port skew | within 55.6 ps of the mean arrival | 47.8 ps at SS: met | 47.9 ps at SS: met |
| data slew | at most 320 ps | 315.3 ps at FF at a clock gate's scan enable (`_66711_`): met | 315.3 ps at the same pin: met |
| macro clock lead | at least 45 ps at FF | -18.3 ps at `u_fifo.g_bank[4]` rclk (-55.2 ps at `u_fifo.g_bank[2]` before the macro clock pass); memory inputs hold +7.8 ps or more: not met | -18.2 ps at `u_fifo.g_bank[4]` rclk: not met |
| port budgets | hdr_ 450/550, res_ 500/500, s_axi_ 1,000 ps | in the SDC; met; on the committed views at a top, 8 of 8 budgets met at SS, TT, FF | the same |
| SLVT share | at most 35% of cells | 1.7% of 59,692 | 1.7% of 59,842 |
| idle power over workload power | at most 15% | 14.1% (2.990 over 21.243 mW) | 14.1% (2.999 over 21.305 mW) |
| static IR drop | at most 3% per rail | 2.37% (16.6 mV, estimate) | 2.37% (16.6 mV, estimate) |
| placement density (plan's definition) | 52% | 52.3% on the scan netlist; sign-off reads 73.9% with the macros | sign-off reads 74.0% |
| instances | about 50,000 | 59,692 placed standard cells and 14 memories, fill left out; 41,045 synthesized logic cells | 59,842 and 14 memories; 41,187 synthesized logic cells |
| detailed route | no marker, no short, no open | 0 markers by itself at iteration 6, the ECO routes clean; routing, DRC, LVS pass | the base's wires kept, 303 changed nets routed clean by the ECO route; routing, DRC, LVS pass |
| ECO size | at most 300 cells added or moved | (base) | 175 added, 0 moved, 25 removed |
| frozen | clock tree, pins, pin order, outline; macros and grid | (base) | `frozen` passes (the four reserve flops and the seven entry-count flops are the listed new sinks); own compare: 14 macros and 61,667 grid shapes as in the base |
| equivalence | final netlist against its synthesis | 11,355 registers, 747 outputs, 1,841 macro inputs | 11,366 registers, 747 outputs, 1,841 macro inputs |
| power in the workload | reported | 89.5 mW (estimate) | 89.6 mW (estimate) |
| coverage | 90% of lines and branches | 99.7%, 99.3% | 99.7%, 99.4% |
| mutants | 85% of 30, 70% of 20 | 100%, 100% (`lay-6fbcef7`) | 100%, 100% (`eco-lay-6fbcef7`) |

The configuration's `cells = 100000` is a ceiling on the synthesized netlist, set at twice the specification's estimate because synthesis settings alone move the count by about half; it is not the estimate.

## Release 1.0

Release 1.0 is commit d14a269: both revisions' layouts of that commit (`signoff-d4d2279` and `signoff-eco-810010f`, of the RTL before the SRH drop and before the reserve of free entries), their hand-off views under `views/` (LEF, Liberty at SS, TT and FF, SDC for each mode and corner, each generated by `make views` or `make eco-views` and compared with the rebuilt ones by sign-off's `rebuilt` check), and `doc/integration.rst`. `signoff run --release` passes on the base (`release-b237eda`) and on the revision (`release-eco-19bd03d`). What the release does not have: one `make signoff` from a clean checkout that builds both revisions (its chain is about 8 hours on this machine), and the macro clock lead, which the own clock report fails on both.

## Status

Closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`) and the review table with a covering run for each finding. The outline for RTL freeze is proposed in the plan (core 138.78 um by 196.56 um).
- The full-size RTL with 24 locators, the microcode with its assembler, the reference model and the twelve-run testbench, passing on the RTL with coverage and mutants. No port reaches a unit clock gate's enable.
- The inconsistent-SRH drop (code 8) in the lane, the microcode, the model and the bench: 99 directed headers in `test=behaviors` over the seven End forms, 40 of which drop with code 8 and fail on the RTL before the change, and a share of inconsistent headers in the random traffic. `make function` on commit 2e71369: bench 12 of 12, coverage 99.66% of lines and 99.33% of branches, mutants 30 of 30 and 20 of 20 (`runs/checks.rst`).
- The revision's reserve counted in free FIFO entries: the patch, the interface's rule with two new worked tables, and the reserve runs that check them edge by edge, the fill of min(64, 71 - reserve) headers and the case of 56 transit headers at a reserve of 15 (which fell at 49 before). The FIFO keeps its entry count in a register that loads one up or one down from itself (commit 582b326), which the bench checks against the pointers at every edge (`make eco-entries-check-bad` shows that check failing on a count without the pops). `make eco-bench` passes 19 of 19 with the base's port digests, and the revision's sign-off run on the current base, `eco-lay-6fbcef7`, passes the function checks (bench, coverage 99.7% and 99.4%, mutants 30 of 30 and 20 of 20, and the layout checks).
- The macro models' clock-edge check in its first form, with unknown bits tested by a reduction XOR: the reset check's `$isunknown` of a 7-bit concatenation read stale bits in Icarus 13.0 once any message had been written, and that, not the design, left control outputs unknown. `make reset-x` passes on the RTL and on the base's final netlist of `lay-6fbcef7` (in both the models report all 14 macros at the first three edges of power-up, while their enables are still unknown, before the unit resets act, and never after), `make reset-x-bad` and `make reset-x-netlist-bad` fail at 402 edges, and `make models-check-bad` shows each model reporting an unknown enable (`runs/checks.rst`, section "Unknown outputs in the reset simulation"). On that final netlist scan shift passes (8 chains, 1,673 edges; both bad cases fail) and sign-off's `gatesim` passes 24 of 24.
- Constraints for `func` and `shift`, and the flow from RTL to GDS (eight balanced scan chains, the clock tree, the hold stage, global and detailed route, the timing ECO, fill, extraction, GDS), all driven by make from committed files. The GDS stream (`flow/gds.py`) refuses both bad cases.
- The closure fixes of `runs/flow_closure.rst` and the timing ECO in the chain of `make signoff`: clock pass, port pass, repair pass with margins, each routing only its changed nets with every other wire kept, threshold-voltage swap passes, the port-clock pass (a buffer in front of a port register still early at SS), then the routed last-violation passes (with a buffer for a slew that `repair_design` leaves).
- The revision on the current RTL and base: SIGNOFF PASS in `eco-lay-6fbcef7` on the final layout of `lay-6fbcef7` (30 checks; the figures above), its own checks passing but the clock report, its views committed under `views/tuatara_npe_eco` and `make integrator-check VIEWS_DIR=views/tuatara_npe_eco` meeting 8 of 8 budgets at SS, TT and FF. On its way the ECO's tools were mended: the late-input expansion builds only new logic cells twice, every new flop enters the change list on a leaf of its own clock, and the route step starts only after `make eco-proof` passes (`runs/eco_revision.rst`, section "Third form"). On the final netlist `reset-x-netlist`, `scan-shift` and sign-off's `gatesim` pass.
- The ECO route step (`flow/eco_route.tcl`): only the changed nets are routed, in a scratch session that holds the other wires near them as regular nets with FIXED wiring, and each round is checked by the router's own check of the block. In run `local-e1d7f05` the base's clock, port and repair passes routed 39, 672 and 2,823 nets clean in 2, 2 and 5 rounds (994 s, 686 s and 3,240 s, against 1 h 52 min for the whole-block route before), no other net's wiring changed, and the base ends SIGNOFF PASS with routing, DRC and LVS passing (`runs/flow_closure.rst`). Twelve forms were tried before it.
- `tuatara_npe` on the current RTL: SIGNOFF PASS in `lay-6fbcef7` (29 checks; the figures above), laid out from an empty `build/`; its own checks pass but the clock report (below); its views are committed under `views/tuatara_npe`, and `make integrator-check VIEWS_DIR=views/tuatara_npe` meets 8 of 8 budgets at SS, TT and FF. Earlier, on the RTL before the SRH drop: SIGNOFF PASS in `signoff-d4d2279` and with the release bars in `release-b237eda`.
- The macro clock pass (`flow/eco_macro_clock.tcl`, `make macro-clock`) after the reroute stage: a macro gate whose memory's clock is more than 30 ps after the mean leaf at FF gets a driver of its own, driven from the net above its tap, where the paths into its memory keep 80 ps of setup at SS. In `lay-6fbcef7` it moved four FIFO gates onto three buffers, and the worst FIFO memory clock came from 55.2 ps after the mean leaf at FF to 18.3 ps after it (`runs/flow_closure.rst`, section "The FIFO memories' clock lead").
- The reroute stage's mend of repeated markers (`flow/eco_route_mend.tcl`): after three rounds, the cells at each marker left move to the nearest place with free sites beside them and the nets near it are routed again; in `lay-685f952` it moved five cells and routed 156 nets clean in two rounds (`runs/flow_closure.rst`, section "Mending the repeated markers").
- The second revision, `tuatara_npe_eco`: specification and plan sections, reviewed (twelve findings, each fixed and in the review table); RTL as a patch to a copy of the frozen RTL (`make eco-rtl`); bench (`make eco-bench`, 19 runs; 18 of 18 hand mutants caught, the last by a bound checker that only `make eco-bench` compiles); synthesis and logical ECO (`make eco-synth`, `eco-proof`); the physical ECO on the signed-off base (`make eco-gds`: change list, base hold buffer taken out, Shannon expansion of the late input, hold at one corner, route (of the whole block in `signoff-eco-810010f`; of the changed nets alone since commit 9dc7648), swaps, final stage); its views; SIGNOFF PASS with every own check but the clock report, first in `signoff-eco-810010f` and now in `eco-lay-6fbcef7`. Its sign-off description carries the base's twelve bench runs (the most a bench may have) and its seven reserve runs as an extra bench, which counts for coverage and mutants but not at a release.
- Hand-off: `make views` and `make eco-views` build GDS, LEF, Liberty at SS, TT and FF (one corner a session, the flop libraries read as the flow reads them), netlist, SPEF for each corner and plain SDC for each mode and corner; LEF, Liberty and SDC are committed under `views/`; `make integrator-check` loads them at a small top and meets 8 of 8 port budgets at every corner for both revisions; `doc/integration.rst` is written from these runs.
- `make signoff` builds the base and runs `signoff` and the own checks on it, then builds the revision and runs `signoff` and its own checks on that (`make eco-signoff`, `eco-own-checks`, including `eco-frozen-check` and its bad cases).

Open (the first two are rows in `signoff/pending`):

- The macro clock lead (own clock report, row `clock_tree`): the FIFO memories' clocks arrive up to 18.3 ps after the mean leaf at FF in `lay-6fbcef7` (`u_fifo.g_bank[4]` rclk), against 45 ps ahead. The cause is the tree stage's choice of tap by the driver's arrival alone, which hung all nine FIFO gates on one 285 um net; the macro clock pass mends it on the routed database where the setup into a memory allows, and bank 4's inputs have 64.7 ps of setup at SS, less than a move takes. The memory inputs hold on hold buffers (+7.8 ps or more at FF).
- Placement density (row `utilization`): 52.3% by the plan's definition on the scan netlist, 73.9% as sign-off reads it with the macros in `lay-6fbcef7`.
- One clean `make signoff` from an empty `build/`, in one invocation, for both revisions: not run. Synthesis to global route took 50 min in `lay-685f952` and its detailed route 2 h 19 min on a shared machine; with the timing ECO (about 2 h), the macro clock pass (1 h 14 min in `lay-6fbcef7`, most of it its five route rounds), views, sign-off and own checks, the base takes about 7 h, and the revision's chain, sign-off and own checks come on top (about 1 h 45 min in `eco-lay-6fbcef7`), which is more than a working session here holds with room to record the result. The layouts above were made in stages from databases kept between sessions, each stage rerun only when its inputs' content changed.
- Mutants: a second draw on the revision (`--seed 2`, on the patch before the count register) catches 28 of 30 and 19 of 20 after two new bench checks. Its three survivors (10, 17 and 90) change no port behaviour by the reasoning and digest runs of `runs/checks.rst` (section "Survivors of the second revision draw"), which sign-off's own proof does not settle. The revision's strobe check reaches inside `dut`, so it runs in `make eco-bench` and not in sign-off (`runs/eco_revision.rst`); the mutant 107 check relies on the phase in which this traffic leaves free table cycles.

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
| `signoff/` | sign-off configurations of both revisions, the locked limits and the list of open items |
| `eco/` | the revision: its RTL patch and the scripts of its logical and physical ECO |
| `views/` | the committed hand-off views of both revisions (generated) |
| `runs/` | the run table and the records of runs that decided something; `runs/trials/` holds the scripts of trial runs that make does not call |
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
| `make eco-clock`, `eco-ports`, `eco`, `reroute`, `macro-clock`, `swap-func`, `swap-shift`, `port-clock`, `fix`, `hold-fast`, `hold-slow` | the timing ECO on the routed database: three passes, the route of the repair pass's changed nets, the macro clock pass, the swap passes, the port-clock pass and the routed last-violation passes (`5_3_*.odb` to `5_7_hold_slow.odb`), in the chain of `make signoff` |
| `make gds`, `make views`, `make picture` | the GDS, the hand-off views in `build/views/`, the routed layout picture |
| `make integrator-check` | the views loaded at a small top, one corner a session, against the port budgets (`VIEWS_DIR=build/eco/views` for the revision) |
| `make eco-rtl`, `eco-bench`, `eco-synth`, `eco-proof` | the revision's patched RTL, its bench (19 runs), its synthesis and the proof of its logical ECO; `make eco-entries-check-bad` shows the bench's entry-count check failing on a bad count |
| `make eco-route`, `eco-hold`, `eco-swap`, `eco-final`, `eco-gds`, `eco-views` | the revision's physical ECO on the base's final layout, its stream and its views in `build/eco/views/` |
| `make eco-signoff` | the revision's `signoff run` and its own checks (`eco-own-checks`) |
| `make signoff` | everything to GDS, the whole `signoff run` and the project's own checks, then `make eco-signoff` |
