run,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,cells,note
flow-00,ae99671,synthesis,-0.146,-29.105,-,-,-,13704.0,41354,first synthesis; figures by ideal clocks and fan-out wires; core sized 190.94 x 146.88 um
flow-01,ae99671,placement,-0.574,-5193.09,0.009,0,-,14909.7,47726,scan_en counted from apb_clk as well; every scan_en path into clk fell under the 1 ns crossing bound
flow-02,627fa42,placement,0.119,0.000,0.008,0,-,-,-,the flow's check found the three reset synchronizers' first stages unconstrained
flow-03,2915632,placement,0.119,0.000,0.009,0,-,15176.5,49102,M5 straps at 2.7 um; static drop 1.19% to 0.85% (VDD) and 1.10% to 0.74% (VSS)
flow-04,0d735f1,placement,0.118,0.000,0.008,0,-,-,-,equivalence of the placed netlist: paired registers inconclusive; mode replace proved it
flow-05,490dca3,placement,0.119,0.000,0.009,0,-,15176.5,49102,ci-flow from a clean build in 42 s; loop stages L1 443 L2 549 L3 354 L4 502 ps
flow-06,a592c46,placement,0.119,0.000,-0.016,0,-,15176.5,49102,early sign-off passes in func and shift; hold at FF with ideal clocks misses only on 211 SRAM inputs
flow-07,9c7a1e5,placement,0.090,0.000,0.008,0,-,15122.8,48241,clock gates moved to their registers (73 um to 2 um); loop stages L1 507 L2 522 L3 383 L4 422 ps
flow-08,f1e3486,clock tree,0.111,0.000,0.008,-,-,-,-,SRAMs fed from the tree's first level 138 to 144 ps ahead at SS and 86 to 93 at FF; no hold buffer on a macro input; register spread 8 ps
flow-09,f1e3486,detailed route,0.160,0.000,0.008,0,16,-,-,first route; 16 spacing markers between the 1.6 um M8 and M9 straps set 0.4 um apart
flow-10,5212e54,ECO,0.124,0.000,0.008,0,0,8270.4,51372,straps 1 um apart; registers over 24 loads cloned before repair; the ECO found nothing to repair
flow-11,5212e54,sign-off,0.129,0.000,0.006,0,0,8270.4,51372,SIGNOFF FAIL: apb_paddr[1:0] unread; scan_out[6] without a port buffer; no record yet
flow-12,feaa27f,sign-off,0.138,0.000,0.007,0,0,8251.0,51078,SIGNOFF PASS in func and shift at SS TT FF; IR 0.87% VDD and 0.95% VSS fed at M9; own fanout check failed on u_rst_sync.q (203 loads)
flow-13,6926446,sign-off,0.124,0.000,0.005,0,0,8300.0,50934,make signoff from an empty build: SIGNOFF PASS; largest fanout 24; scan shift passed; four-state run on the RTL failed at its third edge after the added reset register
flow-14,e48a2c8,sign-off,0.124,0.000,0.005,0,0,8300.0,50934,make signoff passed every step: SIGNOFF PASS; checks; scan shift and four-state runs on RTL and netlist
flow-15,1ee8ea7,sign-off,0.141,0.000,0.003,0,0,8305.2,50803,SRAM feeds delayed to 112-116 ps early at SS and 75-80 at FF; make signoff passed every step; IR 0.87% VDD and 0.95% VSS
flow-16a,309cae1,sign-off slack,0.156,0.000,0.006,-,0,8488.8,51856,clock-gated netlist with the old stitching: longest clk chain 1069; 6261 hold buffers (5178 on scan inputs)
flow-16,ebd2dde,sign-off slack,0.164,0.000,0.005,-,0,8046.7,46601,chains by clock leaf 750-751 (752 shift cycles); delay cells for hold repair; 891 hold buffers; margin kept at 10 ps
flow-17,cf18d0c,sign-off,0.164,0.000,0.005,0,0,8046.7,46601,clock gating throughout (453 gates; 95.5% of flip-flops); fixed outline; idle power 51.84 to 39.68 mW; SIGNOFF FAIL on the record check alone before --record
flow-18,829621a,sign-off,0.164,0.000,0.005,0,0,8046.7,46601,make signoff --record from an empty build: SIGNOFF PASS; hand-off views rebuilt equal to views/; every project check and simulation passed
flow-19,415ec15,sign-off,0.168,0.000,0.010,0,0,8049.3,46817,u_apb.cfg_addr gated and copied as a capture of held APB data; make signoff --record from an empty build: SIGNOFF PASS with every project check
flow-20,9fcbeb8,release,0.168,0.000,0.010,0,0,8049.3,46817,make signoff with the release bars from an empty build at release-1.0: SIGNOFF PASS (30 passed) with every project check
flow-21,2c88a48,sign-off timing at 0.8 ns,-0.032,-0.412,0.010,-,-,8049.3,46817,release layout against the 1.25 GHz grade: 27 endpoints miss at SS; the status and stream handshakes and the estimator's multiply
flow-22,ee04b29,sign-off timing at 0.8 ns,0.009,0.000,0.010,0,-,8076.8,46909,release RTL through the flow at 800 ps: met with +9.2 ps; every worst class starts at a handshake input
flow-23,17e9715,sign-off at 0.8 ns,0.035,0.000,0.009,0,0,8129.7,47224,handshakes at the last select; 17-bit multiply steps; straps at 20 um: IR 0.63/0.77% at 1.25 GHz; all but rebuilt and record passed
flow-24,1ecf96a,sign-off,0.028,0.000,0.012,0,0,8072.7,46603,make signoff --record from an empty build: SIGNOFF PASS at 1.0 GHz (+228 ps) and at 1.25 GHz (+27.8 ps) on one layout with every project check at both periods
flow-25,856a4ac,release,0.028,0.000,0.012,0,0,8072.7,46603,make signoff with the release bars from an empty build at release-1.1: SIGNOFF PASS with both grades (30 passed each) and every project check; flow-24 reproduced exactly
flow-26,9f13aec,sign-off,0.004,0.000,0.010,0,0,8179.4,47477,base with 44 spare groups (924 cells): make signoff --record from an empty build: SIGNOFF PASS at 1.0 GHz (+204 ps) and at 1.25 GHz (+3.9 ps) with every project check at both periods
flow-27,8b080f8,sign-off,0.002,0.000,0.010,0,0,8179.4,47477,"make signoff --record from an empty build: base and metal-only ECO (14 spares, 32 nets rerouted, 0 cells added or moved); SIGNOFF PASS with all four configurations and every project check but base-unchanged (since fixed)"
flow-28,b5465bd,release,0.002,0.000,0.010,0,0,8179.4,47477,make signoff with the release bars from an empty build at release 1.2: SIGNOFF PASS with the base (30 passed each) and the ECO (31 passed each) at both grades and every project check; flow-26 and flow-27 reproduced exactly
flow-29,e0c13b8,sign-off,0.015,0.000,0.012,0,0,8082.6,47048,"release 1.3 trial: make signoff from an empty build; every project check passed and sign-off passed all but rebuilt (the views still those of release 1.2) and record (figures moved) at both grades and the setup goal at 0.8 ns (+14.9 ps against +20 ps, four hold buffers on sts_ready); idle 23.01 / 28.67 mW"
flow-30,802a090,sign-off,0.049,0.000,0.012,0,0,8072.8,47142,"make signoff with the setup margin from an empty build; sign-off refused --release with --record in one run, and then ran with --record alone on that build: every check passed at both grades but the rtl check's random runs (sts_data in cycle 0 with the whole streamer under [[retimed]]); figures recorded; power 56.30 / 70.28 mW, idle 23.03 / 28.69 mW"
flow-31,937c665,release,0.049,0.000,0.012,0,0,8072.8,47142,make signoff with the release bars from an empty build at release 1.3: SIGNOFF PASS with both grades (30 passed each) and every project check; flow-30 reproduced exactly
flow-32,601e75f,route,0.163,0.000,0.012,"36 edges in the router's reserve, none short of tracks",0,-,-,"the compact derivative's first layout, with the full outline's placement density (0.62) and M8 pitch (20 um) in place of that commit's; figures from the flow's ECO stage at 1.0 GHz; no sign-off"
flow-33,601e75f,sign-off,0.208,0.000,0.012,"18 edges in the reserve, none short of tracks",0,8090.8,47104,"the derivative at density 0.56 with M8 at 16 um; sign-off passed 28 checks, failing only rebuilt and record (no views or row yet); loop stage spread 219.8 ps against 150 ps; power 56.73 mW"
flow-34,1cb5e77,sign-off,0.098,0.000,0.010,"16 edges in the reserve, 5 after repair, none short of tracks",0,8096.8,47484,"the derivative with the loop balance (spread 120.7 ps) and both layouts recorded with --record: SIGNOFF PASS with ldpc_dec, ldpc_dec_1g25 and ldpc_dec_compact; the full outline equal to release 1.3; derivative power 56.67 mW, idle 22.91 mW"
flow-35,e3787c1,release,0.098,0.000,0.010,"16 edges in the reserve, 5 after repair, none short of tracks",0,8096.8,47484,"make signoff with the release bars from an empty build at release 1.4: SIGNOFF PASS with ldpc_dec, ldpc_dec_1g25 and ldpc_dec_compact (30 passed each) and every project check on both layouts; flow-34 reproduced exactly; 78 min; a first attempt at 3d8fbf8 built the derivative at the exported 800 ps and was stopped"
flow-36,6892a96,route,0.0065,0.000,0.012,"16 edges in the reserve, 3 after repair, none short of tracks",0,-,-,"the derivative at 800 ps with release 1.4's flow and L3 constraint (310 ps), repeating release 1.4's first release attempt; macros 32.0 to 37.9 ps ahead at FF (clock report failed): the tree's root in the middle channel at 66 ps and no early branch near the row; 1,242 hold buffers; figures from the flow's ECO report; no sign-off"
flow-37,6892a96,route,0.0559,0.000,0.012,"19 edges in the reserve, 11 after repair, none short of tracks",0,-,-,"L3 constraint at 110 ps for 800 ps, on six threads: loop spread 58.6 ps; macros 65.3 to 78.4 ps ahead at FF only because the tree's root stood by the clk port; 827 hold buffers; no sign-off"
flow-38,a44bc5b,route,0.0524,0.000,0.0125,"26 edges in the reserve, 13 after repair, none short of tracks",0,-,-,"the flow of a44bc5b without its stage pairs; the macros fed from a chain of buffers at the clk port, six tries on seven threads: four stopped by the tree stage below 65 ps at FF, the last (BUFx12f feeds at the chain, aim 115 ps) 65.6 to 76.4 ps at FF; 751 hold buffers, spread 38.2 ps; no sign-off"
flow-39,a44bc5b,route,0.0461,0.000,0.0113,"37 edges in the reserve, 13 after repair, none short of tracks",0,-,-,"stage pairs joined on shared leaves within 40 um, on six threads: 711 hold buffers; sign-off's slack passed at both periods with --only, its power and IR could not read the netlist (the chain's first buffer and its net had one name) and parasitics failed on that net"
flow-40,4695759,route,0.0428,0.000,0.012,"22 edges in the reserve, 9 after repair, none short of tracks",0,-,-,"stage pairs on seven threads over release 1.4's build folder (another layout than from empty): 848 hold buffers, clk skew 34.5 ps at SS; sign-off --only timing, power and IR at 0.8 ns passed: setup +43.3 ps, hold +11.9 ps, power 70.95 mW"
flow-41,4695759,route,0.0627,0.000,0.012,"placement of flow-40",0,-,-,"the stage pairs against none on one placement (785 against 848 hold buffers, data across leaves 270 and 269, so withdrawn in 9946ef6); the hold buffers traced to gates that share a leaf (72 of 270 in release 1.4) and to the ECO stage (about 610 of 785); a removal of 206 after the ECO put 209 back, not kept"
flow-42,04f489e,sign-off,0.0587,0.000,0.0124,"26 edges in the reserve, 13 after repair, none short of tracks",0,8117.9,-,"the derivative closed at 800 ps from an empty build, recorded with --record: SIGNOFF PASS with ldpc_dec_compact (+258.7 ps) and ldpc_dec_compact_1g25 (+58.7 ps); power 56.96 and 71.11 mW, idle 23.00 and 28.65 mW, IR 0.58% and 0.72%; 751 hold buffers, spread 38.2 ps; views committed in 04f489e"
flow-43,99dd984,release,0.0587,0.000,0.0124,"26 edges in the reserve, 13 after repair, none short of tracks",0,8117.9,-,"make signoff with the release bars from an empty build at release 1.5: SIGNOFF PASS with ldpc_dec, ldpc_dec_1g25, ldpc_dec_compact and ldpc_dec_compact_1g25 (30 passed each) and every project check on both layouts at both periods; flow-42 and the full outline's figures reproduced; 100 min"
flow-44,6c2af35,placement,-0.0364,-0.0714,0.0118,-,-,7932.9,49414,"the derivative at 800 ps without the L3 constraint, on seven threads: loop spread at placement 110.7 ps against 110.0 ps with it, L3 the worst stage in both, since the floorplan's scan swap drops the constraint until the tree stage; the tree stage stopped with u_page0 60.6 ps ahead at FF, and a trial route past that stop gave 94.6 ps against 38.2 ps, so the constraint stays; cell area without the macros; no sign-off"
flow-45,6c2af35,placement,0.0156,0.000,0.0106,-,-,7936.2,49492,"the derivative through placement over release 1.4's build folder (built at e3787c1): without a key the netlist's database kept 1000 ps and 340 ps of L3 uncertainty and gave release 1.4's placement again (44,828 of 48,104 common instances elsewhere, loop spread 193.4 ps at 800 ps); keyed in 6c2af35, every result through placement equals the empty folder's byte for byte, and so over flow-44's folder with the constraint restored"
flow-46,a3588fd,route,0.0451,0.000,0.0118,"not recorded; detailed routing 30 violations with a 0.024 um tier gap, 0 with 0.072 um",0,8158.9,48074,"the parity derivative's first layout, on the memory wrappers' netlist (f0f8011): six memory blocks along the north edge, the full outline's pins; macros 70.6 to 79.8 ps ahead at FF with three buffers ahead of the register tree; 1,176 hold buffers; sign-off --only slack,electrical at both grades (+245.2 ps at 1.0 GHz)"
flow-47,314a57b,route,0.0444,0.000,0.0117,"6 edges in the reserve, 4 after repair, none short of tracks",0,8195.2,47951,"the memory clocks without a delayed register tree, four layouts on the wrappers' netlist: ICGx8DC memory gates and the ladder at the tier boundary give 65.9 to 77.8 ps at FF and 913 hold buffers (1,176 with three root buffers, 843 with none and late macros); sign-off --only slack,electrical at both grades (+244.4 ps at 1.0 GHz)"
flow-48,5cea229,route,0.0603,0.000,0.0119,"1 edge in the reserve, none short of tracks",0,8548.8,50347,"the error registers' netlist (9313c3c): the tree stage stopped with u_page0's far macros 55.2 ps ahead at FF on the ladder's first rung, and one buffer ahead of the register tree gives 72.0 to 83.6 ps routed; 794 hold buffers; the fanout check fails on u_rst_sync.q (28 loads, core_reset_n's 25 copies); sign-off --only slack,electrical at both grades (+260.3 ps at 1.0 GHz)"
flow-49,b6ec5d6,route,0.0547,0.000,0.0096,"1 edge in the reserve, none short of tracks",0,8581.2,50263,"the ECO's hold margin at 5 ps (794 hold buffers fall to 490 on flow-48's netlist) and the RTL of 39f4ee8 with two root buffers: 511 hold buffers, macros 67.4 to 77.8 ps ahead at FF, logic power 24.91 and 31.11 mW; sign-off's drop check ruled it out at 1.20% at 1.25 GHz (0.96% at 1.0 GHz)"
flow-50,26c0290,route,0.0516,0.000,0.010,"2 edges in the reserve, none short of tracks",0,8656.1,-,"the power grid for the 34-bit macros: drop solved on flow-49's layout for each pitch (M7 5.4 um and M8 6.7 um 0.93%, M5 1.8 um and M8 10 um 0.75%); the M5 layout's tree took 1,076 buffers for 893 and left 857 hold buffers and 8,656 um2, so M5 stays; flow's figures, no sign-off"
flow-51,26c0290,route,0.0526,0.000,0.0107,"no edge in the reserve",0,8649.0,51284,"the M7 and M8 grid built with two root buffers: drop 0.85% at 1.25 GHz, but 8,649 um2 of cells against 8,600; macros 74.3 to 91.4 ps ahead at FF; flow's timing, sign-off placement and ir only"
flow-52,26c0290,sign-off,0.0465,0.000,0.0097,"4 edges in the reserve, none short of tracks",0,8582.3,51284,"the parity derivative closed at 800 ps on the RTL of 39f4ee8, hand-off views in 0f2e51f: sign-off by group (slack, electrical, placement, ir, power, clocks, sdc, constrained, exceptions, macros, grid, routing, parasitics, corners, drc, lvs, bench, goals) passed; +246.5 ps at 1.0 GHz; logic power 25.18/31.44 mW, idle 3.15/3.90 mW; drop 0.69%/0.86%; 503 hold buffers; spread 113.0 ps; macros 73.1 to 86.2 ps ahead at FF; the fanout check fails on u_rst_sync.q (28 loads)"
flow-53,8a699d7,sign-off,0.0404,0.000,0.0105,"3 edges in the reserve, none short of tracks",0,8591.8,50548,"the parity derivative on the final RTL (89ab187, written bits off the core reset), views in 2023333: every project check passes at both periods (fanout 24); without the root buffer 8,591.8 um2 (8,603.9 in the project's count with it) and 662 hold buffers; sign-off by group passed: +240.4 ps at 1.0 GHz, logic power 25.31/31.60 mW, idle 3.12/3.87 mW, drop 0.74%/0.93%, macros 71.6 to 82.5 ps ahead at FF, 1,034 cycles, DRC and LVS"
flow-54,26c0290,sign-off,0.2490,0.000,0.0121,-,0,8072.8,-,"the full outline and the compact derivative rebuilt from an empty folder with the parity sources: every committed view of both equal byte for byte, SIGNOFF PASS with ldpc_dec (+249.0 ps) and ldpc_dec_compact (+258.7 ps, 8,117.9 um2) at 1.0 GHz; 1.25 GHz configurations not run"
flow-55,2023333,sign-off,0.0404,0.000,0.0105,"3 edges in the reserve, none short of tracks",0,8591.8,-,"sign-off of run flow-53's database with both configurations and --record: SIGNOFF PASS with ldpc_dec_parity (+240.4 ps) and ldpc_dec_parity_1g25 (+40.4 ps), 28 passed each; power 92.21 and 114.53 mW, logic 25.31 and 31.60 mW (estimates)"
flow-56,99948d7,sign-off,0.2547,0.000,0.0120,"7 edges in the reserve",0,8076.3,-,"the three layouts rebuilt on the mended APB slave from an empty folder and recorded (--record on the figure checks); compact derivative 815 hold buffers at the ECO's 10 ps, 448 at 5 ps (454cfe2, +9.9 ps hold, 8,127.2 um2); parity +253.7 ps, +6.9 ps hold, 8,549.9 um2; hand-off scan table follows assigned ports"
flow-57,420c5aa,sign-off,0.2547,0.000,0.0120,-,0,8076.3,-,"release 1.6: make signoff --release from an empty build, SIGNOFF PASS with all six configurations, drops 0.52% to 0.96% against 1%, DEFs equal to flow-56, 78 minutes on 15 cores"
flow-58,aa61caa,ECO stage,-,-,-,-,-,-,-,"the assertion mend against release 1.6 (c3fcf0d), both built from empty folders on one machine: both synthesized netlists and all three layouts' final.def and final.v equal byte for byte; four-state run with assertions on from power-up fails c3fcf0d's RTL on both descriptions and passes aa61caa's"
flow-59,01f5091,sign-off,0.2547,0.000,0.0120,-,0,8076.3,-,"release 1.7: make signoff --release from an empty build, SIGNOFF PASS with all six configurations, four-state runs with assertions on from power-up, DEFs and netlists equal to flow-58, figures equal to flow-56, parity workload logic power 24.78/30.94 mW judged afterwards on its power folders, 89 minutes on 15 cores"
