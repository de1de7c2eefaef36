run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
sizing-8,4b38a9e,synth,,,,,,4976,LOCATORS=8: 31476 cells
sizing-16,4b38a9e,synth,,,,,,5603,LOCATORS=16: 35479 cells
sizing-24,4b38a9e,synth,,,,,,6496,LOCATORS=24: 41588 cells
cts-trial-balanced,70b24df,cts,-482,,,,,,stopped after the tree: 259 delay buffers; 959 setup endpoints failing before repair
cts-trial-unbalanced,70b24df,cts,-219,-6683,-295,,,,-no_insertion_delay; after setup repair 6 endpoints failing; 12187 hold endpoints before hold repair; stopped
flow-place-16,4b38a9e,place,4.4,0,,,,6763,"first complete placement, RTL of the working tree with LOCATORS 16; core 135.00 x 196.56; density 46.5% at floorplan"
flow-place-scan-en-free,70b24df,place,-48.8,-3387,,,,8144,"scan_en released through timing repair; density 54.4% at floorplan, check failed; outline resized after"
flow-place-column-wall,70b24df,place,-35.7,-2516,,8744,,8116,"core 138.78 x 196.56; microcode stores closing the east FIFO column; overflow from a 5-iteration global route"
flow-place-routability,70b24df,place,-4.4,-140,,1859,,8105,"east FIFO column opened; timing and routability driven global placement"
flow-place-timing-only,70b24df,place,-11.0,-122,,1209,,,"timing driven global placement only; chains by placement stripes"
flow-place,70b24df,place,-10.9,-172,,1435,,8120,"chains by clock net (138 changes of clock net); 53398 instances; signoff --early PARTIAL with 5 checks passed"
checks-scan-shift,24371ca,place,,,,,,,"scan-shift PASS on 3_place.odb (stamp place.d3917fe74189ba95): 8 chains of 1416 and 1417 flops, 256 bits each; both bad cases fail"
checks-slvt-share,24371ca,place,,,,,,,"slvt-share PASS: 74 SLVT of 47919 standard cells (0.2%), limit 35%; swapped case 40.1% fails"
checks-clock-report-scratch,24371ca,cts,,,,,,,"clock-report on a scratch stock tree, not the flow's: macro clock pins 9.6 to 39.2 ps ahead of the mean clk leaf at FF against 45; fails"
checks-idle-power,24371ca,place,,,,,,,"idle-power PASS as an estimate: 1.053 of 10.520 mW (10.0%), placement parasitics, no tree; scratch tree 12.2%; swapped windows fail"
flow-place-2921632,2921632,place,-0.2,-0.2,,,,,"intake and res_valid on the free clock; 42,355 cells in the scan netlist; placement density 52.3% by the plan's definition; ideal clocks"
cts-dev-macro-gates-off,2921632,cts,-331.3,-127187,-754.9,,,,"dev run: macro gates taken off the tree and hung back on; FIFO bank clocks at 958 ps; abandoned"
cts-dev-axi-chain,2921632,cts,-80.0,-5717,-370.6,,,,"dev run: AXI delay chain removed, FIFO gates on a far tap"
cts-hold-stock-cells,2921632,cts,,,-184.4,,,,"hold repair with the HB cells barred made no pass in 30 minutes; stopped"
cts-2d259fe,2d259fe,cts,2.3,0,-90.9,,,,"tree, gate moves, setup and hold repair (two corners, AXI hold left out); remaining hold misses at scan-enable pins only"
hold-2d259fe,2d259fe,hold,,,3.8,,,,"fast corner alone: 441 endpoints repaired; 4,145 hold buffers in all; +5.0 ps at the memory inputs"
grt-dev-adjust-15,2d259fe,grt,,,,581,,,"dev global route on the tree database with 15% kept back on M4 to M7: 444 overflows on M6 over the east FIFO column"
grt-dev-adjust-m6-0,2d259fe,grt,,,,0,,,"same with M6 whole and M4 at 10%: no overflow, 5.7 minutes"
checks-clock-report-2d259fe,2d259fe,cts,,,,,,,"clock-report FAIL at FF: clk skew 111.1 ps, macro clock lead -6.2 to 44.4 ps against 45"
grt-7060c43,7060c43,grt,-94.6,-6336,,0,,,"global route and repair on the hold database; no overflow; 903,756 um of wire"
route-7060c43,7060c43,route,,,,,10824,,"detailed route not finished: 20,141 markers after the first pass, 3,173 after the first optimisation pass, 2,821 at 40% of the second"
ci-dry-7060c43,7060c43,ci,,,,,,,".ci/run on a clean clone with an empty HOME passed in 21 minutes"
route-7d39860,7d39860,route,,,,,167,,"detailed route on 12 threads, stopped with the session in the 4th optimisation pass: 20,141 / 3,173 / 2,226 / 167 markers after passes 0 to 3 (40, 64, 48, 24 minutes)"
ci-race-7d39860,7d39860,ci,,,,,,,"CI of 768b553 failed: make -j3 built the good and the bad reset runs into one vvp file at once; each now builds in its own folder; make -j3 check-ucode reset-x reset-x-bad check-gds-bad passed on a clean clone"
grt-c8cfcd5,c8cfcd5,grt,-10.65,-10.65,,0,,,"clean build; global route and repair on the hold database; one setup endpoint u_lookup.index[2]; 907,938 um of wire"
route-c8cfcd5,c8cfcd5,route,,,,,34,,"12 threads, no iteration limit: 20,160 / 2,984 / 2,238 / 129 / 103 / 98 markers after iterations 0 to 5 (1 h 55 min), then 98 / 50 / 50 / 34 after guides and stubborn-tile iterations 6 to 9; stopped in iteration 10, no database"
ci-dry-c8cfcd5,c8cfcd5,ci,,,,,,,".ci/run on a clean clone with an empty HOME passed in 31 minutes, at low priority beside the detailed route"
route-bcd5006,bcd5006,route,,,,,98,,"14 threads, -droute_end_iter 6: same markers per iteration as route-c8cfcd5, 98 after iterations 5 and 6 (1 h 56 min); database written; filler placement then stopped (DPL-0050, no RVT fillers), fixed by the final stage"
signoff-f5a9fec,f5a9fec,signoff,-62.1,,-26.3,,97,9021.7,"first whole signoff run on the routed block, both modes, 30 min, --record: SIGNOFF FAIL; open: structure, routing (97 markers at the FIFO pins), drc (8), lvs (16 shorts), slack, clocks (slew 196 ps), electrical (slew); passed: gatesim, equiv, rtl, crossings, placement, macros, grid, antenna, power (86.8 mW), ir (2.35%), corners, parasitics, bench, coverage, mutants"
checks-f5a9fec,f5a9fec,checks,,,,,,,"own checks after the whole sign-off run: scan shift PASS on 6_final.odb (8 chains, 11,334 flops); SLVT share PASS 1.0% of 55,647 cells; idle power PASS 13.8% (2.570 over 18.561 mW, extracted parasitics, typical corner); four-state reset PASS on the RTL; clock report FAIL at the fast corner (macro lead -6.2 ps at u_fifo.g_bank[7] wclk)"
eco-cf032be,cf032be,eco,-62.1,-4519,,,,,"timing ECO on 6_final.odb with the SPEF read back: 36 repair buffers, 47 resized cells, 30 hold buffers, setup +0.17 ps and hold +0.002 ps on the session's estimate, 387 nets to route again; the detailed route ripped up the whole block (1,116,135 markers at 30% of iteration 0) and was stopped; nothing kept"
ci-dry-1c75345,1c75345,ci,,,,,,,".ci/run on a clean clone with an empty HOME passed in 25 minutes, at lower priority beside the ECO run; later commits change records and docs only"
grt-f18e43f,f18e43f,grt,,,,0,,,"first global route on the mirrored east FIFO column and the new memory grid, before the tree changes: no overflow on M2 to M7, 901,351 um (907,938 um before); stopped during its repair to restart from the tree stage"
cts-f18e43f,f18e43f,cts,-4.3,-51.6,,,,,"tree with long leaf nets split (56 nets, 104 BUFx4) and ICGx4 macro gates: clock pins over 60 ps at the slow corner on the placement estimate 322 -> 5 (worst 64.3 ps at the function table's clock pin); a first try with bounded sink clusters, 50 ps characterisation and -balance_levels left 329 and was dropped"
hold-f18e43f,f18e43f,hold,,,7.0,,,,"func pass with a 12 ps margin (3,951 endpoints to mend), then a shift pass on the port paths with 40 ps, which found none: the flow times no path from s_axi_rready into u_csr.state in shift; 7,199 hold buffers in all"
grt2-f18e43f,f18e43f,grt,-98.0,-2938.9,,0,,,"global route after the new tree: no overflow, 903,220 um; setup -99.4 ps before repair, +20.1 ps on the repair's own estimate, -98.0 ps after the incremental route (u_lookup.length[12][0] to u_lookup.index[6], 164 ps of clock skew from the split leaves' 125 um feed nets)"
route-f18e43f,f18e43f,route,,,,,47,,"detailed route on 14 threads, -droute_end_iter 6, 2 h 38 min: 15,414 markers after iteration 0, 2,833, 2,061, 113, 50, 47, 47; all at the east column's pin face, in the mirrored read-data bands of banks 6 and 5 (y 121 to 127 and 151 to 155 um), 9 shorts"
final-f18e43f,f18e43f,final,-158.6,-5807.6,,,,,"final stage with the SPEF read back: setup -158.6 ps, u_lookup.length[12][0] to u_lookup.index[8]; placement density 66.8% of the free core with every placed cell on the final layout (52.3% on the scan netlist), 73.0% with the macros"
signoff-f18e43f,f18e43f,signoff,-158.6,,-160.7,,1,,"whole sign-off run, both modes, 32 minutes: SIGNOFF OPEN, 22 checks pass; routing 45 markers (9 shorts), DRC 1, LVS 5 shorts, clock slew 66.5 ps at 10 pins, port skew 60.7 ps at SS, data slew 110 pins at SS, IR 2.35%, 87.3 mW, mutants 96.7% and 95.0%"
checks-f18e43f,f18e43f,checks,,,,,,,"own checks on 6_final.odb: scan shift PASS (8 chains), four-state reset PASS on the RTL and the final netlist, SLVT share PASS 1.1% of 58,847 cells, idle power PASS 14.1% (2.682 over 18.966 mW), clock report FAIL at the fast corner (macro lead -36.1 ps at u_fifo.g_bank[8] wclk)"
cts-765b8cd,765b8cd,cts,-57.5,-91.4,,,,,"one make signoff in a clean checkout: 330 clones of 50 clock gates; 5 clock pins over 60 ps at SS on the placement estimate (worst 65.5 ps); worst setup the gating check of u_clocking.u_gate_lane1.u_icg"
grt-765b8cd,765b8cd,grt,-12.1,-19.5,,0,,,"no overflow, 912,943 um; setup -95.2 ps before repair; hold reads -143.4 ps into axi_clk only, the two-corner artefact"
route-765b8cd,765b8cd,route,,,,,0,,"east column facing east: 0 markers at iteration 7 (23,257, 3,619, 2,886, 57, 6, 4, 4, 0), 3 h 13 min on 12 threads, 803,607 um"
signoff-765b8cd,765b8cd,signoff,-36.8,-2035.7,-52.7,,0,,"whole make signoff in one invocation, 5 h 0 min: SIGNOFF FAIL, 22 checks pass; routing, DRC and LVS pass but their pending rows were stale; setup -36.8 ps (79 endpoints), hold -52.7 ps (rst_n to u_clocking.rst_q), clock slew 48.5 ps, port skew 117.2 ps, data slew 16 pins at SS, IR 2.50%, 90.1 mW; own checks: scan shift, reset-x RTL and netlist, SLVT 1.2% pass; clock report FAIL (macro lead -104.5 ps at g_bank[2] wclk, FF), idle power FAIL 15.0%"
record-765b8cd,765b8cd,signoff,-36.8,,-52.7,,0,,"whole signoff run --record on the signoff-765b8cd layout with the pending list of commit 6577be9: SIGNOFF OPEN, 25 checks pass; open slack, clocks, electrical; runs/signoff.csv written"
route-b401895,b401895,route,,,,,0,,"same stage scripts as route-765b8cd, other placement: 0 markers at iteration 6 (22,988, 3,693, 2,746, 69, 12, 12, 0), 1 h 51 min on 12 threads, 803,549 um"
signoff-b401895,b401895,signoff,-78.1,-5284.0,-70.7,,0,,"whole make signoff SIGNOFF_FLAGS=--record in one invocation from a clean checkout and an empty build/, 2 h 39 min: SIGNOFF OPEN, 25 checks pass; open slack, clocks, electrical; setup -78.1 ps (81 endpoints), hold -70.7 ps (rst_n to u_clocking.rst_q), clock slew 50.8 ps, port skew 123.9 ps, data slew 64 pins at SS, IR 2.56%, 90.1 mW; own checks: scan shift, reset-x RTL and netlist, SLVT 1.2% pass; clock report FAIL (macro lead -33.8 ps at g_bank[2] wclk, FF), idle power FAIL 15.0%"
eco-988b816,988b816,eco,-0.5,,,,,,"timing ECO in the chain on the route of signoff-b401895: clock pass 39 nets (49 dead clock buffers removed, ungated subtree 8 delay buffers up, early port gates and output assembly gates delayed), port pass (shift, both corners, 12 ps margin) nothing, repair pass 31 slew nets, setup repair to +19.6 ps, 38 hold buffers for 980 endpoints, 2,999 nets given new guides; 11 min in all"
reroute-988b816,988b816,route,,,,,2,,"whole block routed again from the ECO's guides, 14 threads, 1 h 57 min, peak 26.3 GB: 23,783, 3,936, 2,934, 69, 10, 5, 5, 2, 2 markers; 2 M6 shorts left over the policy table"
signoff-988b816,988b816,signoff,-10.5,-14.4,-3.0,,2,,"whole signoff run on that layout: SIGNOFF FAIL, 23 checks pass; setup -10.5 ps (2 endpoints), hold -3.0 ps at FF and -2.8 ps at SS in shift, port skew and clock slew pass, data slew 5 pins at SS, routing and LVS fail on the 2 shorts, DRC pass, IR 2.56%, 89.9 mW, 59,999 cells; own checks: idle power 13.9% PASS, clock report FAIL (macro lead -32.9 ps)"
signoff-4b4800b,4b4800b,signoff,,,,,49,,"last-violation passes after the route (func both corners 64 nets; FF alone 31 hold buffers 62 nets; SS alone 3 hold buffers 10 nets): SIGNOFF FAIL, 23 checks pass; slack and clocks pass in both modes; data slew 5 pins (0.349 ns); routing 49 corner spacings at scratch-routed nets and _05698_ open; DRC 14 corner-to-corner; LVS 1 open"
signoff-6127cb9,6127cb9,signoff,7.7,,-2.1,,193,,"make signoff SIGNOFF_FLAGS=--record in the same build, last-violation passes with the SS pass repairing slew (154 buffers, 364 nets routed in scratch) and routing unwired nets: SIGNOFF FAIL, 22 checks pass; setup +7.7 ps, hold -2.1 ps at FF (1 endpoint), port skew 56.5 ps (1 register), data slew 9 pins, routing 193 violations (188 corner spacings, 2 shorts), DRC 66 corner-to-corner, LVS 2 shorts, IR 2.57%, 89.9 mW, 60,214 cells; own checks pass but the clock report (macro lead -31.8 ps); runs/signoff.csv recorded"
reroute-058c3dd,058c3dd,route,,,,,0,,"ECO with per-corner SPEF and gate-arc flop libraries in every session, repair pass margins 30% slew / 25 ps setup / 10 ps hold, then the whole block routed again from the guides on the route of signoff-b401895: 19,755, 3,425, 2,678, 35, 7, 5, 5, 0 markers, 1 h 52 min, 14 threads, peak 26.4 GB"
signoff-058c3dd,058c3dd,signoff,5.7,,5.0,,0,,"swap passes (8 L to SL swaps for setup, nothing else), routed passes found nothing: SIGNOFF FAIL only on six stale pending rows (routing, drc, lvs, slack, clocks, electrical all clean)"
signoff-d4d2279,d4d2279,signoff,5.7,,5.0,,0,,"same layout, pending rows cleared: SIGNOFF PASS, 28 checks; hold +5.0 ps FF, +10.3 ps SS; IR 2.56%; 89.9 mW; 60,162 cells; own checks pass but the clock report (macro lead -33.6 ps at FF); runs/signoff.csv recorded"
release-b237eda,b237eda,signoff,5.7,,5.0,,0,,"signoff run --release on the layout of signoff-d4d2279 with the committed views of 60a5f09: SIGNOFF PASS, 30 checks (rebuilt 10 of 10, record 21 of 21), 39 min on -j 3 beside the revision's whole-block route"
eco-route-9b17b7f,9b17b7f,route,,,,,0,,"revision physical ECO on the final layout of signoff-d4d2279: 90 cells of the change list, base hold buffer hold13375 taken out, three Shannon rounds (new paths +18.6 ps at SS on placement estimates), hold passes at one corner (3 buffers at FF), whole block routed again: 25,115, 4,102, 2,901, 91, 7, 7, 0 markers, 1 h 49 min, 14 threads, peak 26.6 GB; swaps 41 L to SL (setup), 4 L to R (hold)"
signoff-eco-810010f,810010f,signoff,13.6,,5.6,,0,,"tuatara_npe_eco SIGNOFF PASS, 30 checks: frozen (clock tree, pins, pin order, outline), 140 cells added, 0 moved, 28 removed, 41 resized; equiv 11,357 registers; hold +5.6 ps FF, +9.6 ps SS; IR 2.57%; 89.9 mW; runs/signoff.csv recorded; own checks pass but the clock report (macro lead -33.6 ps at FF)"
release-eco-19bd03d,19bd03d,signoff,13.6,,5.6,,0,,"signoff run --release on the revision's layout of signoff-eco-810010f with its committed views and record: SIGNOFF PASS, 31 checks (rebuilt 10 of 10, record compared), 13 min on -j 12"
eco-incr-19bd03d,19bd03d,route,,,,,2303,,"form 4 trial (runs/trials/incr_route.tcl): detailed router in the revision's database before its whole-block route, 212 changed nets unrouted, 14 threads: DRT-1231 on net11478 5 min into iteration 0; with that wire removed too, iteration 0 26 min 43 s (peak 25.6 GB), 2,303 markers; iteration 1 at 2,135 halfway after 12 min; stopped"
eco-local-19bd03d,19bd03d,route,5.4,,5.0,,29,,"form 6 trial (runs/trials/local_route.tcl, scratch route with the router's check after each round, new two-net markers only): 3 rounds, 1,007 s, 54/35/29 new markers; signoff --only on its layout: slack, clocks, electrical, parasitics, frozen pass; routing fails (29 corner spacings, 8 shorts that were in the database before the route), LVS 6 shorts"
eco-held-19bd03d,19bd03d,route,5.7,,5.0,,2,,"form 7 trial: form 6 with the held net at each new marker kept as a regular net: 6 rounds, 1,719 s, 54/55/31/9/19/1 new markers; signoff --only: slack, clocks, electrical, parasitics, frozen, DRC (60 of 300 windows) pass; routing fails (2 corner spacings and the 8 earlier shorts), LVS 6 shorts"
eco-short-19bd03d,19bd03d,route,5.6,,5.0,,3,,"form 8 trial (runs/trials/local_route.tcl with runs/trials/eco_route_checked.tcl before its rule for markers against a cell): 8 rounds, 1,966 s, 63/38/23/7/13/1/4/2 new markers; signoff --only: LVS, slack, clocks, electrical, parasitics, frozen pass; routing 3 corner spacings, DRC 1 (M2.S.6)"
eco-short2-19bd03d,19bd03d,route,5.8,,5.0,,0,,"form 8 continued (runs/trials/eco_route_checked.tcl as committed) on form 8's layout with the 5 nets at its last markers unrouted: 3 rounds, 508 s, 2/1/0 new markers; signoff --only routing,drc,lvs,slack,clocks,electrical,parasitics,frozen,antenna: SIGNOFF PARTIAL, 8 pass, none fails (antenna not applicable); 262 nets routed in all, 41 min against 1 h 49 min for the whole-block route"
function-6ec8492,6ec8492,signoff,,,,,,,"signoff run signoff/tuatara_npe.toml --only lock,design,bench,coverage,mutants -j 2, 9 min: SIGNOFF PARTIAL, 5 pass; coverage 99.7% lines, 99.3% branches; mutants 29 of 30 (96.7%) and 19 of 20 (95.0%), survivors 4 (u_fifo.g_bank[8] gate enable stuck at 1) and 107 (u_csr.ft_req stuck at 0 in the clear of u_lookup.ft_done); 11, 12, 91, 109 set aside"
function-1e15b4f,1e15b4f,signoff,,,,,,,"the same on a working tree with the sources of 1e15b4f (macro models refuse a clock edge without an access, tables run times table accesses at the sustained rate), 8 min: SIGNOFF PARTIAL, 5 pass; mutants 30 of 30 and 20 of 20; 4 caught by test=lane, 107 by test=tables, 11 now caught; 12, 91, 109 set aside; bench figures unchanged (450.1 Mpps, 15 cycles)"
function-eco-1e15b4f,1e15b4f,signoff,,,,,,,"signoff run signoff/tuatara_npe_eco.toml --only lock,design,bench,coverage,mutants -j 2 after make eco-rtl and make eco-design-json, 11 min: SIGNOFF PARTIAL, 5 pass; coverage 99.7% lines, 99.3% branches; mutants 30 of 30 and 20 of 20 (96.7%, 95.0% in signoff-eco-810010f); 4 caught by test=credits, 107 by test=tables"
strobe-mutant-1e15b4f,1e15b4f,bench,,,,,,,"revision hand mutant (reserve_write without !core_in_reset) in a scratch copy of build/eco/rtl, the 19 runs of make eco-bench with +revision=eco and no checker: all pass, mutant survives"
strobe-mutant-ffb5475,ffb5475,bench,,,,,,,"the same with tb/npe_reserve_check.sv bound in: reserve_core_reset and core_reset fail (reserve_write high in a cycle after rst_n was sampled low), 17 runs pass; 18 of 18 hand mutants caught"
eco-bench-ffb5475,ffb5475,bench,,,,,,,"make eco-bench with the reserve strobe check: 19 of 19 runs pass on the revision, 11 digested runs give the base RTL's ports; make bench (12 runs) and make bench-reserve (7) pass on the base"
reset-x-1e15b4f,1e15b4f,bench,,,,,,,"make reset-x with the macro models of 1e15b4f (edge without a known access flagged): RESET-X FAIL, every macro reported edges at 556 ps with unknown enables, control outputs unknown at 410 edges; passes with the models of main and with those of 8dc47ed"
function-8dc47ed,8dc47ed,signoff,,,,,,,"signoff run signoff/tuatara_npe.toml --only lock,design,bench,coverage,mutants -j 2 (macro clock check on known-low enables only): SIGNOFF PARTIAL, 5 pass; mutants 30 of 30 and 20 of 20; set aside 12, 91, 109"
gatesim-8dc47ed,8dc47ed,signoff,,,,,,,"signoff run signoff/tuatara_npe.toml --only gatesim -j 4 on the final layout of signoff-d4d2279 with the macro models of 8dc47ed: PASS, 24 of 24 items, 202 s"
local-ffb51e1,ffb51e1,route,,,,,,,"branch localroute: make signoff from the routed database of signoff-d4d2279 with the checked ECO route as the flow's route step: clock pass 39 nets, 3 rounds, 650 s, new markers 6/3/0; port pass 672 nets, 6 rounds, 1,919 s, 39/5/6/0/1/0; last route (2,837 nets) round 1 scratch router killed for memory in iteration 7 (stubborn tiles, 21 to 42 GB)"
local-85cc003,85cc003,route,,,,,,,"the last route again with -droute_end_iter 7 for the scratch router: iteration 7 ran again and was killed for memory (the option names the last iteration run)"
local-a0bd832,a0bd832,route,,,,,,,"the last route with -droute_end_iter 5: rounds 1 to 5 routed 2,837/379/191/139/87 nets with 468/101/164/64/66 new markers in the router's check (mostly M2 and M3 corner spacing against held wires) and 0/122/43/37/29 held regular nets changed by the scratch router; stopped in round 6 after 84 min, not converging"
fixed-981311e,981311e,route,,,,,1,,"trial runs/trials/eco_route_fixed.tcl (held nets as regular nets with FIXED wiring and no pins) on the revision database before its whole-block route: 3 rounds, 1,937 s, 212/36/1 nets, 23/1/1 new markers (the last a corner spacing on M2 between eco_net_59 and _24897_ that the scratch router does not flag); not clean"
fixed-base-be3fe7e,be3fe7e,route,,,,,86,,"trial runs/trials/eco_route_fixed.tcl through runs/trials/local_route_five.tcl on 5_3_eco.odb of local-ffb51e1 (2,837 nets), one round: 26 markers left in the scratch session, 86 new markers in the router's check (61 shorts, 19 corner spacings) against 468 with special held nets; 20 min, peak 28.8 GB"
fixed-base2-798cf8a,798cf8a,route,,,,,1,,"fixed-base-be3fe7e continued: runs/trials/seed_markers.tcl removed the wires of the 104 nets at its markers, then runs/trials/local_route_five.tcl with runs/trials/eco_route_fixed.tcl: 3 rounds, 1,796 s, 104/3/1 nets, 2/1/1 new markers, 0 scratch markers; the last a short on M2 between net19126 and cell u_lane0.cond_q[1] that repeated in every round; no sign-off check run"
local-c9530b3,c9530b3,signoff,5.3,,5.2,,0,,"make signoff from the routed database of signoff-d4d2279 with the local ECO route in every pass (held paths within four cells as FIXED regular nets): clock 39 nets 2 rounds 994 s, ports 672 nets 2 rounds 686 s, repair 2,823 nets 5 rounds 3,240 s, all clean; sign-off: 27 checks pass incl. routing, DRC, LVS; fails electrical (place9181/A 328.1 ps at SS), clocks (port skew 56.0 ps against 55.55 at u_lookup.prefix[14][5]) and rebuilt (views of the earlier layout); revision not run"
local-e1d7f05,e1d7f05,signoff,5.3,,5.2,,0,,"local-c9530b3's build from the swap passes on, with the port-clock pass (2 BUFx4 at u_lookup.prefix[14][5] and u_output.stage2_window_q[129], 4 nets 1 round 377 s) and the fix pass's slew buffer (2 nets 1 round 381 s); views copied under views/tuatara_npe; SIGNOFF PASS, 30 checks; port skew 45.7 ps, IR 2.56%"
eco-local-e1d7f05,e1d7f05,signoff,5.3,,5.2,,0,,"revision on the base of local-e1d7f05 with the local ECO route: 212 nets without wires routed in 3 rounds (212/37/4 nets, 27/2/0 new markers), 2,144 s against 1 h 49 min for the whole-block route, 232 nets in all, no other wire changed; 3 hold swaps; views copied under views/tuatara_npe_eco; SIGNOFF PASS, 31 checks; 140 ECO cells"
lay-685f952-place,685f952,place,-5.62,-65.13,,,,,"make final gds views from an empty build/ on the RTL with the inconsistent-SRH drop: synthesis 42,422 cells, floorplan, grid, placement with scan chains and repair in 11 min"
lay-685f952-cts,685f952,hold,-48.88,-2825.32,10.74,,,,"the tree, macro gates, setup repair and the hold stage in 25 min; hold after the func pass 10.74 ps and after the shift pass 14.31 ps on the placement estimate"
lay-685f952-grt,685f952,grt,-19.90,-30.43,,0,,,"global route and repair in 13 min: no overflow on M2 to M7 (42.6% of the resources), 899,817 um; setup -137.4 ps before repair, -19.9 ps after it in the axi_clk group (u_clocking.core_reset_seen to u_csr.read_hold); hold reads -127.3 ps into axi_clk only, the two-corner artefact"
lay-685f952-route,685f952,route,,,,0,0,,"detailed route from the global route, 12 threads, iterations 0 to 7 allowed: 22,846 / 3,533 / 2,835 / 68 / 4 / 4 / 0 markers after iterations 0 to 6, ended clean at iteration 6; 2 h 19 min with other jobs on the machine, peak 24.7 GB; 701,889 vias"
lay-685f952-eco,685f952,route,-3.06,-3.06,,,2,,"clock pass 32 nets in 2 rounds (28 min), port pass 10 nets in 1 round (10 min), repair pass setup -51.2 ps before and -3.1 ps after on its estimate, 2,108 nets changed; their route: 2,108/56/18/4/4/4 nets in rounds 1 to 6, 46/9/2/2/2/2 new markers, rounds 4 to 6 alike (a short on M2 between _09233_ and net8923, a corner spacing on M4 between _01869_ and _20495_); stopped in round 7 as not converging, no database written"
lay-685f952-reroute,86d9b0e,route,,,,,0,,"the reroute stage again on lay-685f952's 5_3_eco.odb with the mend of repeated markers: 3 rounds as before (2,108/56/18 nets, 46/9/2 new markers, 3,236 s), then mend 1 moved 5 cells (u_lookup.prefix[16][37] one row, four cells by one to four sites) and routed 156 nets clean in 2 rounds (1/0 new markers, 1,434 s); no other net's wiring changed; 1 h 18 min"
lay-685f952-final,4747108,final,,,,,,,"swap passes 16 setup, 1 slew and 1 hold swap in func, none in shift; port-clock pass 33 clock buffers at port registers up to 51.4 ps early, 40 nets in 2 rounds (406 s); fix pass 6 nets in 1 round (172 s); hold passes nothing to route; final, stream and views in 33 min"
lay-685f952,ab6a07f,signoff,4.0,,3.3,,0,9606,"signoff run --record on the final layout of lay-685f952 with its views under views/tuatara_npe: SIGNOFF PASS, 29 checks; port skew 48.1 ps at SS, clock slew 43.6 ps at TT, IR 2.37%, 89.5 mW; own checks: reset-x, reset-x-netlist, scan-shift, slvt-share (1.7%), idle-power (14.1%) pass, clock-report fails at FF (-55.2 ps at u_fifo.g_bank[2] wclk)"
eco-lay-685f952-a,4747108,route,-97.77,,,,,,"revision (patch of 019588c) on the final layout of lay-685f952: route step on placement estimates -210.5 ps before repair, -138.5 after taking out hold12580, -53.7/-73.4/-88.9 after three late-input expansions, -97.8 after repair (u_fifo.head_ptr[0] through the pointer subtraction to u_intake.hdr_ready); hold passes +26.2 ps FF; its route stopped in round 4 as the path could not close"
eco-lay-685f952-b,0977964,route,-11.8,,,,,,"revision with the FIFO's entry count in a register on the same base: route step -53.2 ps before repair, -30.8 after taking out hold12580, -39.0/-47.2/-41.2 after three late-input expansions, -11.8 after repair, 411 nets to route; hold passes 6 buffers at FF in func (+27.5 ps); route of 425 nets: round 1 138 new markers, 125 nets in round 2"
eco-lay-685f952-b-route,f147750,route,,,,,,,"continuation of eco-lay-685f952-b: route rounds 2 and 3 with 125 and 11 nets, 7 and 3 new markers; the scratch session kept end-of-line keep-out markers at the east pins of u_fifo.g_bank[5] (zero-width boxes at x 73.909 to 73.915 um) that the router's check of the block did not find; stopped in round 4 (6 nets) at the end of the session, no database"
lay-6fbcef7-macro,6fbcef7,route,,,,,0,,"macro clock pass (flow/eco_macro_clock.tcl) on 5_4_reroute.odb of lay-685f952: setup room at SS and leads at FF in one-corner sessions on extracted wires; the FIFO gates of banks 2, 5, 7 and 8 (leads -57.7, -31.6, -41.0, -51.2 ps at FF) moved onto three BUFx12f on clknet_0_clk_intake, bank 4 (-55.5 ps) stayed for its 64.7 ps of setup room; route 5/6/7/3/2 nets in 5 rounds, 7/1/0/3/0 new markers, clean, 4,409 s"
lay-6fbcef7-final,6fbcef7,final,3.96,0.00,3.50,,0,,"the passes after it on the same chain: 16 setup and 1 hold swap in func (setup -8.40 ps before them), none in shift; port-clock pass 63 buffers, 73 nets in 2 rounds (445 s); fix pass 6 nets in 1 round (202 s); hold passes nothing to route; final, stream and views"
lay-6fbcef7,f498956,signoff,3.96,,2.96,,0,9610,"signoff run --record on the final layout of lay-6fbcef7 with its views under views/tuatara_npe: SIGNOFF PASS, 29 checks; hold +3.0 FF/+4.7 SS/+11.4 TT, port skew 47.8 ps at SS, clock slew 43.6 ps at TT, data slew 315.3 ps, IR 2.37%, 89.5 mW; own checks: reset-x, reset-x-netlist (14 macros at edges 556/1668/2780 only), scan-shift (8 chains, 1,673 edges), slvt-share (1.7%), idle-power (14.1%) pass, clock-report fails at FF (-18.3 ps at u_fifo.g_bank[4] rclk; -3.0 ps at SS); make integrator-check on the committed views 8 of 8 at SS, TT and FF"
eco-lay-6fbcef7-a,f498956,signoff,3.89,,,,0,,"revision (count register of 582b326) on the final layout of lay-6fbcef7: route step +18.0 ps after repair, 263 nets routed clean in 3 rounds (1,989 s), 52 setup swaps; sign-off fails structure (A1 of eco_cell_14, _20, _34 undriven: three of the eleven new flops left out of the change list), power and ir (the workload stops on the final netlist, hdr_ready low with credits free) and frozen (the entry-count flops as tree changes); make eco-proof fails at u_fifo.entries_held[0] (new flops on the ungated leaf)"
eco-lay-6fbcef7,6befbad,signoff,3.82,,2.96,,0,9628,"revision with the change list of 9ac37d7 (every new flop, each on a leaf of its own clock, proof before the route) on lay-6fbcef7: proof pass; route step +11.2 ps after repair; 1 hold buffer; 253 nets routed clean in 5 rounds (2,536 s); 1 hold swap; views under views/tuatara_npe_eco; signoff run --record: SIGNOFF PASS, 30 checks, hold +3.0 FF/+4.7 SS/+11.4 TT, port skew 47.9 ps, clock slew 53.2 ps, IR 2.37%, 89.6 mW, ECO 175 cells added, 0 moved, 25 removed, equiv 11,366 registers; own checks: frozen compare and its 3 bad cases, reset-x-netlist, scan-shift (1,675 edges), slvt-share (1.7%), idle-power (14.1%) pass, clock-report fails at FF (-18.2 ps at u_fifo.g_bank[4] rclk); make integrator-check on its views 8 of 8 at SS, TT and FF"
