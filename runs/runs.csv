stage,run,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synth,bank-s1,30697ce,-0.266,-0.289,,,,191409,8098,"W=256; uncommitted RTL (sources sha1 869cc90eb1); ideal clocks and fan-out wires; 7911 cells and 189685 um2 without buffers"
synth,bank-s1-w128,30697ce,-0.258,-0.357,,,,184296,7759,"W=128 from a copy of the package; same RTL; 7530 cells and 182257 um2 without buffers"
place,bank-p1,30697ce,-0.272,-1.801,-0.701,,,275239,11744,"netlist of bank-s1; 1300 x 870 um; 47.7% utilization outside macros; scan stitched; hold before repair with ideal clocks"
place,bank-p2-depth8,30697ce,-0.003,-0.003,-0.693,,,364899,14647,"trial with OUT_DEPTH=8 on the same RTL; 9924 cells at synthesis; 63.2% utilization outside macros"
cts,bank-p1,30697ce,0.410,0.000,0.097,,,291327,13197,"clock tree and repair on bank-p1; 50.5% utilization; tree skew 0.89 ns (latency 1.17 to 2.06 ns); estimated wires"
place,bank-p3,6a11c97,-0.003,-0.003,-0.693,,,364899,14647,"committed RTL with OUT_DEPTH=8 (9924 cells at synthesis, 9538 without buffers); 63.2% utilization outside macros; early sign-off passes func and fails only the shift mode's missing port entry"
route,bank-p3,6a11c97,-0.073,-0.306,0.075,2251,1,389038,16755,"plan floorplan; global route left 2251 tracks of overflow (1.3% of the die over 100%), most over and between the tag macros; 1 TopMetal1 spacing marker over u_tag0; timing by placement wires on the routed database"
grt,bank-p4-corridor-cap,6a11c97,-0.606,-1.972,,17666,,,,"trial: corridors capped at 45% density; WNS and TNS at placement; 10.1% of the die over 100% at global route; rejected"
route,bank-p5-facing-tags,6a11c97,-0.064,-0.064,0.100,905,0,390433,16774,"trial: u_tag0 in MX facing u_tag1 across one 80 um corridor; placement WNS 0.214 ns; clean route; wire 1.511 against 1.620 m; timing by placement wires on the routed database"
cts,bank-p6-skew,6a11c97,0.290,0.000,0.087,,,393193,16736,"clock tree of bank-p3 with -max_skew 0.3: skew 0.35 ns (latency 1.85 to 2.19 ns) against 0.84; 963 hold buffers against 566; 68.1% utilization"
route,bank-p7,6a11c97,0.313,0.000,0.039,1344,0,,,"sign-off timing from here on; first run to GDS with the tree bounded (-max_skew 0.3, skew 0.27 ns); sign-off slack and clocks pass with extracted parasitics; electrical fails on rst_core_n without a port buffer"
route,bank-p7-ports,6a11c97,0.127,0.000,0.031,1536,0,385350,15876,"bank-p7 from 3_4 with the input port buffers kept; electrical fails on u_tag0 and u_tag1 pins: A_DIN[37] slew 0.75 ns, A_DOUT[45] 91 fF against 64"
grt,bank-p8-fences,6a11c97,,,,58456,,,,"trial: the registers at each macro's pins fenced into its corridor; the placer kept all other cells out of the fences, and 37% of the die went over 100%; rejected"
route,bank-p9-facing,6a11c97,0.011,0.000,0.002,1094,0,384488,15683,"facing tags with the bank-p7-ports settings; electrical fails on u_data0 A_DOUT[27] at 105 fF, whose register sits across u_tag1"
route,bank-p10-pin-registers,6a11c97,-0.295,-1.556,0.023,1294,0,383025,15671,"plan floorplan with the registers at the SRAM pins moved in front of them; placement WNS 0.075 ns at 62.9%; electrical passes; sign-off setup fails on u_tag_pipe.tag_word_q[102] to u_ready.ready_q"
route,bank-p11-facing-pins,6a11c97,-0.088,-0.161,0.031,283,1,383619,15793,"facing tags and pin registers; placement WNS 0.145 ns; electrical passes; two setup endpoints miss (tag_word_q[111] to tag_addr_q[7]); one router marker"
route,bank-p12-halo4,6a11c97,-4.987,-198.6,-0.085,3235,0,,,"bank-p10 with MACRO_PLACE_HALO 4 4, as in bank-p1 to bank-p6: no soft blockages beside the macros; 2.3% of the die over 100%; 25 SRAM input slews up to 1.66 ns; rejected"
route,bank-p13,6a11c97,-0.295,-1.556,0.023,1294,0,383025,15671,"current settings with MACRO_PLACE_HALO 40 40 written out; the same layout as bank-p10"
