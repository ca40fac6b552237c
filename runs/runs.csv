run,level,commit_or_state,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
xbar_01,bsna_xbar,56d8b75 (rtl/bsna_xbar.sv sha256 78fbb0a0),1_synth,,,,,,2612,15280,synthesized: 15280 cells without 2882 buffers and ties; 2337 flops
xbar_01,bsna_xbar,56d8b75 (rtl/bsna_xbar.sv sha256 78fbb0a0),3_place,162.7,0.0,-0.6,,,2838,19365,func SS derated with scan; 44.7% utilization; SLVT 21.3%; hold before repair
xbar_02,bsna_xbar,56d8b75 (rtl/bsna_xbar.sv sha256 78fbb0a0),global route,,,,0,,2838,19365,no overflow on M2-M6; map in build/xbar/congestion/congestion.png
slice_01,bsna_slice,f8b3b4e + uncommitted slice RTL and flow,1_synth,,,,,,2045,15088,TAG_WIDTH 32: 15088 cells without 1159 buffers and ties (16247 in all); 2513 flops; SLVT 16.3%
slice_01,bsna_slice,f8b3b4e + uncommitted slice RTL and flow (TAG_WIDTH 40 trial),1_synth,,,,,,2429,17986,trial width nearest 18000 cells (41 gives 18135); 2817 flops
slice_02,bsna_slice,f8b3b4e + uncommitted slice RTL and flow,2_4_floorplan_pdn,,,,,,,,pdngen ran twice and was stopped at 28 min and 23 GB; grid step 11 s once fixed
slice_03,bsna_slice,f8b3b4e + uncommitted slice RTL and flow,3_place,-852.0,,,,,,,SE net daisy-chained by repair_design (101 buffers in series)
slice_03,bsna_slice,f8b3b4e + uncommitted slice RTL and flow,3_place,-10.2,-205.7,,,,,,SE tree built by scan_stitch.tcl; misses left on SE with a 500 ps scan_en budget
slice_04,bsna_slice,f8b3b4e + uncommitted slice RTL and flow,3_place,1.3,0.0,-10.5,,,2392,17217,pins fixed so the place stage keeps them; floorplan check passes
slice_05,bsna_slice,f8b3b4e + uncommitted slice RTL and flow,3_3_place_gp,25.7,0.0,-9.6,,,2395,17240,flow SDC func SS derated with scan; ideal clocks; 48.3% utilization; SLVT 10.2%
slice_05,bsna_slice,f8b3b4e + uncommitted slice RTL and flow,3_place,29.2,0.0,-9.2,,,2396,17242,48.3% utilization; SLVT 10.2%; hold before repair; CI and floorplan checks pass
slice_05,bsna_slice,f8b3b4e + uncommitted slice RTL and flow (TAG_WIDTH 40 trial),3_3_place_gp,-8.4,-8.4,-9.3,,,2826,20584,52.8% utilization
slice_05,bsna_slice,f8b3b4e + uncommitted slice RTL and flow (TAG_WIDTH 40 trial),3_place,-9.8,-21.4,-9.3,,,2827,20586,52.8% utilization; worst read_sop to abort_entry (18 stages)
slice_06,bsna_slice,f8b3b4e + uncommitted slice RTL and flow,4_1_cts,0.4,0.0,-39.1,,,,,stock tree trial; 2522 hold buffers; SRAM clock pins 230 ps before the flops
slice_07,bsna_slice,f8b3b4e + uncommitted slice RTL and flow,3_3_place_gp,,,,,,,,ci_checks and check_floorplan seen to fail on a missing SDC port and a flipped SRAM
slice_05,bsna_slice,f8b3b4e + uncommitted slice RTL (TAG_WIDTH 40 and rd_flush) and flow,1_synth,,,,,,2404,17775,19123 cells in all; 2818 flops; SLVT 14.6%; TAG_WIDTH 41 would give 17995
slice_05,bsna_slice,f8b3b4e + uncommitted slice RTL (TAG_WIDTH 40 and rd_flush) and flow,3_3_place_gp,-12.2,-35.2,-6.9,,,2823,20564,flow SDC func SS derated with scan; ideal clocks; 52.7% utilization
slice_05,bsna_slice,f8b3b4e + uncommitted slice RTL (TAG_WIDTH 40 and rd_flush) and flow,3_place,-12.0,-31.5,-7.9,,,2823,20566,52.7% utilization; SLVT 8.4%; worst read_valid to u_write.open (18 stages); CI and floorplan checks pass
top_01,bsna_top,56d8b75 + uncommitted top flow,3_5_place_dp,,,,,,,,DPL-0036: 2925 free cells inside the regions could not be legalized; regions released before legalization
top_02,bsna_top,56d8b75 + uncommitted top flow,3_place,-819.4,-31277.0,1.0,,,2282,14668,pacer gates pushed out of the west region by global placement; scan ports -263.4 ps in func
top_02,bsna_top,56d8b75 + uncommitted top flow,3_place,-180.7,-1569.4,0.1,,,2283,14448,logic joins its loads' region; ports buffered after global placement; flow drops scan_en and test_mode setup
top_03,bsna_top,f22049b + uncommitted top flow,3_place,-434.4,-74233.2,0.2,,,3728,21316,stale slice view with its read and output pins on the north edge; 320 ps slew limit added
top_03,bsna_top,f22049b (top RTL as committed) + uncommitted top flow,3_place,107.1,0.0,-0.7,,,2160,14148,slice views rewritten from the slice's current database; west units in a 60 by 60 um box
top_04,bsna_top,f22049b (top RTL as committed) + uncommitted top flow,1_synth,,,,,,1406,9046,top's own logic without 221 buffers and ties; 3656 flops; blocks as Liberty views
top_04,bsna_top,f22049b (top RTL as committed) + uncommitted top flow,3_place,103.8,0.0,-0.6,,,2161,14159,func SS derated with scan; ideal clocks; 49.6% utilization with blocks; SLVT 2.0%; hold before repair
xbar_03,bsna_xbar,56d8b75 + uncommitted xbar flow,3_3_place_gp,,,,,,,,ci_checks and check_floorplan pass; check_floorplan seen to fail on a moved pin and a cut chain
slice_08,bsna_slice,e7b951a,1_synth,,,,,,4692,17995,TAG_WIDTH 41 nearest 18000 on the RTL with the flush (40 gives 17775); 2856 flops
slice_08,bsna_slice,e7b951a,3_place,-45.9,-774.9,-7.5,,,2847,20593,53.0% utilization; SLVT 9.4%; worst read_valid to abort_entry through the window bypass
slice_09,bsna_slice,ebd0523 (TAG_WIDTH 41),3_place,0.0,0.0,-10.3,,,2933,21451,window judged against both bases in parallel; worst +30.4 ps; 53.9% utilization
slice_09,bsna_slice,ebd0523 + TAG_WIDTH 38,1_synth,,,,,,4660,18016,TAG_WIDTH 38 nearest 18000 on this RTL (37: 17555; 41: 18973)
all_01,bsna_slice,9cbfc34,3_place,19.4,0.0,-9.5,,,2777,20356,TAG_WIDTH 38; worst +19.4 ps; 52.2% utilization; SLVT 7.6%
all_01,bsna_xbar,9cbfc34,3_place,52.7,0.0,-0.6,,,2840,19376,specification budgets; worst +52.7 ps; 44.7% utilization; SLVT 21.3%
all_01,bsna_top,9cbfc34,3_place,55.0,0.0,-0.6,,,2324,15480,worst +55.0 ps; 49.8% utilization with blocks; SLVT 3.3%; own cells 10237
scan_01,all,5a53ece (placed databases),3_place,,,,,,,,scan shift: 60 chains 234 to 327 flops; 17194 flops each in one chain; cut SI seen to fail; four-state reset check passes; cut reset seen to fail
checks_01,all,9d67bff (placed and CTS scratch data),4_cts,,,,,,,,own checks tried on scratch data: flat setup -553 ps and hold -349 ps; insertion 1029 ps derated; latency 9; SLVT 8.1/18.0/3.3%; channels 11.7 and 9.1 um
xbar_04,bsna_xbar,7d3fdae + uncommitted xbar flow,4_1_cts,12.1,0.0,10.1,,,,,tree of LVT buffers with clock wires on M5; 3197 hold buffers; insertion 194 to 212 ps and skew 17.4 ps at SS without derate
xbar_04,bsna_xbar,7d3fdae + uncommitted xbar flow,5_1_grt,8.1,0.0,5.3,0,,3158,23171,no overflow on M2-M6 (52.05% used); 49.7% utilization; SLVT 17.9%
xbar_04,bsna_xbar,7d3fdae + uncommitted xbar flow,5_route,,,,,0,3158,23171,detailed route clean in 7 iterations (47 min on 4 threads)
xbar_04,bsna_xbar,7d3fdae + uncommitted xbar flow,6_final (trial sign-off),2.3,0.0,7.7,,0,3158,23171,final netlist unreadable (scan buffer names); 8 scan_out ports unbuffered; 58 pins over the 320 ps slew limit
xbar_05,bsna_xbar,df461fe + uncommitted xbar flow,5_1_grt,8.0,0.0,10.0,0,,3162,23186,no overflow (52.19% used); 1045 hold buffers at the tree and 62 at global route; SLVT 17.9%
xbar_05,bsna_xbar,df461fe + uncommitted xbar flow,6_final (sign-off),5.5,0.0,7.5,,0,3162,23186,whole sign-off: every check passes but ir (0.82% VDD and 0.88% VSS against 0.8%); 49.7% utilization; skew 24.0 ps nominal
top_05,bsna_top,7d3fdae + uncommitted top flow,3_place,-66.7,-297.0,-0.9,,,2342,15455,views state the planned 240 ps insertion on placed blocks; ideal clocks at the top; 49.8% utilization; SLVT 3.3%
top_05,bsna_top,7d3fdae + uncommitted top flow,4_cts,-8.8,,-0.4,,,,,leaf balancing (1024 delay cells) and block trunks; flow estimate with M5 clock wires; crossbar 6_final view and slice placed view
top_05,bsna_top,7d3fdae + uncommitted top flow,5_1_grt,-17.6,,-23.9,0,,,,global route 9.2% of M2 to M7 used; hold with HB delay cells first; slice placed view
xbar_06,bsna_xbar,df461fe + uncommitted xbar flow,5_1_grt,-6.6,-6.6,9.1,0,,3154,23094,M6 pairs centred; 3180 hold buffers at the tree and 85 at global route; no overflow (51.30% used)
xbar_06,bsna_xbar,df461fe + uncommitted xbar flow,5_3_fillcell,-4.6,,4.4,,0,,,extracted before the ECO round; nine input lanes miss setup
xbar_06,bsna_xbar,df461fe + uncommitted xbar flow,6_final (sign-off after ECO with hold margin 10),-18.6,,2.5,,0,3167,23241,a hold buffer of the ECO placed 8 um from its lane; every other check passes; drop 0.56% VDD and 0.62% VSS
xbar_06,bsna_xbar,df461fe + uncommitted xbar flow,6_final (sign-off),4.6,0.0,2.6,,0,3160,23143,SIGNOFF PASS; ECO with hold repaired only where it fails; 49.7% utilization; SLVT 18.1%; skew 21.5 ps nominal
slice_10,bsna_slice,9d67bff + uncommitted slice flow,4_1_cts (stock clusters and BUFx2 hold),,,-17.4,,,,,SRAM gates on the register tree; port registers +12 ps SS and +13 ps FF from the mean; hold repair +3.7% area
slice_10,bsna_slice,9d67bff + uncommitted slice flow,4_1_cts (clusters 12/20 um with trim and HB cells),,,-31.0,,,,,port registers -3.6 ps SS and +3.5 ps FF from the mean; hold repair +1.6% area
slice_10,bsna_slice,9d67bff + uncommitted slice flow,5_1_grt,-15.2,,-43.4,0,,3100,22347,kept tree: trunk buffers every 20 um and the platform wire estimate; 55.6% utilization; 4074 buffers and ties
slice_11,bsna_slice,9d67bff + uncommitted slice flow,5_route (sign-off on a copy),-8.5,,-42.8,0,0,3054,22350,every check but slack and ir passes; drop 0.899% VSS
slice_11,bsna_slice,9d67bff + uncommitted slice flow,6_final (ECO writing after extraction),-0.04,,-41.3,0,10885,3054,22350,extraction dropped the router's patches; 8189 Min_Area markers on M2
slice_11,bsna_slice,9d67bff + uncommitted slice flow,6_final (sign-off),-0.04,,-41.3,0,0,3054,22350,SIGNOFF OPEN (slack and ir pending); 55.6% utilization; latency 244 ps SS derated; skew 67 ps; drop 0.896% VSS; 20.3 mW
top_06,bsna_top,0998cc7 + uncommitted top flow,4_cts,11.9,,4.1,,,,,partitions' 6_final views; 918 leaf delay cells; trunks 300 to 356 ps; 5443 hold cells (HB first)
top_06,bsna_top,0998cc7 + uncommitted top flow,5_1_grt,0.5,,-5.0,0,,,,9.1% of M2 to M7 used; 822 hold cells at global route
top_06,bsna_top,0998cc7 + uncommitted top flow,6_final,,,,,0,3209,23519,detailed route 0 violations in 43 min; GDS merges both partitions' 6_final.gds
top_06,bsna_top,0998cc7 + uncommitted top flow,6_final (sign-off),-11.0,,-30.6,,0,3209,23519,whole sign-off FAIL only on pending rows left to remove; open slack clocks (port skew 78.2 ps) electrical ir (VSS 6.61%) structure levels record; 105.4 mW
top_06,bsna_top,0998cc7 + uncommitted top flow,7_eco,,,,,,,,243 cells added or resized; detailed route stopped with DRT-1231 on an untouched SE pin; no database written
slice_12,bsna_slice,46eacae,5_1_grt,-0.4,,-31.9,0,,,,grid halo half a row short of the placement halo; 5 register-tree branch nets split (10 buffers); 16 SRAM gates sized to ICGx5
slice_12,bsna_slice,46eacae,6_final (flow extraction),0.5,0.0,-25.5,,0,,,ECO found no earlier clock net within 20 um for the port registers
slice_12,bsna_slice,46eacae,6_final (sign-off),-12.2,-58.1,-20.5,,0,3052.5,22315,whole sign-off OPEN on slack only (setup rd_bsn[30] 10 endpoints; hold rd_flush 8 endpoints at FF); IR VDD 0.364% VSS 0.432%; 20.32 mW
top_07,bsna_top,a883ef8,5_1_grt,10.5,,0.9,0,,,,views of slice_12 and xbar_06; trunks 317 to 359 ps; grid halo half a row short under the slice row
top_07,bsna_top,a883ef8,6_final before ECO (sign-off --only),-28.0,,-8.6,,,,,8 hold endpoints; IR VDD 2.08% VSS 2.00%; 11 slew pins; port skew 65.3 ps
top_07,bsna_top,a883ef8,7_eco,,,,,0,,,kit extraction read 2129 hold misses (-91.6 ps); 455 cells changed; every signal net rerouted in 43 min with 0 violations
top_07,bsna_top,a883ef8,6_final (sign-off),-71.4,-487.7,-8.8,,0,3232.1,,whole sign-off OPEN: slack clocks electrical levels; 25 passed; 105.4 mW; --record
eco_01,bsna_slice,15af28e (database of slice_12),6_final flow timing (SPEF then SDC),-8.9,,-19.0,,,,,make eco-agreement; sign-off -12.2/-20.5; SDC first gave +0.5/-25.5
eco_01,bsna_top,15af28e (database of top_07),6_final flow timing (SPEF then SDC),-71.4,,-8.8,,,,,same as sign-off; the ECO of top_07 had timed on wire-load models (+42.5/-91.6)
top_08A,bsna_top,15af28e,3_place,-88.0,,,,,,,pacer and counter port in the channel; reference register at the west edge to rd_bsn; stopped
top_08B,bsna_top,a6d2340,3_place,-66.0,,,,,,,reference register in the centre; config_depth to rd_bsn; stopped
top_08C,bsna_top,549866a,5_1_grt,8.1,,-2.6,20000,,,,HPWL 580.1k um; global route overflow 8347 to 20000 gcells over 25 iterations; stopped
top_08D,bsna_top,a4ec327,5_1_grt,5.6,,-14.2,6379,,,,scan chains in 10 um rows; HPWL 549.1k um; overflow 8341/5860/6379; stopped
top_08E,bsna_top,a4ec327 + read delay west and no slew margin (uncommitted),5_1_grt,8.8,,7.3,3589,,,,HPWL 491.0k um; overflow 4406 to 1155 then 3589; stopped
top_08F,bsna_top,f986aa9,5_1_grt,-19.1,,-29.0,0,,,,pacer in the west units; HPWL 427.7k um; 0 overflow after 11 iterations; 8.89% of M2 to M7; slack after the global-route repair
top_08F,bsna_top,f986aa9 (views of slice_12 and xbar_06),6_final before ECO (sign-off --only),-50.3,,-26.2,,,,,623 hold endpoints at FF on rx_ inputs; 10 slew pins; port skew 72.9 ps; the ECO's first figures -50.3/-25.8
top_08F,bsna_top,f986aa9,7_eco,,,,,0,,,1475 cells added or resized (1448 hold cells); every signal net rerouted with 0 violations; ECO read -48.7/+9.0 after
top_08F,bsna_top,f986aa9,6_final (sign-off),-48.7,,,,0,3310.1,,whole sign-off: 24 passed; open slack clocks electrical levels; ir 4.25%/4.09% (row added after the run); DRC and LVS pass; 117.0 mW; --record
xbar_07,bsna_xbar,e7002aa (database of xbar_06),6_final (sign-off),4.6,,2.6,,0,3159.9,,own bench as main bench: 18.3 mW; ir 1.04%/1.16% against 0.8%; mutants 30/30 and 20/20; --record
slice_13,bsna_slice,14085dc,5_1_grt (global-route parasitics),-4.7,-12.7,-13.2,0,,,,port registers in a box and on a tree of their own; SRAM gates 5 ps ahead of the mean hung with M4 wire estimates; 53.6% utilization on 143 by 72 um
slice_13,bsna_slice,14085dc,6_final (flow extraction),5.0,0.0,2.0,,0,,,ECO: word_valid behind its own clock buffer (65 to 18 ps from the mean); 76 port input buffers given slower variants
slice_13,bsna_slice,14085dc without the ECO port steps,6_final (first sign-off),8.4,,-1.7,,0,3084.9,22563,FAIL: clocks (word_valid 58.9 ps from the mean at SS) and hold on 6 rd_ endpoints at FF
slice_13,bsna_slice,14085dc,6_final (sign-off),5.0,0.0,1.4,,0,3083.9,22564,whole sign-off PASS (--record); slack and clocks pass; 53.6% utilization; die 10296 um2; SRAM pins -5.5 to +15.8 ps from the mean at SS; IR VDD 0.495% VSS 0.346%; 20.36 mW
slice_14,bsna_slice,24bed3e,6_final (sign-off),5.0,,1.4,,0,3083.9,,slice_13's flow built again from synthesis on a new machine: the same figures; whole sign-off PASS (--record); 20.87 mW with the bench of this commit
xbar_08,bsna_xbar,24bed3e + M5 straps at 1.8 um,5_1_grt,,,,0,,,,56.2% of M2 to M6 used; M5 43.4%
xbar_08,bsna_xbar,24bed3e + M5 straps at 1.8 um,6_final (sign-off),8.9,,2.5,,0,3173.5,,whole sign-off PASS (--record); ir 0.39%/0.46% at 18.7 mW (1.04%/1.16% in xbar_07)
top_09,bsna_top,24bed3e (views of slice_14 and xbar_08; version 1; grid of top_08),5_1_grt,13.0,,10.0,0,,,,HPWL 378.9k um; 7.97% of M2 to M7; clock balance: registers 23.1 ps apart and block pins 5.0 ps nominal
top_09,bsna_top,24bed3e (version 1),6_final before ECO (flow extraction),-14.9,,-2.8,,0,,,basis of the budget revision; flat: u_slice3 in +7.8 ps and top -13.3 ps at SS
top_09,bsna_top,24bed3e with the ECO of 86b563f (version 1),7_eco,18.3,,8.0,,0,,,ECO with the dont-use list and two rounds: slew round 96 cells (+19.7/+4.5); timing round 19 cells; without the list the same ECO read -274.6
slice_15,bsna_slice,1423e94 (version 2 budgets),6_final (sign-off),3.6,,5.2,,0,3092.1,,whole sign-off PASS (--record); IR 0.35%/0.32%; 20.86 mW
xbar_09,bsna_xbar,1423e94 (version 2 budgets),6_final (sign-off),104.7,,-4.5,,0,3170.4,,whole sign-off OPEN (slack; --record): hold -4.45 ps at FF on one scan hop after the ECO's slew repair; IR 0.40%/0.45%
top_09,bsna_top,86b563f (views of slice_15 and xbar_09; version 2; grid and bumps of top_grid_1),5_1_grt,-54.3,,10.0,0,,,,9.17% of M2 to M7; rd_bsn to u_slice3 on global-route estimates
top_09,bsna_top,86b563f (version 2),7_eco,31.6,,8.4,,0,,,routed +34.2/+2.7; slew round 82 cells (+31.5/-0.7); timing round 89 cells; flat: u_slice3 in -38.2 ps at SS
top_09,bsna_top,86b563f (version 2),6_final (sign-off),31.6,,8.4,,0,2916.7,,whole sign-off OPEN on levels alone (--record): 28 passed; slack clocks electrical ir pass; ir 1.25%/1.43% at the bumps; DRC and LVS pass; 116.3 mW
xbar_10,bsna_xbar,1691018 (ECO stages of xbar_09 rerun),6_final (signoff --only slack),105.1,,8.05,,,,,ECO hold round after the reroute: 13 hold buffers; design round before 44.0/6.9 and hold round before 43.3/-4.5 ps
release_1,bsna_slice,93635b6 (clean clone; version 2),6_final (sign-off),3.55,,5.22,,0,3092.1,19613,make -j2 signoff THREADS=7: SIGNOFF PASS 29 checks; --release PASS; IR 0.35%/0.32%; 20.86 mW; 53.7% utilization
release_1,bsna_xbar,93635b6 (clean clone; version 2),6_final (sign-off),105.1,,8.05,,0,3171.4,18162,SIGNOFF PASS 28 checks; --release PASS; IR 0.40%/0.45%; 18.66 mW; 49.9% utilization
release_1,bsna_top,93635b6 (views with an 80 ps input slew limit),4_cts,-87.7,,9.97,,,,, placement buffered 4651 nets with 9053 buffers; global route past 20 overflow rounds; stopped
release_1,bsna_top,062667f (views at 0 ps; same clone),5_1_grt,11.3,,10.0,0,,,,9 extra rounds; 8.66% of M2 to M7
release_1,bsna_top,062667f,6_final (sign-off),19.4,,7.34,,0,2858.3,10485,SIGNOFF FAIL: electrical (place3984/A 321.2 ps slew against 320) and record; 28 passed; IR 1.25%/1.43%; 116.9 mW; flat -0.8 ps into u_slice3 and -0.6 ps at the top
release_2,bsna_top,release_1 databases + ce59465 (trial in the release_1 clone),6_final (sign-off),20.5,,5.54,,0,2858.4,10485,third ECO round (2 slew buffers) on the release_1 top; SIGNOFF PASS 30 checks in its own output folder
release_2,bsna_slice,ce59465 (clean clone; version 2),6_final (sign-off),3.55,,5.22,,0,3092.1,19613,make -j2 signoff THREADS=7: SIGNOFF PASS 29 checks; same figures as release_1; IR 0.35%/0.32%; 20.86 mW; 53.7% utilization
release_2,bsna_xbar,ce59465 (clean clone; version 2),6_final (sign-off),105.1,,8.05,,0,3171.4,18162,SIGNOFF PASS 28 checks; same figures as release_1; IR 0.40%/0.45%; 18.66 mW; 49.9% utilization
release_2,bsna_top,ce59465 (clean clone),5_1_grt,11.3,,10.0,0,,,,8.66% of M2 to M7
release_2,bsna_top,ce59465 (clean clone),6_final (sign-off),20.5,,5.54,,0,2858.4,10485,SIGNOFF PASS 30 checks; worst slew 275.4 ps; IR 1.25%/1.43%; 116.9 mW; flat +1.2 ps into u_slice3 and +1.6 ps at the top (PASS); clock report fails on skew
clock_skew_A,bsna_top,99e1062 (release_2 clone; routed top of release_2),6_final (sign-off),33.5,,9.00,,0,2862.8,10485,"clock ECO with delay cells: SIGNOFF PASS 30 checks; flat FAIL -20.9 ps into u_slice3 (rd_bsn[30]); clock report: pins 18.5 ps, top registers 44.2 ps, domain 122.6 ps derated"
clock_skew_B,bsna_top,56ebaff clock ECO given on the command line (copy of the release_2 build),6_final (sign-off),33.5,,9.00,,0,2862.9,10485,"delay cells and pin driver sizes: SIGNOFF PASS 30 checks; flat FAIL -20.9 ps into u_slice3; clock report: pins 5.4 ps (pass), top registers 44.2 ps, domain 111.8 ps derated"
clock_skew_C,bsna_top,21d3f59 (release_2 clone),6_final (sign-off),26.5,,9.13,,0,2865.9,10485,"B and the partition-input step (buffer halfway): SIGNOFF PASS 30 checks; flat FAIL -0.6 ps into u_slice3 (rd_flush); clock report: pins 5.8 ps (pass), top registers 43.6 ps, domain 112.9 ps derated"
clock_skew_D,bsna_top,57e0cb1 (copy of the release_2 build),6_final (sign-off),7.9,,9.21,,0,2865.9,10485,"C with the partition-input buffer beside the pin: SIGNOFF PASS 30 checks; flat FAIL -12.4 ps into u_slice3 (rd_flush); clock report: pins 5.4 ps (pass), top registers 42.9 ps, domain 110.8 ps derated"
stage_1a,bsna_top,b59ade9 (trial clone; release_2 slice and crossbar),3_3_place_gp,,,,,,,,slice stage E2b in: the scan stitch stopped (FLW-9507: clk needs 12 chains of at most 350 flops over its 11 bits)
stage_1b,bsna_top,f858272 + stage boxes as placement regions (trial clone),4_cts,-567.3,,9.95,,,,,12 clk chains: setup -862.5 ps before repair and -567.3 after it on 1088 endpoints (scan ports and scan pins through buffers strung across the die); stopped in global route
stage_1c,bsna_top,stage boxes moved after global placement and kept placement buffers removed (trial clone),5_1_grt,-592.0,,,0,,,,scan nets direct; global route read -592.0 ps on 635 output ports (out_data[588] inverter at x = 587 um); stopped
stage_1,bsna_top,f5358cd (trial clone; release_2 slice and crossbar),4_cts,16.0,,9.90,,,,,free cells moved into their nets' span (1105); tree: top registers 24.3 ps nominal after balance; block pins 1.3 ps
stage_1,bsna_top,f5358cd (trial clone; release_2 slice and crossbar),5_1_grt,12.2,,10.00,0,,,,9.00% of M2 to M7
stage_1,bsna_top,f5358cd with TOP_CLOCK_ECO=1 ECO_PIN_STEP=1 (second clone; release_2 slice and crossbar),6_final (sign-off),12.4,,7.47,,0,3378.0,11121,signoff run --record: SIGNOFF PASS 29 checks (record not judged); IR 1.43%; 117.9 mW; 51.6% utilization; flat FAIL -19.3 ps scan_in[37] to u_slice3 SI in func mode; clock report: pins 8.9 ps (pass) top registers 55.9 ps domain 122.9 ps derated
stage_1_noeco,bsna_top,f5358cd with both ECO options off (trial clone; same routed top),6_final (sign-off),-21.0,,9.2,,,,,signoff run --record stopped after the slack check failed: u_slice3 to scan_out[39] in func mode at SS
stage_1,bsna_slice,release_2 database re-signed at 48495f3 (synthesis at the new package byte-identical),6_final (sign-off),3.55,,5.22,,0,3092.1,19613,SIGNOFF PASS 29 checks after signoff run --record --only bench (latency 10 cycles)
stage_1,bsna_xbar,release_2 database re-signed at 48495f3 (synthesis at the new package byte-identical),6_final (sign-off),105.1,,8.05,,0,3171.4,18162,SIGNOFF PASS 28 checks
stage_1,bsna_top,f5358cd with TOP_CLOCK_ECO=1 ECO_PIN_STEP=1 (second clone; same database),6_final (sign-off),12.4,,7.47,,0,3378.0,11121,second whole run with the renewed runs/signoff.csv: SIGNOFF PASS 30 checks (record included)
xbar_clock_eco,bsna_xbar,288f82f with XBAR_CLOCK_ECO=1 (trial clone; release_2 crossbar from its filled route),6_final (sign-off),97.1,,7.90,,0,3177.3,18162,clock ECO sizing the gate and 13 of 20 leaf parents: derated late spread 20.5 to 16.0 ps before routing; routed: make xbar-clock late skew 32.3 ps (21.5 on xbar_06) and sign-off clock skew 32.4 ps (20.3); SIGNOFF PASS 28 checks; kept off
stage_2,bsna_slice,486deb3 (clean clone; make -j2 signoff THREADS=7),6_final (sign-off),3.55,,5.22,,0,3092.1,19613,SIGNOFF PASS 29 checks; --release PASS 29 checks; netlist byte-identical to release_2's and figures equal
stage_2,bsna_xbar,486deb3 (clean clone; make -j2 signoff THREADS=7),6_final (sign-off),105.1,,8.05,,0,3171.4,18162,SIGNOFF PASS 28 checks; --release PASS 28 checks; netlist byte-identical to release_2's and figures equal
stage_2,bsna_top,486deb3 (clean clone; make -j2 signoff THREADS=7),4_cts,23.2,,9.58,,,,,scan ports of u_slice2 and u_slice3 on the east edge; worst slack after the tree stage's repair
stage_2,bsna_top,486deb3 (clean clone; make -j2 signoff THREADS=7),5_1_grt,13.4,,9.99,0,,,,9.72% of M2 to M7
stage_2,bsna_top,486deb3 (clean clone; make -j2 signoff THREADS=7),6_final (sign-off),37.5,,9.12,,0,3382.9,11121,make signoff's run: 29 passed and record failed (setup and wire length moved); --record run SIGNOFF PASS 29 checks; --release run SIGNOFF PASS 30 checks (record included); flat timing PASS (setup +5.2 ps and hold +8.1 ps worst); clock report FAIL (domain 118.8 ps derated); scan-sim PASS after the ICGx2 and ICGx4 models
eco_agree_2,bsna_slice,stage_2's 6_final.odb; mk/checks.mk with AGREE_MODE,6_final (flow timing),3.5,,5.3,,,,,make eco-agreement AGREE_MODE=func: setup SS and hold FF within 0.1 ps of sign-off's (run record eco_01 section 5)
eco_agree_2,bsna_xbar,stage_2's 6_final.odb; mk/checks.mk with AGREE_MODE,6_final (flow timing),105.1,,8.1,,,,,make eco-agreement AGREE_LEVEL=xbar AGREE_MODE=func: within 0.4 ps of sign-off's; the flow's own reading (scan_en free) reads setup +43.7 ps on scan enables
eco_agree_2,bsna_top,stage_2's 6_final.odb; mk/checks.mk with AGREE_MODE,6_final (flow timing),34.1,,9.1,,,,,make eco-agreement AGREE_LEVEL=top AGREE_MODE=func: setup SS 3.4 ps under sign-off's +37.5 and hold SS 3.4 ps under its +14.2 on the same input-port endpoints; hold FF equal
stage_3,bsna_slice,b6bd970 (clean clone; make -j2 signoff THREADS=7),6_final (sign-off),3.55,,5.22,,0,3092.1,19613,SIGNOFF PASS 29 checks; --release PASS 29 checks; netlists byte-identical to stage_2's and figures equal
stage_3,bsna_xbar,b6bd970 (clean clone; make -j2 signoff THREADS=7),6_final (sign-off),105.1,,8.05,,0,3171.4,18162,SIGNOFF PASS 28 checks; --release PASS 28 checks; netlists byte-identical to stage_2's and figures equal
stage_3,bsna_top,b6bd970 (clean clone; make -j2 signoff THREADS=7),5_1_grt,13.4,,9.99,0,,,,9.72% of M2 to M7; same as stage_2
stage_3,bsna_top,b6bd970 (clean clone; make -j2 signoff THREADS=7),6_final (sign-off),37.5,,9.12,,0,3382.9,11121,make signoff's own run SIGNOFF PASS 30 checks (record included); 6_final.odb byte-identical to stage_2's; every project check passes but clock-report (domain 118.8 ps derated); make signoff wrote the hand-off and failed on clock-report alone
mut_top_1,bsna_top,b9bb372 (testbench far blocks one edge later),bench and mutants,,,,,,,,signoff --only design bench coverage mutants: control mutants 19 of 20 and all 29 of 30; held_equal of lane 8 caught by +test=blocks
slice_14,bsna_slice,a1b9990 flow (change D: clock_strays.tcl and clock_unbuffer.tcl),5_route (extraction SS),,,,,,,,late spread 36.7 ps nominal (1-99% 222.5-253.0 ps) against 43.6 in stage_3; change C (strays only) 35.7 ps; changes A (regate) and B (groups balancer) dropped (run record slice_14)
top_10,bsna_top,a485ef4 flow on stage_3's views (not clean),4_cts (tree stage),,,,,,,,registers 471.1-495.2 ps (22.9) against 463.4-501.7 (36.5); routed before the clock ECO 33.7 against 47.1; after it 27.1 against 36.5; stopped in the ECO timing round (run record top_10)
tree_1,bsna_slice,a485ef4 clone; slice databases up to routing from slice_14 change D (not clean),6_final (sign-off),3.2,,1.7,,0,,,SIGNOFF PASS 29 checks; IR 0.39%; 20.79 mW; utilization 53.6%; sign-off clock skew 35.9 ps (run record tree_1)
tree_1,bsna_xbar,a485ef4 clone (not clean),6_final (sign-off),105.1,,8.1,,0,,,SIGNOFF PASS 28 checks; final database byte-identical to stage_3's
tree_1,bsna_top,a485ef4 clone (not clean),6_final (flow timing after ECO),13.8,,6.6,,,,,no sign-off verdict (run stopped); make clock-report CHECKS_FROM=orfs: insertion 506.0 ps; late spread slices 36.6 crossbar 19.5 top 30.7; means 10.5; pins 5.3; domain 109.8 ps derated (run record tree_1)
stage_4,bsna_slice,"c092356 then 9cd1ac4 (clean clone, empty build; make -j2 signoff THREADS=7)",6_final (sign-off),3.22,,1.67,,0,3087.9,19613,"SIGNOFF PASS 29 checks (after the first run failed on record: power 32.79 mW with power.macro_mw 1.5 mW per SRAM, recorded 20.86); --release PASS 29 checks; IR 0.35% / 0.39%; sram-power least IR count 3.064 mW (run record stage_4)"
stage_4,bsna_xbar,"c092356 then 9cd1ac4 (clean clone, empty build; make -j2 signoff THREADS=7)",6_final (sign-off),105.1,,8.05,,0,3171.4,18162,SIGNOFF PASS 28 checks; --release PASS 28 checks; figures equal to stage_3's
stage_4,bsna_top,"dcc897c (same clone and build, from the top's tree on)",5_1_grt,17.2,,10.0,0,,,,8.27% usage; flow's timing at global route
stage_4,bsna_top,"dcc897c (same clone and build, from the top's tree on)",6_final (sign-off),13.8,,6.63,,0,3298.0,11121,"make signoff's run SIGNOFF FAIL on record alone (29 checks passed: power 165.93 mW against 118.96, setup, cell area, wire length moved); record renewed at 5fccdab; IR 1.37% / 1.43%; flat timing pass (worst +4.7 ps setup inside the slices, +6.6 ps hold at the top); clock report fails (domain 109.8 ps derated)"
stage_4,bsna_top,"5fccdab (second clone on stage_4's build; signoff run into a folder of its own)",6_final (sign-off),13.8,,6.63,,0,3298.0,11121,"SIGNOFF PASS 30 checks (record 18 of 18 with the renewed figures; DRC 70 minutes on 202 of 1008 windows; power 165.93 mW)"
stage_4,bsna_slice,"5fccdab (fresh clone on a copy of stage_4's build, no layout step rerun; make -j2 signoff THREADS=7)",6_final (sign-off),3.22,,1.67,,0,3087.9,19613,SIGNOFF PASS 29 checks (run record stage_4 section 5)
stage_4,bsna_xbar,"5fccdab (fresh clone on a copy of stage_4's build, no layout step rerun; make -j2 signoff THREADS=7)",6_final (sign-off),105.1,,8.05,,0,3171.4,18162,SIGNOFF PASS 28 checks (run record stage_4 section 5)
stage_4,bsna_top,"5fccdab (fresh clone on a copy of stage_4's build, no layout step rerun; make -j2 signoff THREADS=7)",6_final (sign-off),13.8,,6.63,,0,3298.0,11121,"SIGNOFF PASS 30 checks; --release PASS 30 checks (second clone); make signoff failed on clock-report alone; flow timing (eco-agreement func) setup +13.8 hold +10.0 ps (run record stage_4 sections 5 and 6)"
