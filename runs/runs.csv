stage,run,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,power_mw,notes
synth,bank-s1,30697ce,-0.266,-0.289,,,,191409,8098,,W=256; uncommitted RTL (sources sha1 869cc90eb1); ideal clocks and fan-out wires; 7911 cells and 189685 um2 without buffers
synth,bank-s1-w128,30697ce,-0.258,-0.357,,,,184296,7759,,W=128 from a copy of the package; same RTL; 7530 cells and 182257 um2 without buffers
place,bank-p1,30697ce,-0.272,-1.801,-0.701,,,275239,11744,,netlist of bank-s1; 1300 x 870 um; 47.7% utilization outside macros; scan stitched; hold before repair with ideal clocks
place,bank-p2-depth8,30697ce,-0.003,-0.003,-0.693,,,364899,14647,,trial with OUT_DEPTH=8 on the same RTL; 9924 cells at synthesis; 63.2% utilization outside macros
cts,bank-p1,30697ce,0.410,0.000,0.097,,,291327,13197,,clock tree and repair on bank-p1; 50.5% utilization; tree skew 0.89 ns (latency 1.17 to 2.06 ns); estimated wires
place,bank-p3,6a11c97,-0.003,-0.003,-0.693,,,364899,14647,,"committed RTL with OUT_DEPTH=8 (9924 cells at synthesis, 9538 without buffers); 63.2% utilization outside macros; early sign-off passes func and fails only the shift mode's missing port entry"
route,bank-p3,6a11c97,-0.073,-0.306,0.075,2251,1,389038,16755,,"plan floorplan; global route left 2251 tracks of overflow (1.3% of the die over 100%), most over and between the tag macros; 1 TopMetal1 spacing marker over u_tag0; timing by placement wires on the routed database"
grt,bank-p4-corridor-cap,6a11c97,-0.606,-1.972,,17666,,,,,trial: corridors capped at 45% density; WNS and TNS at placement; 10.1% of the die over 100% at global route; rejected
route,bank-p5-facing-tags,6a11c97,-0.064,-0.064,0.100,905,0,390433,16774,,trial: u_tag0 in MX facing u_tag1 across one 80 um corridor; placement WNS 0.214 ns; clean route; wire 1.511 against 1.620 m; timing by placement wires on the routed database
cts,bank-p6-skew,6a11c97,0.290,0.000,0.087,,,393193,16736,,clock tree of bank-p3 with -max_skew 0.3: skew 0.35 ns (latency 1.85 to 2.19 ns) against 0.84; 963 hold buffers against 566; 68.1% utilization
route,bank-p7,6a11c97,0.313,0.000,0.039,1344,0,,,,"sign-off timing from here on; first run to GDS with the tree bounded (-max_skew 0.3, skew 0.27 ns); sign-off slack and clocks pass with extracted parasitics; electrical fails on rst_core_n without a port buffer"
route,bank-p7-ports,6a11c97,0.127,0.000,0.031,1536,0,385350,15876,,"bank-p7 from 3_4 with the input port buffers kept; electrical fails on u_tag0 and u_tag1 pins: A_DIN[37] slew 0.75 ns, A_DOUT[45] 91 fF against 64"
grt,bank-p8-fences,6a11c97,,,,58456,,,,,"trial: the registers at each macro's pins fenced into its corridor; the placer kept all other cells out of the fences, and 37% of the die went over 100%; rejected"
route,bank-p9-facing,6a11c97,0.011,0.000,0.002,1094,0,384488,15683,,"facing tags with the bank-p7-ports settings; electrical fails on u_data0 A_DOUT[27] at 105 fF, whose register sits across u_tag1"
route,bank-p10-pin-registers,6a11c97,-0.295,-1.556,0.023,1294,0,383025,15671,,plan floorplan with the registers at the SRAM pins moved in front of them; placement WNS 0.075 ns at 62.9%; electrical passes; sign-off setup fails on u_tag_pipe.tag_word_q[102] to u_ready.ready_q
route,bank-p11-facing-pins,6a11c97,-0.088,-0.161,0.031,283,1,383619,15793,,facing tags and pin registers; placement WNS 0.145 ns; electrical passes; two setup endpoints miss (tag_word_q[111] to tag_addr_q[7]); one router marker
route,bank-p12-halo4,6a11c97,-4.987,-198.6,-0.085,3235,0,,,,"bank-p10 with MACRO_PLACE_HALO 4 4, as in bank-p1 to bank-p6: no soft blockages beside the macros; 2.3% of the die over 100%; 25 SRAM input slews up to 1.66 ns; rejected"
route,bank-p13,6a11c97,-0.295,-1.556,0.023,1294,0,383025,15671,,current settings with MACRO_PLACE_HALO 40 40 written out; the same layout as bank-p10
synth,top-s1,6a11c97,,,,,,909335,56680,,uncommitted top RTL of 08:47 (blackboxed banks); 9709 flops; plan 31000 cells
place,top-p1,6a11c97,-7.958,-10575.742,,,,1263236,76805,,"netlist of top-s1; stand-in bank abstract (1.8 ns latency, estimate); all units fenced to the end; ideal bank clock; cut at x=900: 1645 nets"
place,top-p2,6a11c97,-0.881,-29.736,,,,1214026,70492,,no regions; bank clock pins 1.8 ns early before the tree; east port spreads into the spine south; rejected
place,top-p3,6a11c97,-2.705,-3132.995,,,,1249684,74466,,"ports, memory interface and registers fenced to the end; rejected"
place,top-p4,6a11c97,-2.787,-1150.669,,585156,,1237196,73457,,ports fenced to the end; overflow of a global route probe (108% demand); rejected
place,top-p5,6a11c97,-2.665,-2707.825,,,,1249677,74465,,"ports, memory interface and registers fenced through global placement only; rejected"
place,top-p6,6a11c97,-2.773,-863.189,-0.708,516323,,1237196,73457,,"adopted: ports fenced through global placement; 60.3% of band and spine; global route probe 104% demand, 15.1 m; check_floorplan passes; hold before repair"
synth,top-s2,2ed2d29,,,,,,993827,60768,,top RTL of 2ed2d29 at W = 128 (blackboxed banks); 10703 flops; 57231 cells and 961797 um2 without synthesis buffers
place,top-p7,2ed2d29,-3.516,-749.166,-0.664,443600,,1333152,77236,,"netlist of top-s2 with the settings of top-p6; stand-in bank abstract at W = 128 (estimate); 65.0% of band and spine; global route 98.6% demand (Metal2 124%, Metal3 125%); routed nets at x=900: 3027 of 1770 tracks; does not route"
place,top-p8,2ed2d29,-6.730,-2595.493,-0.690,506922,,1337394,77212,,top-p7 with the ports' line registers fenced at the die edge and the stand-in's pins spread over 10-499 um; engine paths miss by 6.7 ns; rejected
place,top-p9,2ed2d29,-4.474,-7063.374,-0.723,301263,,1288910,71423,,"spread bank pins, Metal3 adjustment 0.3, GPL_KEEP_OVERFLOW 0 (no placement buffers); 88.4% demand; TNS tenfold; rejected"
place,top-p10,2ed2d29,-3.075,-905.366,-0.684,367232,,1332334,76946,,"adopted: spread bank pins and Metal3 adjustment 0.3 for the top; 89.4% demand (Metal2 119%, Metal3 91%); band cuts 106-148%, spine ends 117-142% of usable tracks"
place,top-p11,2ed2d29,-4.397,-2552.750,-0.716,388831,,1337554,78376,,"top-p10 with the bank's first views (bank run p18, 1.18 ns clock latency, pins over 10-499 um in the placer's order); 90.3% demand; worst crossbar centre to u_port0 read data"
synth,bank-s2-w256,6258622,0.270,0.000,,,,255494,9916,,"RTL with line_ready and the outbound depth from the package, W=256; 9477 cells and 251520 um2 without buffers; 3873 flops; netlist of bank-p14-inbound"
synth,bank-s2,6183f6d,0.287,0.000,,,,244260,9733,,"W=128, data macros driven from stage 2; 9307 cells and 240288 um2 without buffers; 3648 flops; worst path u_data_path.read_word_q[121] to u_outbound.out_err_q"
route,bank-p14-inbound,6258622,0.602,0.000,0.073,1371,0,389929,15764,,"facing tags made the default; slack by the flow's extraction, sign-off not run; 0.8% of the die over 100% at the tag corridor's mouth (in_data, inbound line registers drawn into the corridor) and over u_tag1; 57 antenna violations left"
grt,bank-p15-pin-buffers,5536e6b,0.209,0.000,,10390,0,357268,14224,,"trial: every register at an SRAM pin followed through buffers and moved in front of its pins, input buffers at their pins; 12.2% of the die over 100% at the data corridors' mouths; rejected"
grt,bank-p16,6183f6d,0.020,0.000,,640,,349566,14015,,trial: inbound line registers in another macro's corridor moved to the west strip; inverter pairs of placement still hid SRAM outputs from the pin step
route,bank-p17-parasitics,6183f6d,0.051,0.000,0.038,74,0,366872,14988,,"no buffers kept from timing-driven placement; sign-off slack, electrical and clocks pass; the flow's extraction read +0.506 ns (2 ohm vias, estimates at half the wire capacitance)"
route,bank-p18-layer-rc,6183f6d,0.659,0.000,0.050,184,0,367267,14921,,"technology via resistance and wire estimates from the extraction rules; flow's extraction +0.711 ns; sign-off slack, electrical and clocks pass"
route,bank-p19-anchors,6183f6d,0.456,0.000,0.003,10,0,364762,15075,,"pin registers fixed before global placement (434 in front of the pins, 256 beside the corridors); wire 1.249 m against 1.430; placement WNS -1.009 ns before repair; sign-off passes"
route,bank-p20-hold,6183f6d,0.375,0.000,0.021,13,0,400886,17740,,"trial: HOLD_SLACK_MARGIN 0.2; 3487 hold buffers, 69.4% utilization; SRAM hold +0.127 ns; rejected"
route,bank-p21,6183f6d,0.384,0.000,0.021,8,0,366358,14928,,"adopted: bank-p19-anchors with the placement buffers kept; placement WNS +0.234 ns; 63.4% utilization; sign-off slack, electrical and clocks pass in both modes; the clean build of build/l2c_bank gives the same DEF in 57 s; views from 6_final; DRC and LVS pass"
place,top-p12,2ed2d29,-4.738,-908.938,-0.696,354187,,1391217,77540,,"trial of the top RTL being revised (working tree at 10:00, uncommitted; 61710 cells, 11755 flops) with the bank's first views; ordering point paths gone; worst u_crossbar to u_port0 read data through 20 kept placement buffers; 86.2% demand"
place,top-p13,2ed2d29,-1.016,-15.158,-0.689,236421,,1387383,75857,,"top-p12 with a setup repair after repair_design (place_repair.tcl, 7 s); 78.5% demand, 12.6 m; worst u_bank2/out_txn to u_bank2/out_ready; band cuts 128-165%, spine ends 107-126%"
place,top-p14,2ed2d29,-1.157,-81.115,-0.687,235032,,1382194,75732,,top-p13 with repair_timing -setup called without the flow's margins; hold delay cells still added on setup paths; rejected
place,top-p15,2ed2d29,0.241,0.000,-0.690,236223,,1383319,75605,,"adopted: setup repair at placement, then the repair's hold delay cells taken out; trial RTL and the bank's first views; 78.6% demand; flow constraints (scan free) -1.317 on 8 shift paths"
place,top-p16,37011ff,0.238,0.000,-0.630,238405,,1386971,76196,,"make l2c_top-synth, -place, -placed into build/l2c_top: revised top RTL of the working tree (uncommitted, as top-p12) with the bank's views of build/l2c_bank/views; 80.8% demand (Metal1 203%, Metal2 113%, Metal3 87%); band cuts 82-156%, spine ends 109-160%; 67.6% of band and spine; early sign-off fails only sdc on missing port limits"
route,bank-p22,f2efb57,0.356,0.000,0.042,,0,348053,,,make flow-bank from the current RTL (double-error injection) with sdfrbpq_1 scan flops for all 3648 flops; whole sign-off OPEN on mutants only (20 of 30); 57.0% placed utilization outside macros
place,top-p17,a2bc245,0.189,0.000,-0.651,188790,,1376754,74188,,"netlist of a2bc245 in the widened outline of 103602f (3040 x 2300 um, band 521.6 um, spine 399.5 um), sdfrbp_1 scan flops, port regions at 60%; 60% of band and spine; global-route probe overflow 188,790 (238,405 in top-p16)"
place,top-p18,a2bc245,-0.242,-0.451,-0.608,200693,,1303318,73996,,top-p17 with sdfrbpq_1 scan flops and port regions at 50%; the ports' congestion spread with them and overflow rose; regions back to 60%
route,top-p19,a2bc245,,,,187723,218170,,,,"trial to GDS with top-p17's floorplan and sdfrbpq_1: global route allowed to leave congestion, 8 detailed-route iterations; 218,170 router violations; the final report stopped on the extraction of shorts"
route,top-p20,a99b0bf,-5.007,-10477.816,-3.084,199479,157899,1591704,92166,,"make flow-top to GDS (first pass); hold repair after the tree still saw the bank pins' early placement clock and added 15,069 hold buffers (1.31 -> 1.59 mm2); slacks at 4_cts with propagated clocks; whole sign-off run made"
grt,top-p21,a99b0bf,0.150,,,167329,,,,,"top-p20 from its placement with the bank pins' early clock dropped after the tree: 2,294 hold buffers in place of 15,069; clk_core WNS +0.150 ns at 4_cts; overflow 167,329"
grt,top-p22,6135e33,,,,148421,,,,,"top-p21 with TopMetal1 straps of 2.2 um every 37.8 um in place of 4.0 um every 25 um; Metal2 overflow 32,832 -> 22,564, Metal4 9,587 -> 4,678"
route,top-p23,6135e33,-1.724,-460.9,-2.890,93878,3226,,,,"make flow-top to GDS with the smaller ordering point (58,234 cells at synthesis), the bank pins' clock after the tree and thinner straps; 1,415 hold buffers; sign-off slack -1.724 ns setup (1,377 ends), hold -2.890 ns in shift mode on one synchronizer input; 498 antenna nets"
route,top-p24,6135e33,,,,93878,3805,,,,"trial from top-p23's tree with the repair at global route (713 buffers, 508 more for timing) and 24 detailed-route iterations; 3,805 router violations against 3,226, so the first-pass settings stay; slack not measured"
grt,top-p25,ac40db4,,,,113123,,,,,"two write-line buffers a cluster port (55,324 cells at synthesis); the ports' regions shrank and the flow's port buffers, which belonged to no region, sat beyond the ports' boxes up to 700 um from their pins; rejected"
route,top-p26,130dd9f,-1.583,-100.9,-2.926,8311,0,,,,"port buffers joined to the regions of their logic; wirelength 11.31 to 9.12 m; detailed routing 0 violations, DRC and LVS clean at sign-off; hold repair had put 3 ns on the held APB words (setup -1.583 ns), shift hold -2.926 ns on the request synchronizer; 4 antenna nets at bank pins"
route,top-p27,130dd9f,-0.600,-49.4,-2.925,8487,0,,,,"hold exceptions on the held APB words, bank-input diodes (antenna clean), repair at global route; shift hold now on 77 chain joins between pclk and clk_core flops, which had no lockup latch"
route,top-p29,130dd9f,-0.416,-12.4,-3.020,10559,0,,,,flow constraints without scan_en and scan_mode setup; lockup latch at the chain's clock change; a chain ending on a pclk flop failed crossings
route,top-p30,130dd9f,-0.674,-1.5,0.083,11861,0,,,,chains end on clk_core; shift hold passes; setup misses on 11 long links and scan_in[32]; port skew 0.543 ns
route,top-p31,130dd9f,-0.237,-1.5,0.061,12497,0,,,,"setup margin 0.5 ns, chains start and end on clk_core; 14 links still miss"
route,top-p33,130dd9f,-0.830,,0.090,8201,0,,,,"layer parasitics as in the bank, port buffers at their pins; clock gates moved up the tree across an inverter clocked their registers on the falling edge; rejected"
route,top-p34,130dd9f,0.331,0.000,0.091,10183,0,,,,moves only onto a net of the gate's polarity; slack passes in both modes at every corner; port skew 0.705 ns on shallow AXI4 slice branches
route,top-p35,130dd9f,0.329,0.000,0.078,8341,0,,,,"early registers delayed; sign-off slack, clocks, antenna, electrical and routing pass; flat skew 1.384 ns"
route,top-p36,3677fbb,0.269,0.000,0.080,9627,0,1264394,,,"clock gates fed from their tap nets; flat skew 0.983 ns, insertion 4.412 ns; repeated bit for bit as top-p37; the layout of the whole sign-off runs"
route,bank-p23,950929c,,,,,0,,,,"bank core of 2,570 sites (bank 1245.28 x 870 um): 61.6% start and 65.2% routed utilization outside the macros; narrowed once more"
route,bank-p24,950929c,0.224,0.000,0.016,,0,344714,14848,,"bank core of 2,562 sites (bank 1241.44 x 870 um): 62.1% start and 65.4% routed utilization; whole sign-off with mutants 26 of 30 passes all but the record of the old figures; repeated bit for bit by make flow at 78b67a6"
route,top-p38,950929c,,,,10969,0,,,,"new outline (die 2922.72 x 2300 um, start 51.9%); clock-gate feeds on the taps' delay chains slowed the chains by up to 0.6 ns a stage; flat skew 1.804 ns, insertion 5.087 ns, flat setup -0.007 ns; rejected"
route,top-p39,950929c,0.043,0.000,0.049,8218,0,1248600,72560,,"branch buffers beside the taps feed the gates; flat skew 0.547 ns, insertion 3.641 ns, flat PASS; sign-off slack, electrical, antenna and routing pass, clock slew 156 ps at 6 registers (limit 150)"
route,top-p40,d9c3cd9,,,,7141,0,,,,"clock pin moved inside the die; flat skew 0.571 ns, insertion 3.644 ns, flat PASS"
route,top-p41,9975847,,,,8324,0,,,,"size-4 buffers ahead of early registers; flat skew 0.524 ns, insertion 3.655 ns, flat setup +0.232 ns, PASS"
eco,top-eco,020b9c3,-0.535,-4.623,0.023,,0,1268210,76061,,"ECC log ECO on top-p41: 81 cells added in regs_eco_window, 32 swept, 0 moved, 678 nets rerouted; flat setup -0.498 ns, insertion 3.655 ns, skew 0.524 ns"
eco-grt,top-eco-sides-a1,92c3719,-0.484,,,,,,,,"selects by side on top-p41, judged at global route through the changed nets (func, slow, capacitance x 1.12); joins gated by OR gates; uncommitted edits on 92c3719, database not kept"
eco-grt,top-eco-sides-a2,92c3719,-0.388,,,,,,,,"NAND gates, select drivers sized by reach, tight patch arrivals; uncommitted edits on 92c3719, database not kept"
eco-grt,top-eco-sides-a3,92c3719,-0.190,,0.181,,,,,,strong buffer for each west stage's data in the west window in place of the weak old buffer; uncommitted edits on 92c3719
eco-grt,top-eco-sides-a4,92c3719,-0.136,,0.181,,,,,,"west data buffers and NANDs kept out of the repair, repair margin 0.35 ns, kinds late in the patch's constraints; uncommitted edits on 92c3719"
eco-grt,top-eco-sides-a5,92c3719,-0.341,,0.181,,,,,,inverting west data driver onto the NAND's fast input; uncommitted edits on 92c3719
eco-grt,top-eco-sides-a6,92c3719,-0.653,,0.182,,,,,,as a4 with the weak inverters after the east stages rebuilt in the east window; uncommitted edits on 92c3719
eco-grt,top-eco-sides-a7,92c3719,-0.146,,0.275,,,,,,as a4 with a buffer and a strong inverter for the west data and a plain NAND; uncommitted edits on 92c3719
eco-grt,top-eco-sides-a8,92c3719,-0.192,,0.181,,,,,,as a7 with side select nets driven by copies of their gates; uncommitted edits on 92c3719
eco-grt,top-eco-sides-a9,2de662c,0.180,,0.182,,,,,,as a8 with 15 east stages and their inverters rebuilt in the east window; detailed routing started
eco-grt,top-eco-sides-a10,87d365d,0.184,,0.181,,,,,,as a9 with a buffer in each window for nets of the top that the patch would take over a fanout of 8
eco,top-eco-sides,87d365d,0.226,0.000,0.023,,0,,,179.6,"ECC log ECO with selects by side on top-p41: 237 cells added in three windows, 88 removed, 0 moved, 955 nets rerouted (sign-off), 929 with changed wires (DEF compare); rewired nets +0.406 ns; flat setup +0.234 ns, hold +0.015 ns, insertion 3.656 ns, skew 0.525 ns; 76,165 cells without fill against 76,065 for release 1.2 by the same count; DRC column is the router's"
signoff,power-baseline,d7bfdf5,0.080,0.000,0.082,,0,1273977,,179.35,"top from the merged RTL on release 1.3 floorplan, before any lever; bank unchanged (26.52 mW, PASS); fails fanout 11 on a clock gate branch, the power goal and the record; mutants on the tool row"
signoff,power-levers,e310071,0.334,0.000,0.024,,0,,,129.25,"clock gates on 3,492 top and 258 bank flops, snoop reads only on an owner hit; total with each bank at its own activity 129.97 mW; flat setup +0.349 ns, fast hold +0.021 ns, insertion 4.083 ns, skew 0.777 ns; RTL check error on unmapped register arrays"
signoff,power-levers-2,2fa7037,0.210,0.000,0.074,,0,1311670,,129.28,"as power-levers with the gated arrays packed; bank unchanged (18.37 mW, PASS); flat setup +0.175 ns, fast hold +0.021 ns, insertion 3.947 ns, skew 0.710 ns; release 1.3 comparison 12 of 12 on RTL and routed netlists"
signoff,release-1.4,f827ad6,0.210,0.000,0.074,,0,1311670,,129.28,"clean clone; bank PASS (18.37 mW), top FAIL on mutants only (24 of 30); DEF files equal to power-levers-2; flat setup +0.175 ns, fast hold +0.021 ns, insertion 3.947 ns, skew 0.710 ns; IR 0.449%"
signoff,release-1.5,d914ee6,0.210,0.000,0.074,,0,1311670,,129.28,"clean clone; DEF files equal to release-1.4; bank PASS (18.37 mW, mutants 26 of 30), top FAIL on mutants only (25 of 30, survivor 32 caught); flat setup +0.175 ns, fast hold +0.021 ns, insertion 3.947 ns and skew 0.710 ns slow, 1.686 ns and 0.301 ns fast; IR 0.449%"
check,lever-c9410f2,c9410f2,,,,,,,,,"make lever-mutants after release 1.5: 32 caught, 24 proved equal, 4 open (m50, m54, m118, m119) and the ordering point undecided at its masked cut; 4,726 s"
layout,bank-s1,5a21b93,0.540,,-0.0015,,0,,,,"first spare groups (43, 657 cells), clock gate enable low; sign-off hold miss into an SRAM A_DIN; uncommitted flow"
layout,bank-s2,5a21b93,,,,,0,,,,"groups placed with their points, greedy cover of edges (46 groups, 714 cells); slack passes; sign-off's netlist reader stops on a cell and net of one name; uncommitted flow"
layout,bank-s4,5a21b93,,,,105,0,,,,"tie nets renamed; 28 sign-off checks pass, constrained fails on 45 scan inputs behind unclocked spare flops; uncommitted flow"
layout,bank-s6,f3f21b9,0.153,0.000,0.033,105,0,356299,15520,19.43,"clock gate enable high; bank SIGNOFF PASS but record; worst distance to a complete group 145.5 um; design 62.1% placed, 64.4% with spares"
layout,top-s2,5a21b93,,,-0.060,20977,0,,,,"spare gates fed from the taps' chains like the design's; flat skew 1.099 ns, insertion 4.358 ns; uncommitted flow"
layout,top-s3,5a21b93,-0.238,,,,0,,,,"spare gates under the tree builder's leaves; flat skew 0.867 ns; setup miss on scan_out[25]; uncommitted flow"
layout,top-s4,5a21b93,-0.229,-0.229,-0.013,,0,,,,"CLOCK_SUBTREE_DELAY 0.6; flat skew 0.675 ns; sign-off scan_out[31] -0.040 ns, hold -0.006 ns; uncommitted flow"
layout,top-s6,5a21b93,0.058,0.000,-0.017,,0,,,,"scan outputs tighter and size-4 buffers, input hold margin, gate enable high; flat skew 0.787 ns; sign-off slack passes; flat output hold misses; uncommitted flow"
layout,top-s7,5a21b93,0.076,0.000,-0.033,,0,,,,"outputs' minimum delay +0.05 ns (wrong sign); uncommitted flow"
layout,top-s8,5a21b93,-0.178,-0.269,-0.016,,0,,,,"outputs' minimum delay +0.12 ns (wrong sign); flat skew 0.873 ns; uncommitted flow"
layout,top-s9,5a21b93,0.076,0.000,0.035,,0,,,,"outputs' minimum delay -0.1 ns; flat skew 0.803 ns; uncommitted flow"
layout,top-s10,5a21b93,-0.022,-0.037,0.035,,0,,,,"one delay stage ahead of each bank clock pin; flat skew 0.832 ns; not kept"
layout,top-s11,5a21b93,0.076,0.000,0.035,,0,,,,"spare gates lifted a level; flat skew 0.888 ns, 120 spare flops on the falling edge; not kept"
layout,top-s12,5a21b93,-0.043,-0.043,0.016,,0,,,,"27 spare gates lifted within buffers, with the bank stage; flat skew 0.837 ns; not kept"
layout,top-s13,5a21b93,-0.094,-0.094,0.035,,0,,,,"as top-s12 without the bank stage; flat skew 0.825 ns; not kept"
layout,top-s14,f3f21b9,0.076,0.000,0.035,,0,1343593,78033,,"top-s9's settings, committed; flat setup and fast hold as listed, flat skew 0.803 ns (open); 132 groups, 2,508 cells; worst distance 149.7 um"
signoff,release-1.6,ca3e5ef,0.113,0.000,0.077,16965,0,1347610,78033,137.86,"clean clone; DEF files equal to bank-s6 and top-s14; bank PASS (19.43 mW, mutants 26 of 30), top FAIL on mutants only (25 of 30); flat setup +0.076 ns, fast hold +0.035 ns, insertion 4.095 ns, skew 0.803 ns (open) slow, 1.777 and 0.368 ns fast; IR 0.426%; each bank at its own activity 138.6 mW; spares 46 and 132 groups, reach 145.5 and 149.7 um"
check,ci-19,ca3e5ef,,,,,,,,,"fresh clone, empty HOME: .ci/run passed in 1603 s beside the release runs at low priority"
layout,bank-r1,a36f351,0.656,0.000,0.028,43,0,360548,16006,19.76,"repaired pseudo-LRU RTL, release 1.6's settings; sign-off passes but mutants (25 of 30, two survivors in the tree update) and record; chains of 466 to 469 flops fail the floorplan check"
layout,top-r1,a36f351,-0.080,-0.106,0.077,17399,0,1342235,77779,,"bank-r1's views; sign-off setup misses at u_port0.rd_data_q[169]; flat setup -0.142 ns (scan_in[15] to bank1's chain head) and -0.128 ns, skew 0.829 ns"
layout,top-r2,03b643c,0.245,0.000,-0.073,19174,,,,,"scan inputs 0.4 ns tighter in every stage of the flow; figures flat only: hold -0.053 ns slow and -0.073 ns fast, skew 0.989 ns; not kept"
layout,top-r3,03b643c,0.079,0.000,0.077,17399,0,1342270,77780,,"top-r1's stages and the repair on the extracted routed layout (10 cells resized, 20 nets rerouted); flat setup +0.098 ns, fast hold +0.029 ns, skew 0.829 ns; DRC and LVS not judged, the bank's run having failed"
layout,bank-r2,6b9259e,0.516,0.000,0.053,116,0,360514,15863,20.10,"chains cut ahead of an overshooting linked unit: 467 and 468 flops; SIGNOFF PASS (mutants 26 of 30 and 18 of 20); worst distance to a complete group 145.6 um"
layout,top-r4,6b9259e,0.204,0.000,0.043,20461,0,1366287,81214,141.97,"bank-r2's views; route repair resized 1 cell and padded hold with 873 buffers; sign-off slack, clocks, IR, LVS and levels pass; flat setup +0.206 ns, fast hold +0.038 ns (shift +0.010 ns), skew 0.893 ns (open); worst distance 148.5 um"
check,compare-plru,3abcba5,,,,,,,,,"repaired bank against release 1.3: 4 of 12 runs equal as built, 12 of 12 with the forwarding patch in the reference; each difference starts at a victim choice behind a FILL of its set"
signoff,release-1.7,6b384f8,0.204,0.000,0.043,20461,0,1366287,81214,141.97,"clean clone; DEF files equal to bank-r2 and top-r4; bank PASS (20.10 mW, mutants 26 of 30), top FAIL on mutants only (25 of 30); flat setup +0.206 ns, fast hold +0.038 ns (shift +0.010 ns), insertion 4.314 ns, skew 0.893 ns (open) slow, 1.831 and 0.359 ns fast; IR 0.422%; each bank at its own activity 142.7 mW; gate-level benches 24 of 24 at both levels"
check,ci-20,6b384f8,,,,,,,,,"fresh clone, empty HOME: .ci/run passed in 2702 s at low priority beside the release runs"
check,lever-1625324,1625324,,,,,,,,,"lever check with the pseudo-LRU forwarding in its base: 32 caught, 24 proved equal, 4 open (m50, m54, m118, m119) and the ordering point, as at release 1.6; against the bare base (release-1.7) 31 caught, 26 proved, 3 open plus the repair's own differences"
layout,top-b1,97ed250,,,0.016,20479,,,79354,,"clock balance once (feeds, taps, feeds) after the tree and on the routed layout; uncommitted; figures flat only: setup +0.112 ns, fast hold +0.016 ns, skew 0.546 ns slow and 0.275 ns fast, insertion 3.893 ns"
layout,top-b2,97ed250,,,0.049,19269,,,78654,,"taps and feeds balanced in up to four turns; uncommitted; figures flat only: setup +0.108 ns, fast hold +0.049 ns, skew 0.521 and 0.261 ns; feeds of one branch traded places in every turn"
layout,top-b3,97ed250,0.015,0.000,0.074,18834,,,79221,,"a tap shifts only for a clear gain, a feed moves after the first turn only when 0.12 ns off; uncommitted; sign-off slack, clocks and electrical pass (setup +0.015 ns); flat setup +0.043 ns, fast hold +0.049 ns, skew 0.530 and 0.264 ns; the same at 4 threads"
layout,top-b4,97ed250,0.029,0.000,0.074,18834,,,79221,,"top-b3 with the routed repair's setup margin at 0.1 ns, the flow of release 1.8, then uncommitted; sign-off slack passes; flat setup +0.078 ns, fast hold +0.049 ns (shift +0.049 ns), insertion 3.902 and 1.700 ns, skew 0.529 and 0.265 ns"
layout,top-b5,65dfeba,,,,18834,0,,79221,,"top-b4 with clknet_leaf_3__001047_ routed again at the end of the routed repair, since sign-off's routing check found two Metal1 patches 0.16 um apart on it in the release run of e7e9f03; routing check passes; flat figures equal to top-b4"
signoff,release-1.8,65dfeba,0.029,0.000,0.074,18834,0,1346882,79221,141.61,"clean clone; DEF files equal to bank-r2 and top-b5; bank PASS (20.10 mW, mutants 26 of 30), top FAIL on mutants (25 of 30) and on record, which held release 1.7's setup slack; flat setup +0.078 ns, fast hold +0.049 ns (shift +0.049 ns), insertion 3.902 ns, skew 0.529 ns slow, 1.700 and 0.265 ns fast (pass); IR 0.267%; each bank at its own activity 142.3 mW; lever check, bank gate-level bench, sky130 and kit logs on e7e9f03"
check,ci-21,65dfeba,,,,,,,,,"fresh clone, empty HOME: .ci/run passed in 2466 s at low priority beside the release runs"
check,record-1.8,65dfeba,0.029,0.000,0.074,,,1346882,79221,141.61,"signoff --record on the release clone beside its passing bank run: 13 checks passed, 20 figures written to runs/signoff.csv"
