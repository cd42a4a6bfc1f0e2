run,stage,lanes,place_density,setup_wns_ns,setup_tns_ns,hold_wns_ns,gpl_overflow,route_top5_h,route_top5_v,drc,cells,cell_area_um2,l_utilization_pct,note
r01,synth,1,,,,,,,,,33566,624679,52.0,first synthesis; logic cells 32200 (lane kept); outline derived
r01,synth,2,,,,,,,,,44167,800497,,logic cells 42685 (lane kept); not built further
r02,dpl,1,0.60,-0.445,-6.040,-0.501,0.0997,1.123,1.052,,,,53.4,worst paths main_tap to lane filter and post MAC multiplier
r03,dpl,1,0.70,-0.366,-1.872,-0.466,0.0982,1.109,1.047,,,,53.4,lane CONFIG registered locally; density raised; chosen
r03,dpl,1,0.80,-0.337,-1.887,-0.510,0.0992,1.086,1.100,,,,,trial; vertical routing estimate worse
r03,dpl,1,0.60,-1.766,-40.443,-0.397,0.0990,1.145,1.071,,,,53.5,trial on the same RTL; post MAC spread with 0.12 pF nets
r04,dpl,1,0.70,-0.646,-10.239,-0.467,0.0991,1.114,1.062,,,,53.3,after the post multiplier split; misses -0.41 on post MAC and lane accumulator depth
r05,dpl,1,0.70,-2.032,-62.860,-0.517,0.0973,1.122,1.111,,,,,no multiplier region after the post MAC products were registered; multiplier spread over 1.2 mm
r05,dpl,1,0.70,-0.810,-0.936,-0.413,0.0979,1.429,1.384,,,,,multiplier region at density 0.60
r05,dpl,1,0.70,-0.446,-3.562,-0.467,0.0973,1.380,1.379,,,,53.6,multiplier region at density 0.45; chosen
r06,dpl,1,0.70,-0.440,-3.108,-0.407,0.0973,1.351,1.540,,33989,640175,53.4,outline 3045.6 x 2010.96 re-derived; lane region holds the lane alone
r07,dpl,1,0.70,-1.921,-217.023,-0.471,,,,,,,,trial: inclusive regions for the bank channels' cells; bank read paths worse; not kept
r08,dpl,1,0.70,-0.950,-21.302,,,,,,,,,trial: RTL without x reads; same flow; bank 0 read paths worse by placement alone; not kept
r08,dpl,1,0.70,-0.950,-21.293,,,,,,,,,trial: as above with repair_design before legalization; 768 bank outputs over their 64 fF limit; not kept
r08,dpl,1,0.70,-4.334,-141.992,-0.420,,,,,,,,trial: as above with per-bank capture regions; bank read paths gone; BIST compare and write mask fanout surface; not kept
r09,dpl,1,0.70,-1.587,-124.044,-0.573,,,,,,,,trial: per-bank BIST bus and mask copies and a byte-wise BIST compare with r08's capture regions; BIST copy to its bank 17 cells; not kept
r09,dpl,1,0.70,-1.854,-147.247,-0.623,,,,,,,,trial: as above with the copies in the capture regions; maint_quiet and the reset net surface; not kept
r09,dpl,1,0.70,-2.275,-89.724,-0.617,,,,,,,,trial: the same RTL on the committed flow; worst path moves to the post divider; not kept
r10,cts,1,0.70,-1.483,-947.811,0.000,,,,,,,,tree cells pushed out of the exclusive lane region; global route overflowed and read hold -2.747
r10,route,1,0.70,-0.218,-0.507,-0.044,,,,0,46400,,,flow figures after extraction; regions inclusive after placement; tree cells centred and joined; drive 4 and up; func slow setup -0.459 at sign-off
r11,eco,1,0.70,-0.459,-3.396,0.018,,,,686,,,,west slot on correct parasitics: ECO round left 686 router violations at the inner corner; not kept
r11,route,1,0.70,0.323,0.000,0.064,,,,0,,,,lane and buffer in the south leg; sign-off slack and clocks pass; 31 buffer outputs over 64 fF
r11,eco,1,0.70,0.497,0.000,0.093,,,,0,,,54.2,capture band beside the buffer; tie buffers of scan_out removed; port buffers; sign-off slack clocks electrical structure pass
r13,dpl,1,0.70,0.668,0.000,-0.510,,,,,,,,bank capture flops locked at their data pins; repair_design and setup repair before the tree
r13,eco,1,0.70,0.347,0.000,0.092,,,,0,48007,882167,54.5,full sign-off PASS on 3df484f; figures recorded in runs/signoff.csv
r14,eco,1,0.70,0.346,0.000,0.095,,,,0,,,,r13 flow timed with the sign-off extractor's SPEF scaled per corner; sign-off +0.347
r15,eco,1,0.70,0.520,0.000,0.058,,,,0,,,,placement's rebuffer chains removed in detailed placement; clock port buffers
r16,eco,1,0.70,0.556,0.000,0.094,,,,0,,,,test controls false in the tree stage's repair; clock groups and targets
r18,eco,1,0.70,0.556,0.000,0.094,,,,0,,,,second strap set over the symbol buffer; fast-corner worst cut 0.725
r19,eco,1,0.70,0.556,0.000,0.097,,,,0,45949,855354,53.9,full sign-off PASS on the flow of 3adae4e; figures recorded in runs/signoff.csv
r20,eco,1,0.70,0.556,0.000,0.097,,,,0,45949,855354,53.9,release 1.0: make signoff RELEASE=--release on a clean clone of 61d6268 gave SIGNOFF PASS in 28 min
r21,abstract,1,,,,,,,,0,,,,test top routes 102 nets from a stand-in neighbour in the notch to the symbol pins through views/douala_peq.lef with 0 violations
r22,synth,2,,,,,,,,,44576,816937,,douala_peq_2lane first synthesis; 44562 cells without macros and 43033 logic cells; cells per unit in r22
r23,eco,2,0.70,0.625,0.000,0.081,0.0961,,,0,,,54.2,douala_peq_2lane first layout from the r22 netlist: clock rows A to L; sign-off --only all but function power and decks plus LVS 19 of 19
r23,eco,2,0.70,,,,,,,0,,,53.9,douala_peq_2lane rebuilt from the hand-off fix (d56ef0a): placed WNS +0.676; 94 GR edges over adjusted capacity
r23,eco,1,0.70,,,,,,,0,,,53.8,douala_peq rebuilt from the hand-off fix (d56ef0a): placed WNS +0.674; sign-off in r24
r24,signoff,1,0.70,0.279,0.000,0.085,,,,0,34157,846853,53.8,douala_peq after the hand-off fix: SIGNOFF PASS 30 passed; power 42.67 mW typical on the sustained run
r24,signoff,2,0.70,0.264,0.000,0.083,,,,0,44527,1068130,53.9,douala_peq_2lane: 29 passed and gatesim failed on the busy run's 20-minute time-out (passes alone in 13 min); patience doubled
r25,release,1,0.70,0.279,0.000,0.085,,,,0,34157,846853,53.8,release 1.1 (5a63029): make -j3 signoff RELEASE=--release from a clean checkout: SIGNOFF PASS 31 passed in 3051 s; own checks pass
r25,release,2,0.70,0.264,0.000,0.083,,,,0,44527,1068130,53.9,release 1.1 (5a63029): make -j3 signoff BLOCK=douala_peq_2lane RELEASE=--release: SIGNOFF PASS 31 passed in 3401 s; own checks pass
r26,eco1,1,0.70,0.263,0.000,0.078,,,,0,34702,,,"ECO 1 layout on release 1.1's database (md5 1f85400a): 4391 cells added, 3117 removed, 0 moved, 8905 nets rerouted; flow timing; stitch fault fixed"
r26,eco1,2,0.70,0.142,0.000,0.077,,,,0,45390,,,"ECO 1 layout on release 1.1's database (md5 359d72c5): 4497 cells added, 3168 removed, 0 moved, 9190 nets rerouted; flow timing; stitch fault fixed"
r27,signoff,1,0.70,0.179,0.000,0.081,,,,,34702,,,ECO 1 sign-off from the working tree: clocks failed (296 ps clock slew at typical) until new flops took near leaves or new leaf cells; slack and clocks then passed
r27,signoff,2,0.70,0.235,0.000,0.083,,,,0,45390,,,ECO 1 sign-off from the working tree: clocks and electrical (leaf fanout 20) failed; after the leaf fix clocks electrical slack frozen drc goals passed
r28,release,1,0.70,0.179,0.000,0.081,,,,0,34689,859919,54.0,release 1.2 (af15281): make -j3 signoff ECO=eco1 RELEASE=--release from a clean checkout: SIGNOFF PASS 33 passed in 2968 s; own checks pass; 1.1 configuration also PASS (bf3dc65)
r28,release,2,0.70,0.235,0.000,0.083,,,,0,45376,1082496,54.2,release 1.2 (af15281): make -j3 signoff BLOCK=douala_peq_2lane ECO=eco1 RELEASE=--release: SIGNOFF PASS 33 passed in 3325 s; own checks pass; 1.1 configuration also PASS (bf3dc65)
r29,baseline,1,0.70,0.528,0.000,0.032,,,,0,34702,,52.2,baseline respin of c336028 (ECO 1 folded in): flow timing; power 34.85 / 42.57 / 52.25 mW at slow / typ / fast; placed utilization 53.2%
r29,baseline,2,0.70,0.246,0.000,-0.016,,,,0,45390,,52.2,baseline respin of c336028: flow timing; power 54.53 / 65.96 / 81.13 mW; worst supply cut 0.955
r30,closure,1,0.70,0.343,0.000,0.073,,,,0,37082,906079,54.9,respin closure a to f: reset bypass cell; routed setup margin 0.30; edge pins from the pin order; capture gates and early registers balanced; 29.90 mW at typical; one tree pin over the clock report's target
r30,closure,2,0.70,0.677,0.000,0.042,,,,0,49352,1139880,55.2,respin closure a to f as for one lane; 48.28 mW at typical; worst supply cut 0.693; clock report passes
r31,release,1,0.70,0.343,0.000,0.073,,,,0,37082,906079,54.9,release 1.3 (b48284f): make -j3 signoff RELEASE=--release from a clean clone: SIGNOFF PASS 31 passed in 3986 s; own clock report fails on one tree pin; 29.90 mW
r31,release,2,0.70,0.677,0.000,0.042,,,,0,49352,1139880,55.2,release 1.3 (b48284f): make -j3 signoff BLOCK=douala_peq_2lane RELEASE=--release: SIGNOFF PASS 31 passed in 4811 s; every own check passes; 48.28 mW
r32,release,1,0.70,0.351,0.000,0.069,,,,0,37082,905725,54.9,release 1.3 (91be049): far clock loads get a midpoint buffer each in the routed round; worst tree pin 0.218 ns at slow; extra DRC rules 862 and no marker; make -j3 signoff RELEASE=--release from a clean clone: SIGNOFF PASS 31 passed in 3099 s; every own check passes; 29.97 mW
r32,release,2,0.70,0.677,0.000,0.060,,,,0,49352,1139960,55.2,release 1.3 (91be049): as for one lane; worst tree pin 0.244 ns at slow; extra DRC rules 862 and no marker; SIGNOFF PASS 31 passed in 3679 s; every own check passes; 48.29 mW
r33,check,1,,,,,,,,0,37082,,,release 1.3 (91be049) layout of r32: bench's 12 runs take 29.1 s together in Verilator; a stricter copy of the kit's antenna deck finds 0 markers (22 with the 3 antenna diodes deleted)
r33,check,2,,,,,,,,0,49352,,,release 1.3 (91be049) layout of r32: bench's 12 runs take 30.5 s together; the stricter antenna deck finds 0 markers
r34,dpl,1,0.70,,,,,,,,37082,,54.6,spare sites from the distance rules: 121 clusters of 11 cells (3.6% of synthesized cells); 85 clusters of 20 cells at first (4.6%); placed and final spare checks pass with a 30 um margin and the spares locked after detailed placement
r34,dpl,2,0.70,,,,,,,,49352,,55.1,139 clusters of 11 cells (3.1%); 111 of 20 cells at first (4.5%); a second hold round at global route for two new scan links at -0.058 ns; notch pin strips guarded during detailed routing
r35,check,2,,,,,,,,,49352,,,release 1.3 power (r32) per lane: tap words 1.08 mW (1 lane) against 1.81 and 1.82 mW a lane; same passes per us; 39-symbol bursts against 20 toggle the shared word data bus 13.3 against 7.3 bits a cycle
r36,signoff,1,0.70,0.493,0.000,0.071,,,,0,37082,953520,55.9,electrical first failed on 103 pins of constant-net buffer trees and then on one scan enable branch (0.832 ns); fixed; SIGNOFF PASS 30 passed; own clock report then failed (offset 0.411 ns; tree pin 0.304 ns) and the routed round's midpoint rules were changed
r36,signoff,2,0.70,0.626,0.000,0.083,,,,0,49352,1188730,56.0,electrical first failed on 24 pins of constant-net buffer trees; fixed; SIGNOFF PASS 30 passed
r37,release,1,0.70,0.439,0.000,0.080,,,,0,37082,953440,55.9,release 1.4 (85ab311): 121 spare clusters; worst logic cell 185.6 um and control cell 107.9 um from a whole cluster; clock offset 0.345 ns; extra DRC rules 862 and no marker; SIGNOFF PASS 31 passed in 4273 s; every own check passes; 31.56 mW
r37,release,2,0.70,0.626,0.000,0.083,,,,0,49352,1188710,56.0,release 1.4 (85ab311): 139 spare clusters; 189.4 um and 104.2 um; clock offset 0.244 ns; extra DRC rules 862 and no marker; SIGNOFF PASS 31 passed in 4936 s; every own check passes; 50.48 mW
r38,eco,1,,0.433,0.000,0.080,,,,0,37082,953445,55.9,ECO 2 layout on release 1.4's final DEF (md5 56b61eaf); 73 spare gates from 16 clusters; 144 nets changed; first trials: gated event nets carry Metal5 and a tree on far clusters gave -1.967 ns and 42 slew pins; boundary-gate holds with placement moves and 13 spare buffers close it
r38,eco,2,,0.628,0.000,0.082,,,,0,49352,1188710,56.0,ECO 2 layout on release 1.4's final DEF (md5 51c339b2); 72 spare gates from 15 clusters; 144 nets changed; first route with every net held left 34 violations; 35 slew pins before the placement moves and 11 spare buffers
r39,signoff,1,,0.433,0.000,0.080,,,,0,37082,953445,55.9,ECO 2 SIGNOFF PASS 32 passed (6431e66 tree); nets_rerouted 183 of 400; no held layer changed; faults caught by the tags run; 31.59 mW; spare check's failing-input test then fixed
r39,signoff,2,,0.628,0.000,0.082,,,,0,49352,1188710,56.0,ECO 2 SIGNOFF PASS 32 passed (6431e66 tree); nets_rerouted 163 of 400; no held layer changed; faults caught by the tags run; 50.50 mW
r40,release,1,,0.433,0.000,0.080,,,,0,37082,953445,55.9,release 1.5 (23027c9): start DEF = 1.4's (56b61eaf); ECO final DEF = r39's; SIGNOFF PASS 33 passed in 4654 s; every own check passes; masks Metal1-4 and Via1-3; 31.59 mW
r40,release,2,,0.628,0.000,0.082,,,,0,49352,1188710,56.0,release 1.5 (23027c9): start DEF = 1.4's (51c339b2); ECO final DEF = r39's; SIGNOFF PASS 33 passed in 5578 s; every own check passes; masks Metal1-4 and Via1-3; 50.50 mW
r41,signoff,1,,0.458,0.000,0.075,,,,0,37142,942938,55.7,release 1.6 layout from the mended RTL (da9614d tree); SIGNOFF PASS 30 passed; every own check passes; shift times the register port's crossings; 31.71 mW
r41,signoff,2,,0.490,0.000,0.083,,,,0,49613,1185487,56.0,release 1.6 layout from the mended RTL (da9614d tree); SIGNOFF PASS 30 passed; every own check passes; shift times the register port's crossings; 49.83 mW
r42,release,1,,0.458,0.000,0.075,,,,0,37142,942938,55.7,release 1.6 (dcf22e8) from a clean clone: final DEF = r41's (0943f692); SIGNOFF PASS 32 passed in 4355 s with the release bars; faults 3 of 3; every own check passes; 31.71 mW
r42,release,2,,0.490,0.000,0.083,,,,0,49613,1185487,56.0,release 1.6 (dcf22e8) from a clean clone: final DEF = r41's (e685b502); SIGNOFF PASS 32 passed in 5365 s with the release bars; faults 3 of 3; every own check passes; 49.83 mW
