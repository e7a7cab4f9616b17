run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
pd2-slice-pd1stub-1,global placement (stopped FLW-0740),,,,,,
pd2-slice-pd1stub-2,detailed placement,0.043,0.000,-0.002,0.099,,4591
pd2-slice-partial-1,detailed placement,0.064,0.000,-0.002,0.099,,4737
pd2-slice-real-1,detailed placement,0.066,0.000,-0.003,0.099,,5328
pd2-top-stub-1,global placement (stopped: no rows left outside the regions),,,,,,
pd2-top-stub-3,detailed placement,,,,0.095,,80776
pd2-top-trial-1,detailed placement,-2.118,-766.074,-0.010,0.098,,82577
pd2-top-real-1,detailed placement,-2.678,-1162.651,-0.008,0.098,,
pd2-top-real-4,detailed placement,-2.495,-1067.597,-0.008,0.098,,81744
pd2-top-real-5,detailed placement,-2.459,-1244.285,-0.008,0.095,,90940
pd2-top-real-6,detailed placement,-2.428,-1183.868,-0.009,0.096,,90953
synth-slice-1,synthesis,-0.013,-0.038,-0.023,,,4647
synth-top-1,synthesis,0.116,0.000,-0.023,,,2579
synth-slice-2,synthesis,0.042,0.000,-0.023,,,4646
synth-top-2,synthesis,0.112,0.000,-0.023,,,2592
synth-slice-depth16,synthesis,0.049,0.000,-0.023,,,4161
synth-slice-depth64,synthesis,0.092,0.000,-0.023,,,5631
pd3-slice-route-1,detailed route (648 violations at the plane-store pins),,,,1,648,
pd3-slice-route-2,detailed route (638 violations at the plane-store pins),,,,4,638,
pd3-slice-route-3,GDS and sign-off,0.065,0.000,0.007,4,0,5590
pd3-slice-route-4,GDS and sign-off,0.056,0.000,0.011,0,0,5694
pd4-top-cts-1,clock tree (hold repair at its buffer limit),-0.129,-1.221,-0.029,,,
pd4-top-cts-3,clock tree (balance target ran away),-0.260,-4.157,-0.110,,,
pd4-top-cts-4,clock tree,-0.124,-1.960,0.010,,,
pd4-top-grt-4,global route (13823 crosstalk buffers),-0.119,,,1,,
pd4-top-grt-5,global route,-0.079,,,1,,
pd4-top-cts-8,clock tree,-0.088,-0.178,0.009,,,
pd4-top-grt-11,global route,-0.084,,0.010,0,,
pd4-top-route-1,GDS,-0.009,-0.009,0.009,0,0,91883
pd4-top-route-2,GDS,-0.043,-0.043,0.007,0,0,91885
pd4-top-route-3,GDS (M7 blocked over the slices),-0.044,-0.044,0.010,9,0,91874
pd4-top-route-4,GDS (inset M7 blockage),-0.076,-0.135,0.009,0,0,91924
pd4-top-route-5,GDS,-0.073,-0.107,0.011,0,0,91924
pd4-top-route-6,GDS,-0.043,-0.043,0.012,0,0,91892
top-signoff-1,sign-off (rst_n and crossing fixes checked by a partial run),0.009,0.000,0.008,0,,
pd4-top-route-7,GDS (port buffers kept; ring node passes words in reset),0.020,0.000,0.011,0,0,
top-partial-2,sign-off slack and electrical (scan_in[17] to u_slice4),-0.003,-0.003,,,,
pd4-top-route-8,GDS (port budgets' reference chosen again on the routed tree),-0.027,-0.027,0.011,0,0,
pd4-top-route-9,GDS (routed repair with extra rounds; scan_out[19] still short),-0.025,-0.025,,,,
pd4-top-route-10,GDS (slice scan ports gated with scan_en),0.064,0.000,0.011,0,0,
slice-signoff-4,sign-off of the slice (whole run: PASS),0.056,0.000,0.011,0,0,
top-partial-5,sign-off slack and electrical,0.080,0.000,0.010,,,
flat-2,flat timing of the routed top and slices (hold at FF fails on tex_in),0.056,0.000,-0.014,,,
top-signoff-2,sign-off of the top (whole run: FAIL on levels; slice view GDS an older copy),0.080,0.000,0.010,0,0,
top-signoff-3,sign-off of the top (whole run: PASS),0.080,0.000,0.010,0,0,
pd5-base-slice,GDS of the slice rebuilt from eb8381e (sign-off slack as slice-signoff-4),0.051,0.000,0.010,0,0,
pd5-base-top,GDS of the top rebuilt from eb8381e (sign-off slack as top-signoff-3),0.064,0.000,0.011,0,0,
flat-3,flat timing of pd5-base (hold at FF fails on tex_in; shift with scan_en free),0.056,0.000,-0.014,,,
pd5-slice-1,GDS (register-file clocks ahead of the mean; delay cells for hold after the tree),0.081,0.000,0.008,0,,
pd5-slice-2,GDS (delay cells on global routes too; plane inputs lose hold once routed),0.081,0.000,0.003,0,,
pd5-slice-3,GDS (routed repair; hold margin 8 ps),0.082,0.000,0.009,0,,
pd5-top-3,GDS (slices balanced by their own mean insertion; delay cells; hold margin 5 ps),0.072,0.000,0.010,0,,
flat-4,flat timing of pd5-top-3 on pd5-slice-3,0.092,0.000,0.002,,,
pd5-slice-4,GDS (hold margin 0 on global routes),0.082,0.000,0.009,0,,
pd5-top-4,GDS (hold margin 0 on global routes),0.062,0.000,0.006,0,,
pd5-slice-5,GDS (hold margin just under 0 on global routes),0.083,0.000,0.009,0,0,
pd5-top-5,GDS (latest slice row as the tree step's target; gates' run ends between the outermost gates),0.064,0.000,0.006,0,0,
flat-5,flat timing of pd5-top-5 (north slice row 33.2 ps after the top's mean at SS),0.087,0.000,0.005,,,
pd5-top-6,GDS (routed balance in rounds with BUFx2 pads),0.083,0.000,0.006,0,0,
flat-6,flat timing of pd5-top-6 on pd5-slice-5 (all sessions pass),0.092,0.000,0.003,,,
slice-signoff-5,sign-off of pd5-slice-5 (whole run: PASS),0.094,0.000,0.008,0,0,
top-signoff-4,sign-off of pd5-top-6 on pd5-slice-5 (whole run: PASS),0.098,0.000,0.005,0,0,
targets-6,make check-targets on pd5-slice-5 and pd5-top-6 with flat-6 (21 met),,,,,,
closure-1,make signoff from a clean checkout of 18f6b22 (9 of 12 steps; levels and flat timing after a late GDS merge),0.098,0.000,0.005,0,0,
release-1,make signoff from a clean checkout of 8aad9cc (release 1.0): 12 of 12 steps pass; SIGNOFF PASS at both levels with --release,0.093,0.000,0.005,0,0,
leakage-1,make leakage on the release-1 layouts (SS 3.633 mW with the register files; standard cells 0.539 mW),,,,,,
repeaters-1,make repeaters on the release-1 top (11304 repeaters; 40 to 68 um apart),,,,,,
handoff-sdc-1,make handoff-sdc-check on the release-1 layouts (12 of 12 level mode corner pairs identical; a changed output delay fails it),,,,,,
scanx-slice-1,slice tree to GDS with the chains ordered again by clock group (scan-data hold cells 1581 to 52),0.075,0.000,0.013,0,0,
scanx-top-2,top on the release-1 slice views with the chain reorder (hold cells 6374 to 2922),0.058,0.000,0.005,0,0,
pd6-top-1,top placement and global route: nets over 30 um on M5-M7 and the placer's repair off (overflow 2538),,,,2538,,
pd6-top-2,the same for nets over 100 um (overflow 2206),,,,2206,,
pd6-top-3,top placement with the estimate's wire values from M4 and M5 (13054 buffers after placement),,,,,,
pd6-top-4,top with the chain reorder and the texture stages in the spine (hold 2780; repair 10525),0.098,0.000,0.005,0,0,
pd6-top-5,pd6-top-4 with port registers led and lagged on placement estimates (hold 4134),0.031,0.000,0.010,0,0,
pd6-top-6,pd6-top-4 with port registers led and lagged on global routes (hold 3986; port registers 44.6 ps from the mean),0.016,0.000,0.006,0,0,
pd6-top-7,pd6-top-4 with the placer's repair off (hold 4103; repair 6580),0.105,0.000,0.011,0,0,
pd6-top-8,pd6-top-7 with the south band and the gates sharing their trunk run (hold 4095),0.041,0.000,0.007,0,0,
pd6-top-9,pd6-top-8 with the arbiters on the south tap (hold 6425; FF skew 65 ps),0.011,0.000,0.000,0,0,
pd6-final,slice and top of the present flow; the routed balance also pads slice rows early against the top's mean,0.020,0.000,0.008,0,0,
slice-signoff-6,sign-off of the pd6-final slice (whole run: PASS),0.086,0.000,0.013,0,0,
top-signoff-5,sign-off of the pd6-final top on that slice (whole run: PASS),0.042,0.000,0.004,0,0,
flat-7,make flat-timing on pd6-final (SS +32.6 ps; FF hold +3.8 ps; slices' port registers at most 19.1 ps from the top's mean),0.033,0.000,0.004,,,
targets-7,make check-targets on pd6-final with flat-7 (21 met),,,,,,
leakage-2,make leakage on pd6-final (SS 3.633 mW with the register files; standard cells 0.539 mW),,,,,,
repeaters-2,make repeaters on the pd6-final top (6380 repeaters),,,,,,
mutant-proofs-1,make mutant-proofs (35 of 35: 11 proofs of the six survivors and their lemmas; 24 expected counterexamples found),,,,,,
release-2,make signoff from a clean checkout of f32da20: 13 of 14 steps; scan_shift_top failed on a chain list that the hand-off step's placement had written over,0.042,0.000,0.004,0,0,
release-3,make signoff from a clean checkout of eb699a6 (release 1.1): 15 of 15 steps pass; SIGNOFF PASS at both levels with --release,0.042,0.000,0.004,0,0,
spares-1,base with 24 slice and 28 top spare groups spread by area: slice sign-off SIGNOFF FAIL on a net named like its tie cell (spare_000_tie); renamed spare_NNN_low,,,,,,
slice-signoff-7,slice sign-off with spares (--record): SIGNOFF PASS,0.063,0.000,0.008,0,0,4638.3
top-signoff-6,top sign-off with 28 spare groups: only electrical failed (slew 0.328 ns at u_tex_north.stage_q[163]/D over 0.32); routed repair now aims at 0.30 ns,0.080,0.000,0.011,0,0,4183.2
top-elec-1,electrical and slack after the slew target of 0.30 ns: 13 of 13 and 36 of 36,0.080,0.000,0.011,,,
eco-bench-1,bench of the patched copy (first RTL patch: flags at the arbiter's slice side): design 14/14 and bench 16/16,,,,,,
eco-route-dev-1,routing of a synthetic change of release 1.1 on M2-M4: 8 nets routed; 0 violations; 31628 held nets byte for byte,,,,0,0,
eco-1,first change on 28 area-spread groups (XOR at the arbiter's data register): slack and electrical only; setup -1.348 ns SS (spare flip-flop of the convention to u_arb1.out_data[191]); 9 endpoints,-1.348,-5.99,,0,0,
eco-2,36 density-weighted groups; driver buffers and 50 um stages: setup -1.532 ns; 83 slew pins over; spare buffers ran out,-1.532,-6.394,,0,0,
eco-bench-3,bench of the patched copy (convention applied at the port FIFO input; flags on the arbiter's output register): design 14/14 and bench 16/16; out_flip without the flags fails,,,,,,
eco-3,flip at the FIFO input with flags in the FIFO; units mapped apart; inverter pairs as repeaters: setup -0.798 ns (flag behind a port's 400 um repeater chain); 110 slew pins,-0.798,-7.008,0.003,0,0,
eco-4,flags on the arbiter's output register (final RTL): setup -0.573 ns; 121 slew pins,-0.573,-4.166,0.004,0,0,
eco-5,groups kept out of the channels (final base): setup -0.339 ns SS (convention register to u_port3 data_q[191]); 18 endpoints; 125 slew pins; hold -3.4 ps FF,-0.339,-3.604,-0.003,0,0,
eco-6,gates placed by all their pins (fan-in weight 1.0): setup -0.558 ns; 11 endpoints; 65 slew pins,-0.558,-1.910,-0.003,0,0,
eco-7,taps and new registers at the drivers of short nets: setup -0.581 ns; hold -0.166 ns on the ring spare flip-flop that the constraint still named by another spare (now found by query); reverted to eco-5 settings,-0.581,-5.292,-0.166,0,0,
eco-8,final change on the final base (no held net rerouted): whole sign-off with --record; 28 passed; slack -0.389 ns SS and -3.4 ps FF; electrical 125 slew and 4 capacitance pins; frozen 10 of 10 with 0 cells added; removed; resized; moved; 326 nets rerouted,-0.389,-3.992,-0.003,0,0,4086.6
slice-signoff-8,slice sign-off on the final base: SIGNOFF PASS (29; record compared),0.060,0.000,0.013,0,0,4654.5
top-signoff-7,top sign-off on the final base with --record: 28 passed; levels failed on a slice GDS merged again; then --only power;levels --record: power 247.0 mW,0.063,0.000,0.008,0,0,4086.6
change-paths-2,make change-paths on eco-8's layouts with port drivers and loads: changed ends before and after; the ring spare's hold +93.3 ps (release-4's report: -15.6 ps from ideal inputs),,,,,,
release-4,make signoff from a clean checkout of 8e70b4e (release 1.2): 23 of 25 steps pass; SIGNOFF PASS for the base slice and top with --release; the changed top fails slack (-0.389 ns SS; -3.4 ps FF) and electrical; its flat timing fails with it,-0.389,-3.992,-0.003,0,0,
change-targets-2,target check of the changed top on a netlist without fill (6_change_final.v from eco-database on eco-8's layout): 27,771 cells; RVT 84.9%; 0 SLVT,,,,,,
t1,change of the second topology mapped with release 1.2's mapper (copy stages on named spares); slack and electrical only: setup -283 ps (ring side); 57 slew pins,-0.283,,-0.004,0,,
t2,taps beyond 10 um through a buffer by the base net: 29 slew pins (last copy stage unbuffered),-0.252,,0.006,0,,
t8,gate placement weighting inputs and outputs alike; moves and swaps after the greedy placement: port 0's flag logic in a channel group,-0.195,,-0.003,0,,
t14,per-unit mappings chosen against the spares in reach: port 0 and port 1 short of AOI21 west of the spine,-0.154,,0.006,0,,
t20,base net timing (change-joins) in the cut choice; optimal assignment per gate type; hold at the ring spare from the port net,-0.116,,-0.011,0,,
t22,port 1's flags in the spine's south groups: setup -24 ps at access_rdata[12],-0.024,,0.004,0,,
t29,register fields in the steering groups; port nets and low-hold nets as poor cut nets; arrival against the earliest copy,-0.017,,0.008,0,,
t31,placement weights from base slack; repeaters only between the ends of a wire: setup met; 11 slew pins,0.053,,0.007,0,,
t36,flop buffers before any net; copy after the hold buffers where setup is ample: 1 slew pin at 0.32003 ns,0.050,,0.006,0,,
t42,tap buffers before any net (committed setting): slack and electrical pass,0.056,,0.007,0,,
keep-wiring-1,route of the t42 change on M2 to M5 keeping the base wiring of nets that only gain a pin: 34 of 55 kept whole; the 4 with M6/M7 trunks rerouted,,,,,,
change-signoff-13,whole --release sign-off of the t42 change in the work tree: 30 passed; record failed on the renewed slack (then --only slack;design;size;routing;power --record),0.057,0.000,0.007,0,0,4086.6
change-checks-13,own checks of the changed top in the work tree: all pass but change_flat_timing (the ring spare's crossing timed as synchronous hold; fixed: +0.2 ps) and change_reset_netlist_together (power-up order; pending),,,,,,
release-5a,make signoff from a clean checkout of c171a90: stopped in its third step to take the change's ring constraints into the changed top's flat timing (bc5e230),,,,,,
release-5,make signoff from a clean checkout of bc5e230: every base step passed (SIGNOFF PASS slice and top; flat +58.4/+4.9 ps) and change_top; stopped in change_signoff when its mapping was found to take spare_023_nandl where the work tree took spare_023_nand1 (hash seed; fixed in d0605aa),,,,,,
release-6,make signoff from a clean checkout of d0605aa (release 1.3): 29 of 30 steps pass in 66 min; SIGNOFF PASS for the base slice and top and the changed top with --release; the changed top's netlist reset simulation with both resets together fails (pending),0.057,0.000,0.007,0,0,4086.6
r14-map-1,work tree: release 1.4's mapping on release 1.3's routed top (eco_map_base.py); 1 changed point (access_ack); residual AO221 mapped to 5 gates; resubstitution proved but not taken for a one-cell cone; sync on spare_001_ff0/ff1; 16 connections; 6 over 50 um,,,,,,
r14-route-1,work tree: route of 22 nets on M2 to M4; first try stopped on release 1.3's DEF text (pins on one line); base of the comparison written again by the router's session; then 0 violations; 7 of 42 GDS layers differ from release 1.3's (M1 to M4 and V1 to V3),,,,,,
r14-signoff-1,work tree: whole sign-off of qai_top_eco2: 30 passed; record failed (no row yet); then --only bench;slack;design;size;routing;power;exceptions --record wrote 17 figures,0.057,0.000,0.007,0,0,4086.6
r14-crossing-trial,work tree: spare_001_ff0's clock moved to a ring_clk leaf in a copy of the DEF; --only crossings fails (1 unlisted crossing spare_001_ff0 to spare_001_ff1; stage 1 of ring_rst_n feeds a flip-flop of another clock),,,,,,
r14-flat-1,work tree: flat timing of the release 1.4 top with its slices: +54.8 ps SS func; +283.0 ps SS shift; +0.5 ps FF (worst quad_data[16] to u_steer.entry_data_q[16] as in release 1.3),0.055,,0.0005,,,
r14-hold-analysis,work tree: release 1.3's flat hold at FF (+0.2 ps): 67 ends within 5 ps of the worst; all base paths (quad_data and plane_data into u_steer and u_tracker); capture clock +6.5 to +7.0 ps from 3.2 to 3.8 fF of coupling of four unchanged clk_tap_north_3 clock nets to new wires of the ddy change; none made by the change,,,,,,
r14-reset-1,work tree: change2-reset-rtl 300 runs pass after the acknowledge check skips an acknowledge held by the ring reset (54 X-start runs missed in its original form); -rtl-13 6 runs show the fault (1 access at 17.5 ns); change2-reset-netlist 120 runs pass; -netlist-13 shows CONTROL unknown,,,,,,
release-7,make signoff from a clean checkout of ce777a4 (release 1.4): 43 of 46 steps pass in 122 min; SIGNOFF PASS slice; base top and release 1.3 top with --release (DEFs equal release-6's; GDS equal with dates zeroed); release 1.4 top 30 passed and record failed on 4 figures not recorded; its reset simulation lacked the bench's define; release 1.3's together run fails (pending),0.057,0.000,0.007,0,0,4086.6
release-7b,in release-7's build folder at eb05cfd: signoff run signoff/qai_top_eco2.toml --release: SIGNOFF PASS (31 passed); make -f eco2/eco2.mk change2-reset-sim: RESET PASS (3 slice and 3 top runs),0.057,0.000,0.007,0,0,4086.6
r20-a,work tree: top laid out again from release 2.0's netlist with release 1.4's flow (old spare plan): routed; hold cells 4423 (tree step 4411); repeaters 6673; FIFO captures 1412 hold cells,0.053,0.000,0.006,,0,
r20-b,work tree: tree groups padded when early at SS and FF against the latest group: hold cells 4642; setup +70.5 ps (flow),0.070,0.000,,,0,
r20-c,work tree: as r20-b with the smaller pad within twice the tolerance: hold cells 4546,0.065,0.000,0.009,,0,
r20-d,work tree: as r20-c with hold repaired only on the extracted routes: hold cells 2780; repeaters 6608; FIFO captures 682,0.070,0.000,0.005,,0,
r20-f,work tree: as r20-d with synchronizer stages side by side: hold cells 3109,0.059,0.000,0.007,,0,
r20-g,work tree: as r20-f with the latest slice row as targets at both corners (kept): hold cells 2678; repeaters 6625; FIFO captures 328; routed FF spread 31.0 ps (r20-a 21.4),0.086,0.000,0.006,,0,
r20-e-signoff,work tree: signoff run signoff/qai_top.toml on r20-d's layout (same as r20-d): slack 36 of 36 and every check through power passed (run still going when recorded),,,,,,
spine-1,spine copy: baseline of r20-d for the spine study: repeaters 6608; hold 2780,0.070,0.000,0.005,,0,
spine-2,spine copy: 1418 long spine nets on M5 to M7 before placement repair: repeaters 6512 at global route; hold -139.1 ps at global route; not routed; not kept,0.081,,-0.139,921,,
spine-3,spine copy: every second M5 and M7 strap pair over the spine removed: repeaters 6492; hold cells 2944; setup +59.0 ps; not kept,0.059,0.000,0.005,735,0,
release-8,make signoff from a clean checkout of 579acd1 (release 2.0): 24 of 24 steps pass in 101 min; SIGNOFF PASS slice (29) and top (31) with --release and the three fault entries caught; slice DEF and GDS equal release-6; drop-in equal to release 1.4; hold cells 2678,0.093,0.000,0.006,0,0,4146.2
hold-1,make hold-slack on release-8's build folder: hold chains of the routed top by path class with the worst early slack through each in the four flat sessions; the 945 cells on the attribute outputs keep at least 75.6 ps at FF and are not needed; input-port chains median 53.1 ps; no cell removed,,,0.006,,,
hold-2,make hold-trim on release-8's build folder: the 945 output-port hold cells taken out of a copy of the routed top and 676 nets routed again with 0 violations; sign-off timing and electrical pass with setup +93.5 ps and hold +6.2 ps; hold cells 1733; study only,0.093,0.000,0.006,,0,
s10-func,signoff --only lock design bench coverage mutants on release 2.1's RTL: bench 16 of 16; workload 2000 beats per kcycle; lines 100% (1224 of 1224); branches 99.8% (520 of 521); mutants 30 of 30 and control 17 of 20,,,,,,
r21-a,top laid out again from release 2.1's netlist with the hold margin of 5 ps: sign-off setup +104.3 ps hold +3.2 ps; flat hold -1.0 ps at FF (attr1_ready to u_port1.attr_last); hold cells 2419,0.104,0.000,0.003,0,0,
r21-b,as r21-a with the hold margin of 10 ps: sign-off setup +103.5 ps hold +8.1 ps; flat setup +59.7 ps hold +8.1 ps; hold cells 3097,0.103,0.000,0.008,0,0,
s10-slice,signoff run qai_slice --release on the rebuilt slice (DEF and GDS equal release-6): SIGNOFF PASS (29); lines and branches 100%; mutants 27 of 30 and control 18 of 20,0.060,0.000,0.013,0,0,4654.5
s10-record,signoff run qai_top --record on r21-b with s10-slice's run: SIGNOFF PASS (30); power 247.3 mW with the slices; cell area 4134.4 um2,0.103,0.000,0.008,0,0,4134.4
release-9,make signoff from a clean checkout of a0d19d8: 21 of 24 steps pass in 44 min; SIGNOFF PASS slice (29) and top (31); cell classes, leakage and repeaters failed on five max_cap buffers that no cell class named,0.103,0.000,0.008,0,0,4134.4
release-10,make signoff from a clean checkout of 50b872e (release 2.1): 24 of 24 steps pass in 44 min; SIGNOFF PASS slice (29) and top (31) with --release and the three fault entries caught; slice DEF and GDS equal release-6; top DEF equal to r21-b; drop-in equal to release 1.4; hold cells 3097,0.103,0.000,0.008,0,0,4134.4
hold-3,make hold-slack on release-10's build folder: the 1142 hold cells on the attribute outputs (702 chains) keep at least 75.4 ps at FF and are not needed; input-port chains median 28.6 ps at FF; one chain untimed in each session (hold69920 in the scan_en tree, which both modes hold constant); no cell removed,,,0.008,,,
