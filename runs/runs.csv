run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
top_place_01,2026-12-20,9d0227b,top,global placement,,,,0.52,,,,"placement regions for the top's units diverged (GPL-0307), regions dropped"
top_place_02,2026-12-20,9d0227b,top,global placement,,,,,,,,"scan stitching read MIN_BUF_CELL_AND_PORTS, which the place stage erases, now HOLD_BUF_CELL"
top_place_03,2026-12-20,9d0227b,top,placement,-222.1,-1316.0,3.5,0.099,,,18070,"misses only on scan_en into the partitions, then cut in the flow constraints, and the clock mux at the west edge"
top_place_04,2026-12-20,9d0227b,top,placement,155.2,0.0,4.1,0.0996,,2600.5,18000,"clock mux fixed beside the PLL, an estimate on the partitions' placed views with ideal clocks"
top_place_05,2026-12-20,9d0227b,top,placement,201.6,0.0,3.0,0.0990,,2604.3,18023,"reference run at N_SPUR 2 with the PLL derated 10%, an estimate on the partitions' placed views with ideal clocks"
top_place_06,2026-12-20,9d0227b,top,placement,174.6,0.0,11.2,0.0991,,1695.6,11976,"top built at N_SPUR 1 against partition views still at N_SPUR 2, not a valid result"
channel_01,2026-12-20,aa79ae1,dsc_channel,synthesis,,,,,,4275,34686,"first synthesis at N_SPUR 2, RTL before the reset register; N_SPUR 1 and 3 gave 21340 and 49170 cells; outline derived; SLVT 19.5%"
channel_02,2026-12-20,a9847e7,dsc_channel,global placement,,,,,,,,"scan stitching hook stopped twice: the place stage erases MIN_BUF_CELL_AND_PORTS, and hooks run inside a proc"
channel_03,2026-12-20,9d0227b,dsc_channel,placement,-62.4,-3313.2,-11.7,0.100,,4649,36396,"first placement; first product stages and serializer pins miss; hold before the tree; SLVT 9.9%"
channel_04,2026-12-20,9d0227b,dsc_channel,placement,-3.7,-23.2,-11.1,0.099,,4651,36371,"setup repair on the global placement, scan flops sizable; serializer pins at 0 ps; SLVT 10.4%"
channel_05,2026-12-20,9d0227b,dsc_channel,placement,-3.8,-29.4,-11.4,0.099,,4873,39132,"port registers in bands along their edges; converter 150 ps, serializer 13 ps; 2761 more cells; SLVT 10.8%"
channel_06,2026-12-20,9d0227b,dsc_channel,placement,-4.7,-15.2,-11.4,0.099,,4769,37875,"north band alone drew the sample registers north (converter 41 ps); all bands restored"
channel_07,2026-12-20,9d0227b,dsc_channel,placement,-3.6,-29.9,-11.3,0.099,,4873,39132,"flow as committed, bands as channel_05; floorplan check passes; SLVT 10.8%"
channel_08,2026-12-20,9d0227b,dsc_channel,global placement,,,,,,,,"N_SPUR 1: port register regions 4.32 and 2.16 um deep diverged (GPL-0307), 1.62 um left no room for an SDFHx4 (DPL-0017); regions dropped"
channel_09,2026-12-20,9d0227b,dsc_channel,placement,34.4,0.0,-11.9,0.098,,2760,20951,"N_SPUR 1 on the outline from synthesis, port registers fixed beside their pins; 47.2%, outline recomputed; SLVT 16.5%"
channel_10,2026-12-20,9d0227b,dsc_channel,placement,28.9,0.0,-12.0,0.099,,2755,20874,"outline 56.16 x 123.12 um from the first placement; 48.3%; floorplan check and early sign-off pass; SLVT 16.6%"
channel_11,2026-12-20,9d0227b,dsc_channel,placement,-4.4,-35.4,-11.9,0.099,,4667,36603,"N_SPUR 2 copy on its 70.416 x 155.52 um outline with the final flow, for the sizing table; SLVT 10.4%"
channel_12,2026-12-20,9d0227b,dsc_channel,placement,35.6,0.0,-11.6,0.099,,2756,20895,"N_SPUR 1, clock pin at mid-height; 48.3%; rebuilt from clean in 12.6 min with the same figures; floorplan check and early sign-off pass; SLVT 16.6%"
top_place_07,2026-12-20,6792fdc,top,placement,206.1,0.0,3.9,0.0992,,1522.9,10441,"N_SPUR 1 outline 336.96 x 280.8 um on views of the N_SPUR 1 partition; test_mode unbuffered to the clock mux, 1251 ps slew"
top_place_08,2026-12-20,6792fdc,top,placement,209.2,0.0,4.1,0.0992,,1522.9,10442,"port buffer on test_mode; repair left its net alone under case analysis, 1175 ps at the clock mux"
top_place_09,2026-12-20,6792fdc,top,placement,204.9,0.0,3.8,0.0992,,1523.9,10445,"case on test_mode lifted for repair, 122 ps at the clock mux; scan inputs into partitions up to 552 ps, unjudged"
top_place_10,2026-12-20,6792fdc,top,placement,214.3,0.0,2.9,0.0993,,1521.3,10455,"320 ps slew limit on the whole design; partition inputs met; 227 pass-through ports over it; early sign-off PARTIAL"
top_place_11,2026-12-20,d9fb151,top,placement,220.0,0.0,4.4,0.0997,,1512.8,10517,"partition at 56.16 x 123.12 um (channel_12); die 332.64 x 276.48 um, 1.203:1; floorplan check passes"
channel_13,2026-12-20,c62aaed,partition,clock tree,,,,,,,,"stopped: SRAM clock hook looked flops up by escaped timer names (invalid command NULL); now walks the database"
channel_14,2026-12-20,c62aaed,partition,routed,27.0,0.0,8.7,0,0,2870.3,22110,"first routed partition; sign-off passes all but record; utilization 50.1% against 54%"
top_route_01,2026-12-20,c62aaed,top,clock tree,,,,,,,,"tree step without the project's settings: the core clock root skipped (CTS-0105 on a port buffer), RSZ-0060 in hold repair"
top_route_02,2026-12-20,c62aaed,top,clock tree,,,,,,,,"tree built from the mux output; own clock report took a scene name for an object"
top_route_03,2026-12-20,c62aaed,top,global route,,,,,,,,"GRT-0183 on pll_frame_sync after hold repair; PLL nets now held"
top_route_04,2026-12-20,f4aa88b,top,routed,47.3,0.0,-18.5,0,0,,14361,"0 routing violations; sign-off: 85 slew pins, scan input hold, 16 nets without parasitics (bracketed names)"
top_eco_01,2026-12-20,f4aa88b,top,eco,,,,,180805,,,"slew and hold repair on the routed top; incremental detailed route diverged (180,805 violations at 20%), stopped"
top_eco_02,2026-12-20,696ea5e,top,eco,53.7,0.0,-23.6,0,650,1843.9,14361,"buffers renamed on the routed top; sign-off FAIL: IR 4.14%, 650 M6.W.2; open: hold, 85 slew pins, one clock pin slew"
channel_15,2026-12-20,f4aa88b,partition,routed,15.9,0.0,7.4,0,0,,,"trial: committed flow with the die at 56.16 x 114.48 um; 53.8% utilization routed, flow figures only"
channel_16,2026-12-21,82499c6,partition,routed,15.9,0.0,8.5,0,0,2869.5,,"frozen outline 56.16 x 114.48 um, 54% utilization routed; sign-off: 27 passed, gatesim failed on the new exact APB latency checks (first bridged transfer after power-up with registers at 1), record to be renewed"
top_grid_01,2026-12-21,,top,grid estimates,,,,,,,,"analyze_power_grid on the routed top of top_eco_02 with rebuilt grids: 3.47/3.97% (M6/M7 pairs) down to 0.89/0.77% (M5 and M7 at 2.7 um, pairs straddling the partitions' centre rows, 74 bumps a rail); estimates"
flat_01,2026-12-21,48f0bb8,flat,flat timing,7.5,,-29.0,,,,,"previous top (top_eco_02) with partition channel_16: 0 untimed registers in both modes with scan_en timed; offsets +50.6 to +118.6 ps SS, +22.8 to +79.7 FF"
top_place_20,2026-12-21,173bf8d,top,placement,151.2,0.0,-13.4,,,1656.1,10975,"band 34.56 um, new grid, 438 crossing repeaters; 1 slew pin at placement"
top_grt_20,2026-12-21,173bf8d,top,global route,45.9,,4.3,0,,,,"with the previous tree scripts: no overflow with the grid's M6 and M7 pairs (M6 12%, M7 8.7%); stopped for the new tree"
top_place_21,2026-12-21,173bf8d,top,placement,151.2,0.0,-13.4,,,1656.1,10975,"synthesis to placement again with scan_en's hold in the flow constraints"
top_route_06,2026-12-21,173bf8d,top,routed,102.0,,,0,0,,12229,"new tree: partitions -6.7 ps SS at CTS; sign-off before ECO: parasitics fail (56 clock buffers named like their nets), 52 slew pins (upper row's adc_dither crossings)"
top_eco_03,2026-12-21,173bf8d,top,eco,,,,,804,,,"func 390 cells (334 hold buffers), shift 12; incremental route of 756 nets stopped at 30% of the first pass to land"
flat_02,2026-12-21,59c5a7d,flat,flat timing,21.6,,-27.4,,,,,"top_route_06 with clock buffer names apart: offsets -10.7 to +9.8 ps SS, -6.5 to +6.9 FF; hold misses scan_in[35] shift, converter inputs FF"
top_route_07,2026-12-21,6128c91,top,routed,129.2,0.0,-23.2,0,0,1937.3,14177,"synthesis to GDS with named tree buffers, repeaters on every crossing and shift-mode port hold in the flow; sign-off before ECO (top_base_07_full): slew 25 pins at SS (routed detours, two held PLL nets), hold -23.2 ps in shift at scan_in[35]; IR 0.71/0.63%; 136.8 mW"
top_eco_04,2026-12-21,4fbb06d,top,eco,,,,,,,,"clock pin trim spread 17.8 to 4.8 ps SS; functional repair stopped on RSZ-3017 at u_pll/div[13], a held net"
top_eco_05,2026-12-21,c5bf90b,top,eco,,,,,470,,,"trim, 28 cells func and 2 shift repaired to 0 slew pins and +28.6 ps shift hold; routing of 51 nets at 210 violations after 71 minutes, stopped"
top_eco_06,2026-12-21,c5bf90b,top,eco,135.2,,,,,,14177,"clock pin trim alone (TOP_ECO_REPAIR=0), no routing: pins spread 4.8 ps SS, 7.1 ps FF"
flat_03,2026-12-21,6128c91,flat,flat timing,21.6,,-23.2,,,,,"top_route_07 untrimmed: offsets -10.7 to +7.2 ps SS, -10.4 to +1.3 FF (u_ch7 misses); hold scan_in[35] shift; 0 untimed"
flat_04,2026-12-21,c5bf90b,flat,flat timing,21.5,,-23.2,,,,,"top_eco_06 (trimmed clock pins): offsets -2.7 to +2.2 ps SS, -7.8 to -0.3 FF; every port group met at every placement; hold miss only scan_in[35] in shift (-23.2 SS, -16.7 FF); 0 untimed"
signoff_top_07,2026-12-21,c5bf90b,top,sign-off,134.2,,-23.2,,0,1937.3,14177,"signoff run --record on top_eco_06: SIGNOFF OPEN, 27 passed; open: slack (shift hold at scan_in[35]), electrical (25 slew pins); IR 0.71/0.63%; 136.8 mW; DRC none beyond a stock block's"
channel_17,2026-12-21,5e18ac0,partition,routed,15.9,0.0,8.5,0,0,2869.5,22089,"make -j2 signoff from an empty build (run make_signoff_01): synthesis to GDS in 52 minutes on 8 threads, 27 of them in detailed routing, 0 violations; signoff run --record: SIGNOFF PASS, 28 passed; every recorded figure equal to channel_16's (runs/signoff.csv unchanged); IR 0.49% VSS; 53.8% utilization; 15.2 mW"
release_channel_01,2026-12-21,5e18ac0,partition,sign-off,15.9,,8.5,,0,2869.5,22089,"signoff run --release on channel_17: SIGNOFF PASS, 29 passed with the record check (19 of 19 figures within 2%), 31 minutes at -j 4"
top_route_08,2026-12-21,5e18ac0,top,routed,83.6,0.0,5.8,0,0,1985.6,14470,"built from an empty cache in make_signoff_01 with the pclk hold input at scan_in[35] and scan_en, BUFx6f div drivers before holding the PLL nets, and global route repair 30% under the slew limit: CTS hold +6.1 ps (was -57.5), GRT 199 slew nets repaired, 0 overflow, DRT 82 minutes to 0 violations; ECO stage trim only, spread 17.7 to 5.9 ps SS, 11.5 to 4.6 ps FF; figures are sign-off's (signoff_top_08)"
make_signoff_01,2026-12-21,5e18ac0,both,make signoff,,,,,,,,"make -j2 signoff SIGNOFF_ARGS=--record on a clean clone with an empty build folder, 14:19 to 17:29: both levels built (channel_17, top_route_08), partition SIGNOFF PASS; the top's sign-off failed electrical and slack only on the pending rows slew/* and hold/*, with nothing failing under them, and was stopped"
make_signoff_02,2026-12-21,7c77fea,both,make signoff,83.6,,5.8,,0,,,"make -j2 signoff SIGNOFF_ARGS=--record again in the same checkout with those rows dropped, 17:29 to 18:44: no stage redone; SIGNOFF PASS dsc_channel (28 passed) and avezzano_dsc (29 passed); every own check and its bad case passed; make views wrote every view; exit code 0"
signoff_top_08,2026-12-21,7c77fea,top,sign-off,83.6,,5.8,,0,1985.6,14470,"signoff run --record on top_route_08 in make_signoff_02: SIGNOFF PASS, 29 passed in 46 minutes; 0 pins over the slew limit (worst u_pll/div[11] 308.1 ps); hold +34.7 func SS, +8.7 func FF, +25.7 shift SS, +5.8 shift FF; IR 0.71% VDD, 0.63% VSS; 136.9 mW; DRC none beyond a stock block's"
flat_05,2026-12-21,7c77fea,flat,flat timing,21.5,,5.8,,,,,"make flat-timing in make_signoff_02 on top_route_08 and channel_17: 0 misses at SS and FF in func and shift; offsets -2.6 to +4.0 ps SS, -6.7 to -1.7 ps FF; clk_south -0.1/-3.1, clk_north -13.4/-10.5 ps; 0 untimed of 17,820 registers; the same target in a folder of its own beforehand gave the same report"
release_top_01,2026-12-21,daced4c,top,sign-off,83.6,,5.8,,0,1985.6,14470,"signoff run --release on top_route_08 with signoff/pending empty: SIGNOFF PASS, 30 passed with the record check (20 of 20 figures within 2% of runs/signoff.csv) and the partition's release verdict, 70 minutes at -j 6; Release 1.0"
make_signoff_03,2026-12-22,87d9f35,both,make signoff,83.6,,5.8,,0,,,"make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=make_signoff_03 on a clean clone with the stages of make_signoff_01, 22:57 to 00:10: no stage redone, top GDS assembled again (186 doubled cells gone); SIGNOFF PASS dsc_channel (28 passed) and avezzano_dsc (29 passed), runs/signoff.csv unchanged; every own check and bad case passed; views written, hand-off SDC read back within 0.7 ps of sign-off; exit 0; Release 1.0.1"
eco_function_01,2026-12-22,0d177e6,both,function,,,,,,,,"make eco-function on the ECO-1 patched copy (build/eco/source): bench 16 of 16 top and 14 of 14 partition, coverage 100% lines and branches, mutants passed at both levels (PARTIAL by --only; lock N/A in the copy, which has no locked files beside it); in scratch copies of the same patch beforehand, hand-made mutants (qualifier dropped, previous or next sample's valid) each failed out_sat_valid on the top bench and out_sat_edges on the partition bench"
channel_eco_01,2026-12-22,f678cc6,partition,ECO,,,,,0,2869.6,22090,"make channel-eco: eco/dsc_channel_eco.tcl on release 1.0's routed partition (channel_17) adds one OA21x2 gating OUT_SAT's next state with the valid sample, found by query; 0 moved or removed, 3 fill cells changed; 48 nets rerouted (4 edited, 44 by the router, as on the unedited database); DRT 72 to 0 violations in 21 minutes; 24 minutes in all"
signoff_channel_eco_01,2026-12-22,ca93453,partition,sign-off,16.0,,8.5,,0,2869.6,22090,"signoff run signoff/dsc_channel_eco.toml: SIGNOFF FAIL, 25 passed; bench, gatesim, coverage and mutants failed because the benches read release 1.0's vectors without the new runs; frozen and goals passed; no record row yet"
signoff_channel_eco_02,2026-12-22,673780a,partition,sign-off,16.0,,8.5,,0,2869.6,22090,"signoff run --record on channel_eco_01 with the patched benches reading build/eco/vectors: SIGNOFF PASS dsc_channel-eco, 29 passed; frozen pins, pin order, outline, placement and clock tree unchanged; goals met: setup +0.10 ps, hold +0.01 ps, drop +0.0002 points from release 1.0; mutants 29 of 30"
flat_eco_01,2026-12-22,3892e51,flat,flat timing,21.6,,5.8,,,,,"make flat-timing-eco on top_route_08 with channel_eco_01 in all eight placements: 0 misses at SS and FF in func and shift; offsets -2.6 to +4.1 ps SS, -6.7 to -1.7 ps FF; clk_north -13.3 ps SS"
signoff_top_eco_01,2026-12-22,673780a,top,sign-off,,,,,,,,"signoff run signoff/avezzano_dsc_eco.toml: stopped on frozen, 'frozen.start is the final layout itself', since the top's database is release 1.0's file; the start became release 1.0's final top DEF"
signoff_top_eco_02,2026-12-22,c944305,top,sign-off,,,,,,,,"LVS failed: 295,963 wires, vias or pins missing from the GDS and 15,938 nets open, because the top GDS was assembled from a copied DEF whose folder gave the KLayout technology file no LEF; stopped, the assembly now reads the DEF in place"
signoff_top_eco_03,2026-12-22,59881c6,top,sign-off,83.6,,5.8,,0,1985.6,14470,"signoff run --record on release 1.0's top with the ECO-1 partition's views and GDS: SIGNOFF PASS avezzano_dsc-eco, 30 passed in 47 minutes; frozen netlist, placement, tree, pins, outline and base layers unchanged; levels from signoff_channel_eco_02; setup, hold, drop and power equal to release 1.0's"
make_signoff_04,2026-12-22,f824ac6,both,sign-off,,,,,,,,"make -j2 signoff SIGNOFF_ARGS=--record on a clean clone with release 1.0's stages (hashes unchanged) and no build/eco: ECO-1 built in the run (patched copy, vectors, synthesis, layout ECO, top variant); SIGNOFF PASS dsc_channel 28, avezzano_dsc 29, dsc_channel-eco 29, avezzano_dsc-eco 30; every own check of both releases and every bad case passed; release 1.1's views written and read back; exit 0 in 2 h 22 min; runs/signoff.csv unchanged"
channel_eco_02,2026-12-22,f824ac6,partition,ECO,,,,,0,2869.6,22090,"make channel-eco inside make_signoff_04, from an empty build/eco: the same lines as channel_eco_01 (one OA21x2 added, 0 moved or removed, 48 nets rerouted, DRT 72 to 0); detailed route 2141 s beside the release sign-offs"
signoff_channel_eco_03,2026-12-22,f824ac6,partition,sign-off,16.0,,8.5,,0,2869.6,22090,"in make_signoff_04, --record: SIGNOFF PASS dsc_channel-eco, 29 passed; frozen 5 of 5, goals 12 of 12 (setup +0.095 ps, hold +0.011 ps, drop +0.0002 points from release 1.0); record unchanged"
signoff_top_eco_04,2026-12-22,f824ac6,top,sign-off,83.6,,5.8,,0,1985.6,14470,"in make_signoff_04, --record: SIGNOFF PASS avezzano_dsc-eco, 30 passed; frozen 6 of 6 with 0 changes; levels from signoff_channel_eco_03; record unchanged"
flat_eco_02,2026-12-22,f824ac6,flat,flat timing,21.6,,5.8,,,,,"make flat-timing-eco inside make_signoff_04: 0 misses at SS and FF in func and shift; offsets -2.6 to +4.1 ps SS, -6.7 to -1.7 ps FF; equal to flat_eco_01"
release_channel_eco_01,2026-12-22,f824ac6,partition,sign-off,16.0,,8.5,,0,2869.6,22090,"signoff run signoff/dsc_channel_eco.toml --release on make_signoff_04's build: SIGNOFF PASS, 30 passed, record 22 of 22"
release_top_eco_01,2026-12-22,f824ac6,top,sign-off,83.6,,5.8,,0,1985.6,14470,"signoff run signoff/avezzano_dsc_eco.toml --release on make_signoff_04's build: SIGNOFF PASS, 31 passed, record 20 of 20, 45 minutes"
eco_mutants_01,2026-12-22,139304a,partition,function,,,,,,,,"make eco-mutants: the unchanged copy of the patched tree passes its bench (14 of 14); qualifier dropped, output register's valid (a cycle late) and the input port's valid (a cycle early) each fail out_sat_valid (13 of 14)"
eco_mutants_bad_01,2026-12-22,139304a,partition,function,,,,,,,,"make eco-mutants with the qualifier written the other way round ((|clipped) & valid), an equivalent line: the bench passes and the check fails with 'no_valid survives (exit 0)', as it must"
make_signoff_05,2026-12-22,139304a,both,sign-off,,,,,,,,"make -j2 signoff SIGNOFF_ARGS=--record on the same clean clone at 139304a, every stage of both releases built (no stage redone): SIGNOFF PASS dsc_channel 28, avezzano_dsc 29, dsc_channel-eco 29, avezzano_dsc-eco 30; every own check of both releases passed with its bad case, eco-mutants among them (unchanged copy passes, three mutants caught); views read back; exit 0 in 1 h 54 min; runs/signoff.csv unchanged"
make_signoff_06,2026-12-22,1162536,both,sign-off,,,,,0,,,"After a machine change, every build folder empty: make -j2 of both GDS at 9bb2ec4 (19:05-19:26, stopped in the partition's detailed route), then make -j2 signoff SIGNOFF_ARGS=--record at 1162536 in the same checkout, 19:27-23:52: partition and top built again with 0 DRT violations, ECO-1 built, SIGNOFF PASS dsc_channel 28, avezzano_dsc 29, dsc_channel-eco 29, avezzano_dsc-eco 30; every own check passed with its bad case, the PLL keep-out lines naming the part beyond the die; views read back within 0.69 ps; exit 0; runs/signoff.csv unchanged"
