run,stage_reached,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,record
synth-1,synthesis,95061,,,,,,38528.5,,synth_1.rst
place-1,detailed placement,113709,-186.33,-82382.55,-4.54,0.0990 (placement),not routed,42206,67.6,place_1.rst
place-2,detailed placement,107785,-8.90,-11.92,-4.28,0.0992 (placement),not routed,41522,66.5,place_1.rst
place-3,detailed placement,106949,23.29,0.00,-3.25,0.0989 (placement),not routed,41843,67.0,place_1.rst
place-4,detailed placement,114363,11.85,0.00,-0.74,0.0991 (placement),not routed,41902,67.4,cts_1.rst
cts-1,clock tree,,-301.8,-372791,-449.1,not routed,not routed,,70.7,cts_1.rst
cts-2,clock tree,,-40.6,-4665,2.0,not routed,not routed,,68.9,cts_1.rst
cts-3,clock tree,,5.9,0.00,10.0,not routed,not routed,,68.6,cts_1.rst
cts-4,clock tree,,12.1,0.00,10.0,not routed,not routed,,68.3,cts_1.rst
grt-1,global route,,6.87,0.00,10.01,139 edges over adjusted capacity,not routed,,,route_1.rst
grt-2,global route,,7.54,0.00,10.01,7 edges over adjusted capacity,not routed,,,route_1.rst
grt-8,global route,120612,-7.50,-7.50,4.65,2 to 4 edges over adjusted capacity by seed,not routed,42628,68.6,route_1.rst
route-1,final (GDS),120612,12.24,0.00,9.04,3 edges over adjusted capacity (waived),0,42628,68.6,route_1.rst
signoff-1,sign-off (logic timing layout),113841,18.98,0.00,8.95,3 edges over adjusted capacity (waived),0,18683,68.6,signoff_1.rst
decks-1,sign-off (drc lvs gatesim),113841,,,,,0,,,signoff_1.rst
fp-1,final (GDS),,7.89,0.00,-1.37,1 to 6 by seed (old count),0,,,route_2.rst
fp-2,final (GDS),,8.88,0.00,9.34,1 to 3 by seed (waived),48,,,route_2.rst
fp-3,final (GDS),,9.70,0.00,9.55,0 in 3 of 6 seeds,48,,,route_2.rst
route-2,final (GDS),114443,16.78,0.00,9.85,0 (seed 3),0,42681,65.7,route_2.rst
signoff-2,whole sign-off (every group and mode),114443,21.52,0.00,9.60,0 (seed 3),0,18729,65.7,signoff_2.rst
signoff-3,whole sign-off (every group and mode),114443,21.52,0.00,9.60,0 (seed 3),0,18729,65.7,signoff_2.rst
trial-32,final (GDS),116858,5.94,0.00,14.03,0 (seed 1),0,,65.0,sizing.rst
trial-8,synthesis,73880,,,,,,34682.1,,sizing.rst
trial-16,final (GDS; clock pin slew check failed),95852,9.59,0.00,7.99,0 (seed 4),0,,65.5,sizing.rst
cts-5,final (GDS),,9.63,0.00,-1.45,0 (seed 1),0,,,cts_2.rst
cts-6,final (GDS),97450,13.94,0.00,14.35,0 (seed 1),0,,65.7,cts_2.rst
cts-7,final (GDS),,16.08,0.00,12.62,0 (seed 1),0,,,cts_2.rst
signoff-4,whole sign-off (every group and mode; every own check passed),97450,17.46,0.00,12.17,0 (seed 1),0,15530.0,65.7,signoff_4.rst
signoff-5,whole sign-off (every group and mode; own clock-tree check failed),97472,18.08,0.00,5.85,0 (seed 2),0,15510.1,65.7,signoff_4.rst
cts-9,final (flow stopped at its clock slew check),,,,,,,,,cts_2.rst
cts-10,final (flow stopped at its scan check),,,,,,,,,cts_2.rst
cts-11,final (GDS),96375,10.74,0.00,9.01,0 (seed 1),0,,,cts_2.rst
signoff-6,whole sign-off (every group and mode; every own check passed),96375,16.79,0.00,12.29,0 (seed 1),0,15358.1,65.4,signoff_4.rst
eco-1,functional setup ECO on the signoff-6 layout (5 SLVT swaps),96375,10.74,0.00,,0 (seed 1),,,,views_2.rst
signoff-7,whole sign-off after the fourth RTL freeze (rebuilt failed on the old committed views; views-check failed at 3 ps both ways),95760,14.54,0.00,12.97,0 (seed 1),0,15338.3,65.4,release_1_0.rst
release-1,whole sign-off from a clean checkout of 169de7c,95760,14.54,0.00,12.97,0 (seed 1),0,15338.3,65.4,release_1_0.rst
bank-clocks-1,global route (tree and global-route stages of the release 1.1 placement with the new macro clock chains),,8.29,0.00,5.86,0 (seed 1),not routed,39057,65,bank_clocks_1.rst
hold-2,final (GDS; macro clock chains at their aim with leaf-net scan chains; 1420 hold buffers; idle cell power 1.485 mW over its limit),92269,23.59,0.00,8.25,0 (seed 3),0,,,hold_2.rst
hold-3,final (GDS; leaf-net scan chains with the candidate macro clock chains; 2357 hold buffers),93545,21.26,0.00,8.10,0 (seed 3),,,,hold_2.rst
release-11b,whole sign-off from a clean checkout of 79badbd (record failed on the workload power; views-check failed on two arcs),95362,27.23,0.00,5.44,0 (seed 1),0,15253,,release_1_1.rst
release-11c,whole sign-off from a clean checkout of 77863d5 (SIGNOFF PASS; 13 of 13 own checks pass),93545,17.26,0.00,7.81,0 (seed 3),0,15150,,release_1_1.rst
release-11r,release run of the sign-off command on the build of release-11c (SIGNOFF PASS; nothing open),93545,17.26,0.00,7.81,0 (seed 3),0,15150,,release_1_1.rst
spares-1a,tree stage (FLW-0942: no ungated clock net reaches bank 2's pin; 96 spare clusters),,,,,,,,,spares_1.rst
spares-1,final (GDS; 71 spare clusters of 16 and 16 revision ties; 1543 hold buffers; 10 ECO swaps),92268,10.03,0.00,7.04,0 (seed 1),0,,,spares_1.rst
so-struct,sign-off command on spares-1 with --only lock design structure (SIGNOFF PARTIAL; 3 of 3 passed),92268,,,,,,,,spares_1.rst
eco-metal-1,metal-only ECO on the final layout of release 1.1 (two D pins moved between TIELO nets; instances and base layers identical),93545,21.26,,8.10,,0,,,eco_metal_1.rst
eco-metal-2,metal-only ECO taking REVISION from 0x01 to 0x02 on a layout with the ID register (instances and base layers identical; equivalence at REVISION 2 undecided),92608,10.33,,7.67,,0,,,eco_metal_1.rst
bank-clocks-2a,global route (tree and global-route stages of the release 1.1 placement; gate-headed macro clock chains in three passes timed on global routes),,5.56,0.00,8.32,0 (seed 1),not routed,,,bank_clocks_2.rst
bank-clocks-2b,global route (as bank-clocks-2a with six passes that keep chains within 8 ps),,17.02,0.00,8.34,0 (seed 2),not routed,,,bank_clocks_2.rst
bank-clocks-2c,final (GDS; as bank-clocks-2b within 6 ps and with SLVT or LVT chain buffers; 1948 hold buffers; tile buffer 1 16.1 ps after its aim),93181,10.26,0.00,7.55,0 (seed 1),,,,bank_clocks_2.rst
bank-clocks-2d,final (GDS; as bank-clocks-2c with no tile buffer chain on the mosaic gate's output; 1973 hold buffers; frame bank 0 15.5 ps after its aim),92598,24.59,0.00,8.20,0 (seed 3),0,,,bank_clocks_2.rst
slvt-1,global route (release 1.1 chains; setup repair after global route only with a failing endpoint; not kept),,3.18,0.00,8.32,0 (seed 1),not routed,,,slvt_seeds_1.rst
m22,final (GDS; ID register and spare cells; sign-off electrical failed on the frm_tvalid port buffer; 10 ECO swaps),92268,10.03,0.00,7.04,0 (seed 1),0,,,integration_1.rst
m22b,final (GDS; as m22 with the signal port nets held from placement; 0 ECO swaps),92934,13.10,0.00,6.33,0 (seed 1),0,,,integration_1.rst
m22c,global route (as m22b with SLEW_MARGIN and CAP_MARGIN 5; one gcell edge over capacity at the lower edge of frame bank 4 on all six seeds; not kept),,,,,1 edge (seeds 1 to 6),,,,integration_1.rst
ci-22,CI from a clean clone of c2a5f94 with an empty HOME (passed; flow from synthesis; equivalence proved),,,,,,,,,integration_1.rst
eco-metal-3,metal-only ECO taking REVISION from 0x01 to 0x02 on the spares-1 layout (instances and base layers identical; slack unchanged),92268,10.03,,7.04,,0,,,eco_metal_2.rst
eco-metal-3-eq2,equivalence of the eco-metal-3 netlist at REVISION 8'h02 with stages at 8'h02 (equivalent in 38 s),,,,,,,,,eco_metal_2.rst
eco-metal-3-eq1,equivalence of the eco-metal-3 netlist at REVISION 8'h01 (not equivalent in 239 s; first difference reg_rdata[0]),,,,,,,,,eco_metal_2.rst
eco-metal-3-cause,equivalence of the eco-metal-3 netlist at 8'h02 with stages at 8'h01 (undecided at 300 s; read_hold bits 0 and 1 not decided),,,,,,,,,eco_metal_2.rst
eco-metal-3-drill,make equiv-eco-metal with 300 s for both proofs (failed; equivalent at 8'h02 in 53 s and undecided at 8'h01),,,,,,,,,eco_metal_2.rst
eco-metal-3-drill2,make equiv-eco-metal with 900 s at 8'h01 (passed; equivalent at 8'h02 in 55 s and not equivalent at 8'h01 in 270 s),,,,,,,,,eco_metal_2.rst
eco-metal-3-base,make equiv-final on the unedited spares-1 final layout at the default revision (equivalent in 38 s),,,,,,,,,eco_metal_2.rst
eco-metal-3-synth,make equiv-synth at the default revision (equivalent in 34 s),,,,,,,,,eco_metal_2.rst
eco-metal-3-bad,make equiv-eco-metal on the unedited final DEF (failed as it must; undecided at 8'h02 after 300 s),,,,,,,,,eco_metal_2.rst
m23a,final (GDS; m22b from the tree stage with the routed slew swap; 1 slew swap; sign-off failed only rebuilt and record before the views and record were written),92934,15.52,0.00,6.32,0 (seed 1),0,15216,65.20,integration_1.rst
cl23,final (GDS; clean build of 8e4186a from synthesis; final DEF byte-identical to m23a),92934,13.10,0.00,6.33,0 (seed 1),0,,,release_1_2.rst
release-12c,whole sign-off from a clean checkout of 4cd4402 (SIGNOFF PASS; 16 of 16 own checks pass),92934,15.52,0.00,6.32,0 (seed 1),0,15216,65.20,release_1_2.rst
release-12v,views of release-12c read back at SS TT and FF in both modes (no negative slack; +13.10 ps setup SS and +6.33 ps hold FF),,,,,,,,,release_1_2.rst
ci-23,CI from a clean clone of release commit 4cd4402 with an empty HOME (passed in 3247 s; flow from synthesis; equivalence proved with 7 clock gate copies merged),,,,,,,,,release_1_2.rst
release-12r,release run of the sign-off command on the build of release-12c (SIGNOFF PASS; release bars; nothing open; mutants 96.7% and 95.0%),92934,15.52,0.00,6.32,0 (seed 1),0,15216,65.20,release_1_2.rst
rev2-synth,synthesis of the patched RTL of REVISION 0x02 (make eco-synth),80678,,,,,,35952.0,,eco_rev2_1.rst
rev2-eq-synth,equivalence of the patched synthesized netlist and the patched RTL (equivalent in 45 s),,,,,,,,,eco_rev2_1.rst
rev2-eq2,make equiv-rev2 on the patched synthesized netlist as stand-in (equivalent in 49 s; refused by release 1.2's RTL in 243 s on 5 differences of the changed behaviour),,,,,,,,,eco_rev2_1.rst
rev2-eq3,make equiv-rev2 as rev2-eq2 with the refusal's report removed first (equivalent in 52 s; refused in 251 s on 3 differences of the changed behaviour),,,,,,,,,eco_rev2_1.rst
rev2-eq-base,make equiv-rev2 on release 1.2's final DEF (failed; patched proof undecided at 300 s),,,,,,,,,eco_rev2_1.rst
rev2-eq-elsewhere,refusal step of make equiv-rev2 on a stand-in with one frame_count gate changed (failed; 16 of 17 differences elsewhere),,,,,,,,,eco_rev2_1.rst
ci-rev2-1,make ci-part-function-rev2 with empty bench and model patches (lock and design pass; bench fails test=regs on ID 0xef0a0002),,,,,,,,,eco_rev2_1.rst
rev2-bench-3,patched bench on the RTL of release 1.2 (regs and id fail with 29 and 14 missing flags),,,,,,,,,eco_bench_1.rst
t26,function groups of the sign-off command on efov_rev2 (lock design bench coverage mutants pass; lines 99.3% branches 98.9%; mutants 96.7% and 95.0%),,,,,,,,,eco_bench_1.rst
rev2-bench-4,make eco-bench-selftest (release 1.2 RTL and five decode mutants all caught),,,,,,,,,eco_bench_1.rst
rev2-bench-5,make eco-bench on the sources of make eco-sources (regs and id pass),,,,,,,,,eco_bench_1.rst
rev2-bench-6,make tb-four-state on the patched RTL and bench (regs and id pass),,,,,,,,,eco_bench_1.rst
rev2-1,make eco-rev2 on the first edit list (failed; setup -6.58 ps at SS through a spare AO32 after the level's AO332; four revision nets over 12 um),,-6.58,,6.33,,0,,,eco_metal_3.rst
eco-metal-4r,make eco-metal on a trial list of two spare inverters and the revision tie swaps (passed with REVISION_NET_LIMIT=20),,13.10,,6.33,,0,,,eco_metal_3.rst
rev2-4,make eco-rev2 with the status flag by a spare OAI21 and 0x10/0x11 from the read logic's decodes (passed; +3.25 ps at SS through the 0x11 decode and ID bit 1),,3.25,,6.33,,0,,,eco_rev2_2.rst
rev2-5,make eco-rev2 on the committed edit list (passed; 26 nets touched; 23 rerouted; setup as release 1.2),,13.10,,6.33,,0,,,eco_rev2_2.rst
frozen-1,frozen check of the sign-off command on rev2-5 (base layers pins outline clock tree unchanged; 24 nets rerouted; M6 and M7 changed),,,,,,,,,eco_rev2_2.rst
rev2-eq5,make equiv-rev2 on rev2-5 (equivalent to the patched RTL in 57 s; refusal undecided at 803 s),,,,,,,,,eco_rev2_2.rst
rev2-eq6,make equiv-rev2 with the two refusals (equivalent in 51 s; patched netlist refused on irq_status[3] and reg_rdata[3]; edited netlist refused on reg_rdata[0]; 13 min 21 s),,,,,,,,,eco_rev2_2.rst
rev2-eq-bad,refusal job of make equiv-rev2 on release 1.2's final netlist (proved equivalent in 51 s; the check fails as it must),,,,,,,,,eco_rev2_2.rst
dev-121a,make signoff SIGNOFF_ARGS=--record on the build of release 1.2 from commit b987bc2 (own checks read the working tree up to 1da59e4; command: 29 passed and rebuilt failed on the views not yet committed; own checks: spares-final failed on the reach of the spares left; the rest pass),92942,14.51,0.00,6.32,0 (seed 1),0,15216,65.20,release_1_2_1.rst
bankclk-121,flow/macro_clocks.tcl at SS and FF on the edited layout of dev-121a (same arrivals as release 1.2's layout; bank misses -17.5 to +36.2 ps; tile buffers +66.8 and +63.1 ps),,,,,,,,,release_1_2_1.rst
ci-26,CI from a clean clone of release commit 21d4488 with an empty HOME beside release-121d (passed; 1870 s against the 1800 s aim; function 1870 s; function-rev2 61 s; flow 569 s; early 305 s),,,,,,,,,release_1_2_1.rst
release-121d,whole sign-off from a clean checkout of 21d4488 (SIGNOFF PASS; 18 of 18 own checks pass; base final DEF byte-identical to release-12c),92942,14.51,0.00,6.32,0 (seed 1),0,15216,65.20,release_1_2_1.rst
release-121r,release run of the sign-off command on the build of release-121d (SIGNOFF PASS; release bars; nothing open; mutants 96.7% and 95.0%),92942,14.51,0.00,6.32,0 (seed 1),0,15216,65.20,release_1_2_1.rst
release-121v,views of release-121d read back at SS TT and FF in both modes (no negative slack; +13.10 ps setup SS and +6.33 ps hold FF),,,,,,,,,release_1_2_1.rst
synth-121,synthesis of rtl/ with eco/rtl.patch alone by the flow's script (80678 cells; 20169 registers),,,,,,,,,rtl_freeze.rst
synth-122,synthesis of the patched sources with eco/rtl_1_2_2.patch (80896 cells; 20172 registers),,,,,,,,,rtl_freeze.rst
exp-latency,workload run with a scratch tile adapter that holds each read's first beat until 600 cycles after the previous read's last beat (pass of 56443 cycles for 51 tiles; second pass 54258; not committed),,,,,,,,,release_1_2_2.rst
dev-122a,make finish and make views on build b32 then signoff run --record and the own checks (command: 29 passed and mutants failed on the bridge_reset_guard bench then listed; own checks pass; figures recorded),92300,28.81,0.00,5.83,0 (seed 4),0,15138,65.07,release_1_2_2.rst
dev32m2,signoff run --only bench coverage mutants on build b32 with the committed configuration (passed; mutants 96.7% and 100%; own bench alone 96.7% and 95.0%),,,,,,,,,release_1_2_2.rst
mends-122,make tb-mends-selftest on build b32 (descriptor_order and bridge_reset_guard pass on the patched RTL and fail on release 1.2.1's RTL; 125 of 592 writes performed twice there),,,,,,,,,release_1_2_2.rst
bankclk-122,flow/macro_clocks.tcl at SS and FF on the layout of dev-122a (bank misses -16.5 to +58.3 ps; tile buffers +67.3 and +64.7 ps; 6 of 10 outside 15 ps),,,,,,,,,release_1_2_2.rst
ci-32t,CI from a clean clone of ee331bc with an empty HOME beside dev-122a (failed; tb-mends-selftest prefixed the patched bench's paths twice; function 536 s; flow 432 s; early 190 s; whole 623 s),,,,,,,,,release_1_2_2.rst
release-122d,whole sign-off from a clean checkout of 9b8e2dc (SIGNOFF PASS; 31 passed; 18 of 18 own checks pass; final DEF byte-identical to dev-122a),92300,28.81,0.00,5.83,0 (seed 4),0,15138,65.07,release_1_2_2.rst
release-122r,release run of the sign-off command on the build of release-122d made alone after a first attempt beside release-122d and ci-32 was stopped by the out-of-memory killer (SIGNOFF PASS; release bars; nothing open; mutants 96.7% and 95.0%),92300,28.81,0.00,5.83,0 (seed 4),0,15138,65.07,release_1_2_2.rst
release-122v,views of release-122d read back at SS TT and FF in both modes (no negative slack; +16.73 ps setup SS and +6.15 ps hold FF),,,,,,,,,release_1_2_2.rst
ci-32,CI from a clean clone of release commit 9b8e2dc with an empty HOME beside release-122d (passed; 2722 s against the 1800 s aim; function 493 s; selftests 2722 s; flow 316 s; early 196 s),,,,,,,,,release_1_2_2.rst
ci-32b,CI from a clean clone of 174aa44 (self-tests in two parts) with an empty HOME and nothing else running (passed; 1577 s against the 1800 s aim; function 476 s; selftests 1576 s; more-selftests 1176 s; flow 294 s; early 186 s),,,,,,,,,release_1_2_2.rst
