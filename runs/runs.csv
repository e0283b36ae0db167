run,commit,level,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,DRC,design area um2 (cells and macros),note
arith-synth,before a70aac1,ext_mul,synthesis,+302,0,,,,3546,MULTS=3 RVT+LVT; worst stage the first multiplier level (runs/arith_synthesis.rst)
part-synth-1,before a70aac1,cru_part,synthesis,,,,,,7271,LVT+RVT+SLVT gave 36.8% SLVT; synthesis set to LVT+RVT (runs/part_placement.rst)
part-place-1,a70aac1,cru_part,global and detailed placement,-83,,,not routed,,,queue read pointer into fold and evaluate (runs/part_placement.rst)
part-place-2,fd279f3,cru_part,global and detailed placement,+16.2,0,+15.2,not routed,,32813,head_data registered in the RTL
part-place-3,706497d,cru_part,global and detailed placement,+49.4,0,+15.2,not routed,,32952,0 SLVT of 64245 cells; ideal clocks
top-place-1,fd279f3,cru_top,global and detailed placement,-308.7,-328996,+3.0,not routed,,,AHB read data and scan_en paths (runs/top_placement.rst)
top-place-3,31790a1,cru_top,placement and global route,-157.9,-47800,+0.9,192905,,,40 um spine overflows; adder paths +19 ps with no wire delay (runs/top_placement.rst)
top-place-4,a7ee975,cru_top,placement and global route,-56.0,-1185,+1.4,23825,,,60 um spine; north port registers under their pins; -428.3 ps at global route on north pin nets routed over partitions below M7 (runs/top_placement.rst)
part-cts-1,a7ee975 flow before balancing,cru_part,clock tree,+1.1,0,+10.0,,,,stock tree; entry gate moved off its pin by the builder; registers 426-674 ps; ICGx1 on macro clocks with 390 ps edges (runs/part_backend.rst)
part-cts-2,c0713eb,cru_part,clock tree,-0.6,-0.6,+9.9,,,,gated groups balanced by delay cells: registers 492-550 ps; 4164 hold buffers; at global route -332.6 ps setup and -111.3 ps hold at the SRAM write data
part-cts-3,a7ee975,cru_part,clock tree,+0.1,0,+19.9,,,,BUFx16f root drive; macros in the balancing: registers 547-592 ps and macros 559-582 ps at SS; 7586 hold buffers at a 20 ps margin
part-route-1,4cd7c30 route.tcl on part-cts-3,cru_part,global and detailed route,-0.3,-0.3,-54.3,10,0 after 3 repair passes (40941 after the first),,slack at global route after repair; detailed route clean in 1 h 44 min but the stage stopped at filler placement (DPL-0050) before writing its database
part-cts-4,4cd7c30,cru_part,clock tree,+0.1,0,+19.9,,,,scan chains restitched by clock group: 4617 hold buffers against 7586
part-route-2,4cd7c30 on part-cts-4,cru_part,global route,-433.3,-52313,-91.3,13,,,global route 94 min beside another route; stopped in its setup repair
part-route-1b,14c4261 route.tcl (detailed route resumed from part-route-1 global route; 14 threads),cru_part,detailed route and final,-91.7,-9766,-47.4,,0 router markers,,extracted parasitics with the flow SDC; GDS written; ECO not run; no sign-off check run
part-signoff-1,4153068 (part-route-1b layout),cru_part,whole signoff run,-91.7,-9766,-47.5,,0 judged DRC markers,,first whole run on the routed partition: equiv rtl crossings placement macros grid routing drc lvs ir power pass; open slack electrical (1200 slew pins) clocks (3 clock pins 68 ps at TT) gatesim (one random start; passes 22 of 22 after the bench fix in 69378ef)
top-place-5,69378ef place.tcl with the router's range to M8,cru_top,placement and global route,-141.3,-17132,,4366,,,routed partition views; -310.7 ps and TNS -6.1 ns at global route on the challenge inputs; no vertical overflow over the partitions (runs/top_placement.rst)
top-place-6,top-place-5 with a 5.4 um row strip at the north pins,cru_top,placement and global route,-294.3,-19213,,5820,,,round-sum port register also feeds the combiner so it stays in the spine; -358.1 ps at global route; strip dropped
top-cts-1,top-place-5 cts.tcl,cru_top,clock tree,,,,,,,trunk and 112 delay stages: top registers 911-992 ps against the partitions' 935 ps at SS; 492-548 against 581 ps at FF
part-eco-1,working tree after 69378ef (eco.tcl and eco_route.tcl),cru_part,ECO on part-route-1b,+10.0,0,+15.0,,,,"timer's view after repair on the SPEF (new nets without wires): 202 slew buffers; 501 resized; 2288 hold buffers; 4894 nets to reroute; with kept wires the detailed route reached 1.65 M violations at 30% (about 40 GB) and was stopped; rerouted whole from the guides: 54074, 17786, 16474, 9276, 8750 violations after five passes (original route 262 after four), lost with the session; no ECO result; ECO now off by default (PART_ECO=1) (runs/part_backend.rst)"
top-route-1,working tree after 69378ef (route.tcl),cru_top,global route,,,,,,,stopped: 30 congestion passes not ended after 80 min and 10 passes in their fifth round after 37 min; the router gave up the clock nets' double-spacing rule one net at a time; the rule now comes off first
top-route-2,working tree after 16b6c36 (route.tcl with the tree's rule off),cru_top,global route and repair,-376.3,-62671,-109.2,9021,,,global route ended in 10 min (overflow 9021 at the spine centre and the south channel: x 200-300 um); setup repair's first pass on 589 endpoints had not ended after 33 min (one rebuffering attempt repeated in the tail adder RSZ-2021); stopped; setup repair now sizes only
part-signoff-2,16b6c36 (part-route-1b layout),cru_part,whole signoff run with --record,-91.7,-9766,-47.5,,0 judged DRC markers,,same items as part-signoff-1; gatesim 22 of 22 passes; 25 passed; open slack clocks electrical; runs/signoff.csv written; 79 min at -j 4
part-skew-probe,16b6c36 (scripts/clock_groups.tcl on part-route-1b),cru_part,clock groups on extracted parasitics,,,,,,,group means at SS: free registers 621.0 ps; table P data 620.5; queue 642-656; macros 651.7; gated groups 665-685; the placement-estimate balance (12 ps) does not hold once routed (runs/part_backend.rst)
part-clock-eco-1,working tree after 27500d7 (clock_eco.tcl on part-route-1b),cru_part,clock ECO first half (no detailed route),-117.4,-13293,-34.7,,,,46 delay cells at the roots of early clock groups; hold TNS -21.2 to -3.2 ns; setup worse since the latest groups lost their useful skew (runs/part_backend.rst)
top-route-3,9d67f7f route.tcl (sizing-only setup repair),cru_top,global route and repair,-346.5,-20889,-109.2,9021,,,setup repair resized 691 cells (557 Vt swaps) and removed 128 buffers; hold repair had not ended one pass after 40 min (2641 endpoints); stopped; hold no longer repaired after global route
top-route-4,working tree after 9d67f7f (no hold repair at global route),cru_top,global route and repair,-346.5,-20889,-109.2,9021,,,stopped at global_route -end_incremental (GRT-0116); -allow_congestion added
top-route-5,bdafe99 route.tcl,cru_top,global route and repair,-346.5,-20889,-109.2,9021,,,5_1_grt.odb written; detailed_route stopped on its deprecated layer options (DRT-0509); detailed route split into droute.tcl with set_routing_layers -signal M2-M7; tie net of 532 loads in the tail adder (11.1 ns slew) (runs/top_backend.rst)
top-droute-1,7f43209 droute.tcl on top-route-5,cru_top,detailed route,,,,,1368 router violations after 13 passes,,35879 9487 7272 2696 2369 2255 2163 2153 2106 2051 1907 1572 1368 violations; passes grew to about 50 min; stopped; no database written; peak 16.6 GB at 10 threads (runs/top_backend.rst)
top-place-7,c9e5499 place.tcl with global placement density 0.35 (copy; not committed),cru_top,placement and global route,-209.2,-16796,-132.9,4515,,,-247.8 ps and TNS -10.6 ns at global route; overflow not lowered (4366 at 0.50); density stays 0.50 (runs/top_placement.rst)
top-place-8,working tree after 69920e5 (memory pairs at x 95 and 430 um; spine 60 um),cru_top,placement and global route,-169.4,-17069,-122.9,1272,,,global route -170.7 ps; overflow only at the south die edge (south port buffers in the channel) (runs/top_backend.rst)
top-place-9,working tree after 69920e5 (spine 80 um; memories at the centre),cru_top,placement and global route,-139.9,-15495,-125.6,1240,,,global route -148.1 ps; overflow only at the south die edge (runs/top_backend.rst)
top-place-10,working tree after 69920e5 (spine 80 um; memory pairs at x 95 and 430 um),cru_top,placement and global route,-210.8,-17068,-125.4,1260,,,global route -157.3 ps; overflow only at the south die edge (runs/top_backend.rst)
top-place-11,working tree after 69920e5 (top-place-8 with the south port chains moved to the spine edge),cru_top,placement and global route,-169.4,-17132,-122.9,48,,,global route -186.7 ps (runs/top_backend.rst)
top-place-12,working tree after 69920e5 (top-place-10 with the south port chains moved; the committed floorplan),cru_top,placement and global route,-210.8,-17100,-125.4,0,,,global route -168.4 ps (runs/top_backend.rst)
top-cts-2,working tree after 69920e5 (on top-place-11),cru_top,clock tree,-251.2,-9715,+9.9,,,,172 delay stages; 5763 hold buffers; worst rs_ready into the combiner's u_s0 clock-gate enable
top-cts-3,working tree after 69920e5 (on top-place-12),cru_top,clock tree,-275.1,-21263,-65.1,,,,145 delay stages; 6714 hold buffers and RSZ-0064; worst hold ld_valid into u_ld_if/wr_valid[2] (clock 741.2 ps at FF)
top-route-6,working tree after 69920e5 (on top-cts-2; spine 60 um),cru_top,global route,,,,281,,,overflow M2 31 M4 117 M6 126 after ten extra congestion passes; spine 60 um rejected (runs/top_backend.rst)
top-route-7,working tree after 69920e5 (on top-cts-3; spine 80 um),cru_top,global route and repair,-288.8,-7681,-95.8,0,,,whole stage 4.5 min at 4 threads; hold TNS -1.4 ns (runs/top_backend.rst)
top-droute-2,a405cc3 droute.tcl on top-route-7,cru_top,detailed route,,,,,0 router violations after 7 passes,,17240 2491 1656 35 2 2 0 violations; 68.7 min at 11 threads; 18.9 GB peak (runs/top_backend.rst)
top-signoff-1,working tree after a405cc3 (top-droute-2 layout; final stage before the net rename),cru_top,whole signoff run (stopped after 44 min),,,,,,,every netlist reader stopped at clk_delay_0 (a wire and an instance of one name); gatesim stopped on a partition assertion at 2 ns; grid placement lvs passed; stopped and restarted on the renamed netlist
top-signoff-2,86a9c99 final stage on the top-droute-2 layout,cru_top,whole signoff run with --record,-579.6,-16870,-123.6,,0 judged DRC markers (659 windows),7223.7 cells,SIGNOFF FAIL: 21 passed; failed structure crossings ir drc (stale pending row); open gatesim slack clocks electrical levels; 2 h 7 min at -j 14; 20.6 GB peak (runs/top_backend.rst)
top-logic-1,86a9c99 signoff/cru_top.toml (crossings and unread inputs listed),cru_top,signoff --only crossings structure,,,,,,,both pass on the top-droute-2 layout; other-scheme entries taken on their reasons
top-own-1,86a9c99 own checks on top-signoff-2 outputs,both,make scan-shift-sim-top four-state-sim-top slvt-share flat-timing clock-skew ir-clock-cells idle-power,-637.6,,-120.8,,,,scan shift 20 chains pass; four-state pass; SLVT 1.0% pass; idle 3.95% pass; flat timing fail; flat skew 843 ps fail; IR at clock cells 2.206% fail
top-gatesim-1,cc9fbad (partition assertions wait for the first reset) on the top-signoff-2 layout,cru_top,signoff --only gatesim,,,,,,,22 of 22 runs pass from random and all-ones start states (478 s); 0 of 22 before
top-ir-probe,working tree after cc9fbad (grid.tcl variants rebuilt on the top-signoff-2 layout),cru_top,static IR (sign-off's own top-signoff-2 IR script rerun by hand on scratch databases; no sign-off result),,,,,,,VDD / VSS drop: old grid 1.71% / 1.81% (as sign-off); straps every 50/9 um at 1.6 um with feed points on three straps a pad 1.01% / 1.12%; at 1.76 um 0.98% / 1.09%; the last is taken (runs/top_backend.rst)
top-eco-1,working tree after cc9fbad (eco.tcl; eco_route.tcl keeping wires),cru_top,ECO on top-droute-2,-238.9,-16814,-102.2,,479313 router violations at 10% of pass 0,,tie fold 2 gates; repair_design 161 buffers; setup sizing 507 cells; 3856 hold buffers; 9401 nets to reroute; kept wires stopped at pass 0; timing figures are those of top-eco-2's session on extracted parasitics with the flow SDC
top-eco-2,6ce8e1b eco_route.tcl (every signal wire destroyed) on top-eco-1's database,cru_top,ECO detailed route,-238.9,-16814,-102.2,,25 shorts after 64 passes,,17486 2195 1683 74 36 36 31 ... 25 violations; 1 h 44 min at 11 threads; 19.9 GB; the shorts are ch_data nets from north pins over u_part1 to wire buffers that slew repair placed in the north channel; layout not taken; such port nets are now kept out of repair (runs/top_backend.rst)
top-inert-1,ccee6e0 scripts/scan_inert_sim.py on the top-signoff-2 netlists,both,make scan-inert-sim-top,,,,,,,func and bist pass: outputs; 86541 and 133966 macro accesses and all 20 unloaded chains agree with scan_in held and random (265 s; 1.3 GB); fails with scan_en forced to 1
top-logic-2,working tree after 6ce8e1b (scan_in crossing entry in signoff/cru_top.toml),cru_top,signoff --only crossings,,,,,,,passes 11 of 11 on the top-signoff-3 layout (190 s); the scan_in entry is taken on its reason and backed by make scan-inert-sim-top
top-signoff-3,6ce8e1b final stage (grid rebuilt) on the top-droute-2 layout,cru_top,whole signoff run with --record,-425.7,-13660,-125.6,,0 judged DRC markers (659 windows),,SIGNOFF FAIL: gatesim 22 of 22; IR VDD 0.98% VSS 1.09%; DRC LVS routing grid pass; failed crossings (16 partition scan inputs; listed since: top-logic-2) and IR on its stale pending row; open slack electrical (835 pins) clocks (port skew 195.8 ps) levels; 2 h 30 min at -j 12 beside CI; 21.4 GB peak (runs/top_backend.rst)
top-own-2,6ce8e1b own checks on top-signoff-3 outputs,both,make flat-timing clock-skew ir-clock-cells,-431.7,,-121.5,,,,flat timing fail (func SS ch_data[12]; FF hold 5050 endpoints); flat skew fail (844.9 ps clk_en register to u_part1 entry gate); IR at clock cells pass 0.989% against 2%
part-signoff-3,cf8ede5 (part-route-1b layout; RTL of cc9fbad),cru_part,whole signoff run with --record,-91.7,-9766,-47.5,,0 judged DRC markers,,SIGNOFF OPEN: 25 passed (gatesim 22 of 22; equiv; crossings; DRC; LVS; IR); open slack clocks electrical on their pending rows; figures in runs/signoff.csv unchanged; 1 h 47 min at -j 4 beside the top ECO; 13.5 GB peak
top-eco-3,6fd5979 (its ECO Tcl; run from a copy before the commit) on top-droute-2,cru_top,ECO with extraction apart and kept wires,-489.0,-12045,-10.9,,0 router violations after 5 passes,,port registers over 50 ps 156 to 0 of 840 (130 delay stages; 4 registers moved); 4037 hold buffers; 392 cells resized; 9934 nets rerouted with 51473 kept; route 57 min at 10 threads; 18.9 GB; timing figures are the session's on its own extraction with the flow SDC (runs/top_backend.rst)
part-eco-2,6fd5979 (eco_extract.tcl eco.tcl eco_route.tcl; run from a copy before the commit) on part-route-1b,cru_part,ECO repairs and kept-wire route,,,,,,,"extraction 74 s; repairs on the SPEF: 2 far clock leaves buffered; 457 slew violations with 202 buffers; 489 setup endpoints with 501 cells resized and 9 cloned; 1829 hold endpoints with 2288 hold buffers; 5619 nets to reroute and 68300 guides restored (2 h 32 min at 3 threads; 6.2 GB); the detailed route was killed 6 min in at a 13 GB memory cap set to protect top-signoff-4, and a second try at 8 threads (0 violations at 20% of pass 0, 28.4 GB) by the machine's memory at 31.4 GB beside other runs; no routed result (runs/part_backend.rst)"
top-signoff-4,6fd5979 final stage on the top-eco-3 layout,cru_top,whole signoff run with --record,-523.5,-15656,+8.5,,0 judged DRC markers (659 windows),7561.8 cells,SIGNOFF OPEN: 26 passed (gatesim 22 of 22; crossings; IR 0.98% and 1.09%; DRC; LVS; routing; grid; equiv; power); open slack (setup only; hold met at every corner) electrical (147 pins) clocks (3 clock pins at 61.2 ps at TT; port register skew 39.6 ps passes) levels (cru_part OPEN); 1 h 59 min at -j 10 beside the partition's ECO; 23.4 GB peak (runs/top_backend.rst)
top-own-3,6fd5979 own checks on top-signoff-4 outputs,both,make scan-shift-sim-top four-state-sim-top scan-inert-sim-top slvt-share ir-clock-cells idle-power clock-skew flat-timing,-528.6,,-47.5,,,,scan shift 20 chains pass; four-state pass; scan-inert pass in func and bist; SLVT 1.1% pass; IR at clock cells 0.989% pass; idle 4.28% pass (3.792 mW against 88.565 mW); flat skew fail (838 ps clk_en register to u_part1 entry gate; registers 795 to 1134 ps); flat timing fail (setup rs_ready; hold only inside the partitions)
top-grt-probe-1,working tree after 48b1f20 (global route of top-cts-3's database with and without port-route closures),cru_top,global route,-200.0,-13053,-81.0,0,,,"north channel and bands closed to the global router on M2-M6: rs_ready (in) 259.0 -> 197.2 ps, ch_data[12] -180.1 -> -29.8 ps, WNS -288.8 -> -200.0 ps at the estimate; north port nets off M7 34 -> 0, south 8 unchanged (runs/top_backend.rst)"
top-place-13,working tree after 48b1f20 (combiner s0 change; pins 8 um clear of the channels; scan chain ends towards their pins),cru_top,placement and global route,-241.1,-22857,-127.0,0,,283810,"global route with M2-M6 closed over the north channel and the die-edge bands: -55.1 ps, TNS -0.20 ns (top-grt-probe-2 e); worst ch_data[127] into u_chal_if, then the round-sum handshake (tail_pending -28.2 ps); partition views of part-route-1b"
top-grt-probe-2,working tree after 48b1f20 (top-place-13's database),cru_top,global route,-55.1,-201,,0,,,"routing obstructions over the die-edge bands: 4603 routing cells in overflow and -160.2 ps; without them -55.1 ps (TNS -0.23 ns) with 3 south port nets still in the south channel; with region adjustments over the bands -55.1 ps (TNS -0.20 ns) and none (runs/top_backend.rst)"
part-eco-2d,6fd5979 eco_route.tcl on part-eco-2's repaired database (6 threads),cru_part,kept-wire detailed route,,,,,,,"47881 and 9974 violations after passes 0 and 1 (as in the third try), 8745 at 60% of pass 2; stopped after 67 min with DRT-1231 on u_mul/g_mult\[2\].u_base_mul/mid\[210\]$_DFF_P_/SI; 36.2 GB peak; the retry failed on the pin name's escapes (fixed in eco_route.tcl); no routed result (runs/part_backend.rst)"
top-cts-4,5336776 cts.tcl (scripts run from the working tree of 5336776 on top-place-13; 4 threads),cru_top,clock tree,-312.6,-27755,-120.3,,,,"107 delay stages; 83 buffers; 8068 hold buffers; placement-estimate parasitics, with the combiner's port registers still about 260 ps ahead of the ports' reference (the ECO balances them); 12.5 min"
top-route-8,5336776 route.tcl on top-cts-4,cru_top,global route and repair,-188.8,-8377,-230.3,0,,,"north channel and die-edge bands closed to the global router; 0 overflow; worst setup rs_ready into u_combiner/beat (rs_ready (in) 166.9 ps, 45 fF; the register clocked 262 ps ahead of the reference); worst hold ld_last into u_ld_if (late port registers); 6.3 min"
top-droute-3,5336776 droute.tcl on top-route-8 (11 threads),cru_top,detailed route,,,,,0 router violations after 6 passes,,"17631 2519 1874 33 4 4 0 violations; 44.3 min; 22.0 GB peak"
top-eco-4,5336776 eco_extract.tcl eco.tcl eco_route.tcl on top-droute-3,cru_top,ECO,-176.6,-10644,-155.9,,,,"on the SPEF before repair (top-eco-3: -489.0 and -10.9); 1 far clock-leaf group buffered; 34 late port registers moved and 137 delay stages (port registers 746.7-1159.4 -> 938.3-996.2 ps at SS); 47 slew buffers, 191 cells resized (setup -242.7 -> -220.2 ps on u_combiner/tail_pending), 3219 hold buffers; 8304 nets to reroute, 54223 guides restored; 6 min, 7.0 GB; the kept-wire route stopped on DRT-1231 (u_tail_unit/u_ext_mul/tag_stage\[0\]\[5\]$_DFFE_PP_/D) in its third pass after 40 min (856 violations, 22.3 GB) and was started again with that net cleared: 6238 858 726 20 0 violations, 54 min at 10 threads, 26.9 GB peak; on its extraction (flow SDC) setup -206.7 ps (u_combiner/tail_pending, behind 14 chained rebuffer cells), TNS -8.1 ns, hold +4.9 ps; final stage 6.7 min (runs/top_backend.rst)"
top-eco-5,working tree after e6b318e (eco.tcl with rebuffer chains removed and a timing report after the repairs) on top-droute-3,cru_top,ECO repairs (no route),-24.4,-334,-41.2,,,,"17 rebuffer cells in 2 chains removed (14 BUFx6f on rs_ready into u_combiner/tail_pending); after repair on the SPEF and the changed nets' global routes: setup -24.4 ps (u_chal_if/awaited, then u_ld_if/last_claim), against -220.2 ps in top-eco-4; hold repair inserted 41 buffers (3219 in top-eco-4) and stopped at -41.2 ps (RSZ-0064, scan inputs of the tail unit); not routed"
top-rtl-probe-1,working tree after 2c9f3d9 (signoff run --only rtl on intermediate databases of top-place-13's flow),cru_top,rtl check bisection,,,,,,,"passes on the scan-swapped, pre-placement, globally placed and port-moved databases; fails (124 u_combiner.u_operands registers differ, u_ld_if.ready_q unmatched) from scan stitching on, in either chain order; stitching changes only SI pins, scan_out ports and their tie cells (scripts/stitch_diff.py: 6161 pins, nothing else); listed as a tool issue (runs/top_backend.rst)"
top-signoff-5,33d640d signoff (layout top-eco-4 of the flow of 5336776; RTL with the combiner s0 change),cru_top,whole signoff run with --record,-243.0,-8109,+4.9,,0 judged DRC markers,7668.0 cells,"SIGNOFF FAIL: 25 passed (gatesim 22 of 22; equiv; crossings; IR; DRC; LVS; routing; grid; power); failed rtl (124 u_combiner.u_operands registers reported differing after scan stitching, a tool issue, top-rtl-probe-1); open slack (setup -205.6 ps rs_ready into u_combiner/tail_pending behind 14 chained rebuffer cells; output setup -243.0 ps u_part2 scan output to scan_out[8]; 188 endpoints, TNS -8.1 ns; hold +4.9 ps), electrical (109 slew pins at SS against 147, worst 0.80 ns at clk_leaf_7/A; scan_in[19] unbuffered), clocks (11 pins up to 75.5 ps at TT; port register skew 66.5 and 75.2 ps at TT and FF on u_core_reset/stage[1]), levels; 1 h 52 min at -j 12, 21.8 GB peak"
part-eco-3,2d7f9ad eco.tcl (wires of nets over new or resized cells taken off; 3 threads) on part-route-1b,cru_part,ECO repairs,,,,,,,"same repairs as part-eco-2 (2 far clock leaves, 5619 changed nets); wires of 3437 more nets over the 2899 new or resized cells taken off; the closing incremental global route had not ended 2.5 h after that (the session's whole run over 4 h, beside the top's ECO route and sign-off run); no database written at landing"
top-eco-6a,working tree after 4f92ab9 (eco.tcl with the rebuffer chain removal left out) on top-droute-3,cru_top,ECO repairs (no route),,,+15.0,,,,"control for top-eco-5: the same inputs without the chain removal; hold repair 3219 buffers in one call, +15.0 ps, as in top-eco-4"
top-eco-6b,working tree after 4f92ab9 (eco.tcl as committed in fdad81c with hold repair verbose and called twice) on top-droute-3,cru_top,ECO repairs (no route),,,+15.0,,,,"the first hold repair ran 2260 iterations, TNS -12.34 ns to -0.23 ns, and stopped at -41.2 ps with 28 endpoints (RSZ-0064; its count of 41 buffers is the last pass's); a second call fixed them with 23 more buffers (+15.0 ps); eco.tcl now calls it again while hold stays short of its margin"
top-place-14,working tree after 4f92ab9 (port_routes.tcl collapse_port_buffers after repair; scan_in buffers),cru_top,placement and global route,-109.0,-3291,-127.0,0,,283649,"1170 buffers stacked within 5 um in 354 port chains removed (ch_data[127] had seven); global route -26.8 ps, TNS -0.34 ns, no overflow (-55.1 ps in top-place-13); worst u_combiner/u_operands/q[248] into u_rs_data and u_s0 (internal); every port path meets (ahb_hrdata +454 ps, from -30.3 ps); stitch-diff-top passes (6173 pins); partition views of part-route-1b"
top-cts-5,working tree after 4f92ab9 (cts.tcl: tree buffers outside the spine moved to their loads' centre; collapse after setup repair),cru_top,clock tree,-188.6,-6269,+9.9,,,284290,"30 moves of tree buffers into the spine (40 outside it in top-cts-4, 10 now); 18 far leaves buffered (24 in top-cts-4); top registers 908.0 to 1109.8 ps at SS (769.4 to 1143.5 ps in top-cts-4), worst clock slew 79.3 ps (92.7) at the placement estimate; 5 stacked port buffers removed after setup repair"
top-route-9,working tree after 4f92ab9 on top-cts-5,cru_top,global route and repair,-76.6,-481,-21.6,0,,,"-188.8 ps, TNS -8.38 ns and hold -230.3 ps in top-route-8; 2.2 ns slew in the tail unit's adder from the tie inverter that the ECO folds (as in top-route-8)"
top-cts-6,working tree after 89c3114 (cts.tcl with a clock tap of its own for the three core-clock registers in the south channel; not committed),cru_top,clock tree (trial),-225.0,-10922,+9.9,,,,"u_core_reset/stage[0] and [1] and u_mbist_sync/meta on clk_tap_channel, fed from clk_rise_1; top registers 932.0 to 1035.0 ps at SS (908.0 to 1109.8 in top-cts-5), worst clock slew 63.3 ps (79.3); 149 delay stages (111)"
top-route-10,working tree after 89c3114 on top-cts-6 (not committed),cru_top,global route and repair (trial),-122.5,-620,-10.9,0,,,"res_valid and ld_ready no longer lead; the port budgets' reference register moved from 952.0 to 1009.7 ps, so rs_ready into u_chal_if/awaited leads (-122.5 ps, its register 147 ps before the reference) and the core reset's max_delay path fails (-30.8 ps; -14.6 ps on top-route-9's database read the same way); left out of the committed flow until routed with its ECO"
top-droute-4,2751434 droute.tcl on top-route-9 (11 threads),cru_top,detailed route,,,,,0 in 7 passes,,"17075 violations after the first pass (17631 in top-droute-3); 60.7 min beside a CI run and a partition ECO, 21.8 GB peak"
top-eco-7,2751434 eco_extract.tcl eco.tcl eco_route.tcl on top-droute-4,cru_top,ECO (extraction; repairs; kept-wire route),-118.6,-737,+15.0,,,,"extracted before repair: setup -118.6 ps (u_core_reset/stage[1] to res_valid; its clock 1129.6 ps, 178 ps after the mean, from a leaf in the spine over some 215 um), TNS -2.02 ns, hold -66.6 ps (-176.6, -155.9 ps in top-eco-4); no rebuffer chains left to remove; 15 port-register clock nets delayed (port registers 938.1 to 1129.6 ps after, 3 over 50 ps: the reset synchronizer); 9 slew buffers, 34 cells resized, 3168 hold buffers in one call; after repair at the ECO estimate -118.6 ps, TNS -0.74 ns, hold +15.0 ps; 7835 nets rerouted among 51341 kept; the kept-wire route stopped twice on DRT-1231 in its third pass (SE pins of u_tail_unit/read_reg[55] and of a tail queue register), each retried with that net cleared; the third try routed clean (0 violations in 5 passes, 63 min, 22.1 GB)"
part-eco-4,2d7f9ad eco.tcl (as part-eco-3; 3 threads) on part-route-1b,cru_part,ECO repairs (stopped),,,,,,,"part-eco-3 again, since it died with its session; still in its repairs (slew repair's RSZ-0075 warnings on table-bank nets) after 3 h 55 min beside the top's ECO route, and stopped to give the top's sign-off run its cores; no database written"
top-signoff-6,3675005 signoff (layout top-place-14 to top-eco-7 of the flow of 2751434),cru_top,whole signoff run with --record,-185.7,-560,-13.4,,0 judged DRC markers,7376.3 cells,"SIGNOFF OPEN: 25 passed (gatesim 22 of 22; equiv; crossings; IR; DRC; LVS; routing; grid; power; faults); open rtl (the same tool issue: 125 of 6142 registers reported after stitching), slack (setup -95.7 ps ch_data[99] into u_chal_if/raw_data[99], 49 endpoints, TNS -0.56 ns, from -205.6 ps and 188; output setup -185.7 ps u_part2 scan output to scan_out[8], from -243.0 ps; hold -13.4 ps at SS on ch_data[6], 4 to 5 endpoints a corner, from +4.9 ps), electrical (141 slew pins at SS, 135 of them on the port nets over the partitions; from 109), clocks (port register skew 171 ps at SS on u_core_reset/stage[1] alone and 169 ps on the fabric clock's AHB registers in the south channel; 30 clock pins up to 73.2 ps at TT), levels; 2 h 3 min at -j 14, 21.7 GB peak"
top-own-4,3675005 own checks (make own-checks) on top-signoff-6's outputs,both,make own-checks,-199.7,-41092,-47.5,,,,"stitch-diff-top pass (6173 pins); scan shift 4 partition and 20 top chains pass; scan-inert pass in func and bist (93121 and 140648 macro accesses); four-state pass; SLVT 0.9% flat pass; IR at clock cells 0.989% pass; flat timing fail (func SS setup -199.7 ps u_part2/cmd_op_q[1] to scan_out[8], from -528.6; hold -24.0 ps at SS on ch_data[6]; FF hold -47.5 ps inside the partitions as before); flat clock skew fail (registers 870.8 to 1130.3 ps at SS, from 795 to 1134; 654 ps from the top's clk_en register to a partition's entry gate, from 838); run beside the sign-off run from its parasitics stage"
part-place-4,af06789 place.tcl (wires over 80 um buffered; 8 threads; fresh synthesis of the current RTL),cru_part,global and detailed placement,+14.2,0,+10.8,not routed,,33651,"repair_design -max_wire_length 80: 3071 long wires and 3525 buffers after global placement, 896 and 905 more after setup repair (the 1200 slew misses of part-signoff-3 sat on 457 nets of 80 to 240 um behind BUFx2, BUFx3 or INVx4); +49.4 ps in part-place-3 without them; 6 min 47 s"
part-cts-5,af06789 cts.tcl on part-place-4,cru_part,clock tree,+3.3,0,+19.7,,,34162,"58 delay cells balance 35 groups (spread of means 73.4 to 23.8 ps on the placement estimate); scan chains restitched by group; 4299 hold buffers; 51 clock nets carry the tree builder's non-default rule; 8 min 3 s"
part-route-3,af06789 route.tcl before the NDR removal on part-cts-5 (8 threads),cru_part,global route (stopped),,,,,,,"the global router ended each round of 30 congestion passes with overflow, took the non-default rule off one clock net (GRT-0273) and ran all its passes again; in its fourth round after 2 h 50 min it was stopped; route.tcl now takes the rules off every net first; no later stage run"
top-place-15,scratch flow (registers lifted from the south channel after global placement) on top-place-14's floorplan,cru_top,placement and global route,-114.2,-1375,,0,,,"28 registers moved to the spine's south edge, their logic left in the channel: u_core_reset/stage[1] at y 264.9 um drove its inverter at y 48.9 um and back (res_valid -114.2 ps at global route; -26.8 ps in top-place-14); not taken further"
top-place-16,scratch flow (placement blockage over the south channel),cru_top,placement (failed),,,,,,,"global placement did not see the blockage; legalization failed on the 222 cells that it had left in the channel (DPL-0036)"
top-place-17,af06789 place.tcl (clear_south_channel; output port buffers BUFx12f) on top-place-14's floorplan,cru_top,placement and global route,-22.8,-64,,0,,,"384 cells moved from the south channel to the spine's edge (two earlier tries had faults in the port-buffer test: it kept every flop, whose SE pins sit on the scan_en port net, then every buffer, through the supply nets); 188 output port buffers sized; placement estimate -95.3 ps (-109.0); global route -22.8 ps, TNS -0.06 ns (-26.8 ps, -0.34 ns in top-place-14); res_valid from the reset synchronizer leads"
top-cts-7,scratch flow (SDC before the reset fix) on top-place-17,cru_top,clock tree,-215.5,-10893,+10.0,,,,"placement estimate; core_rst_n to the reset synchronizer -119.0 ps: set_max_delay 1000 -ignore_clock_latency kept the reference register's arrival in the input delay, which left about 100 ps once the synchronizer stood at the spine 262 um from its pin; rs_ready into u_chal_if/awaited -215.5 ps (-188.6 ps in top-cts-5)"
top-route-11,scratch flow on top-cts-7,cru_top,global route and repair,-113.2,-804,-17.4,0,,,"route stage's global route; not taken further"
top-cts-8,af06789 cts.tcl and SDC on top-place-17,cru_top,clock tree,-215.5,-10656,+10.0,,,,"the reset port paths leave the worst list with the SDC fix; 13 min"
top-route-12,af06789 route.tcl on top-cts-8,cru_top,global route and repair,-113.2,-598,-17.4,0,,,"read by a probe on its database: rs_ready into u_chal_if/awaited -113.2 ps (its clock 148 ps before the port budgets' reference; the ECO's port-register balance comes after), u_part1 and u_part3 clk_en gating -81.6 and -68.8 ps (the enable register on a leaf at 1023.0 ps, 935.7 ps in top-route-9), round-sum handshake -76.2 to -49.0 ps; top-route-9 by the same probe: -73.6 ps (tail_pending), res_valid -57.6, ld_ready -32.8, awaited -45.2"
top-enable-probe-1,af06789 eco_clock.tcl on top-route-12's global route,cru_top,clock ECO probe,,,,,,,"port registers 969.7 to 1066.9 ps, 5 early nets delayed; the clk_en register moved to clknet_3_3__leaf_clk_tap_regs: gating slack -81.6 to +18.3 ps, its input slack 240.5 to 155.2 ps; measured on global-route parasitics, no database written"
top-eco-8,af06789 eco.tcl and eco_route.tcl (10 threads) on top-droute-4,cru_top,ECO (repairs; kept-wire route),-118.6,,+15.0,,0 in 4 passes,,"the SDC read again after the clock changes chose another reference register (u_combiner/g_slot[2].u_s0/q[66] for q[103]); 3160 hold buffers; 7819 changed nets and the wires of 5788 more over 4890 new or resized cells taken off; route 17937, 1054, 516, 10, 0 violations, 66 min, 21.8 GB, no DRT-1231 (top-eco-7: three tries, 2 h 40 min); not taken to the final stage"
part-route-3b,af06789 route.tcl (non-default rules off) on part-cts-5 (8 threads),cru_part,global route and clock balance (stopped),-589.2,,-228.4,253,,,"30 congestion passes in one round (51 rules taken off first), 253 units of overflow left (M5 144, M4 54; 10 in part-route-1 without the long-wire buffers); at global route -589.2 ps setup, -228.4 ps hold; clock groups 146.8 ps apart (target 742.3 ps); the balance's first pass added 151 delay cells, its second measured almost no gain and added 129,219, and the run was stopped; clock_balance.tcl now keeps the stage delay to 15 to 40 ps and a group to 8 cells a pass (not run)"
top-rtl-retry-2,c0e51f9 (top-signoff-6 layout; signoff 1.6d),cru_top,signoff run --only rtl,,,,,,,"the same 125 of 6142 registers reported as differing (124 of u_combiner.u_operands and u_ld_if.ready_q); the check now states that it compares with scan_en and test_mode at 0 and names u_ld_if._1456_ and _1457_ as final-netlist registers without a partner; 2 min 15 s; the tool row stays"
part-place-5,working tree of 37da349 place.tcl (8 threads; synthesis and floorplan of part-place-4),cru_part,global and detailed placement,+11.6,0,+15.2,not routed,,33935,"routability-driven global placement (4867 um2 of inflation, +60%); slew repair on a routed-wire estimate (0.347 fF/um, M2 resistance) in place of the 80 um rule: 1964 slew misses, 3612 buffers in 1955 nets and 255 resized, then 28 buffers in 16 nets after setup repair"
part-place-5b,part-place-5 with the 80 um rule in place of the routed-wire estimate (4 threads),cru_part,global and detailed placement,+8.2,0,+15.2,not routed,,33760,"diagnostic: routability-driven placement with every wire over 80 um buffered (2831 and 1215 long wires; 4798 buffers)"
part-cts-6,af06789 cts.tcl on part-place-5,cru_part,clock tree,+0.1,0,+20.0,,,34477,"86 delay cells (group means 93.8 to 30.5 ps apart); scan restitched by group; 4685 hold buffers; 18 pins over the slew limit on restitched SI hops and scan_out buffers, not repaired by the stage"
part-cts-6b,af06789 cts.tcl on part-place-5b,cru_part,clock tree (stopped),,,,,,,"FLW-0013: chain 3 traced to 673 of 1322 flops; the walk took the buffer of a QN net towards u_bist's logic; rerun with the walk of 37da349 (every buffer below the net searched) it passed"
part-cts-7,37da349 cts.tcl on part-place-5,cru_part,clock tree,+0.1,0,+20.0,,,34501,"slew repaired again after the restitching on the routed-wire estimate (48 slew and 6 capacitance misses, 141 buffers): 0 slew pins at the stage's end; 4695 hold buffers; 7 min 30 s"
part-route-4,af06789 route.tcl (non-default rules off; balance of f870fb3) on part-cts-7 (8 threads),cru_part,global route and clock balance (stopped by error),-376.9,,-108.4,0,,,"0 overflow in 30 passes (253 in part-route-3b); clock groups 680 to 888 ps on the global route's parasitics (585 ps and 30.5 ps apart at the tree); the balance added 404 delay cells (spread 207.6 to 91.6 ps) and read -334.9 / -222.9 ps; repair_timing then stopped with EST-0104 (parasitics estimated inside the incremental route); 17 min 19 s"
part-route-4b,af06789 route.tcl on part-cts-6,cru_part,global route and clock balance (stopped by error),-307.2,,-175.4,0,,,"0 overflow; the balance added 477 cells (spread 254.8 to 98.7 ps) and read -499.3 / -266.2 ps; EST-0104 in repair_timing"
part-route-4c,f870fb3 route.tcl on part-cts-6b (80 um rule; 4 threads),cru_part,global route (stopped by error),-421.4,,-205.2,31,,,"diagnostic: with routability-driven placement the 80 um rule leaves 31 units of overflow (M5 23 M4 7 M2 1) where the routed-wire estimate leaves 0; stopped with EST-0005 in the balance"
part-balance-probe-1,f870fb3 clock_balance.tcl on part-route-3b's global route (2 threads),cru_part,clock balance probe,-540.4,-152402,-226.6,,,,"bounded balance: 151 and 218 delay cells in two passes (stage delay 25.3 ps), then none; after the incremental route every group moved later (means 778.5 to 990.2 ps, from 595.5 to 742.3): the balance on global-route parasitics does not converge and was taken out of route.tcl"
part-route-5,37da349 route.tcl on part-cts-7 (8 threads),cru_part,global and detailed route,-43.7,-804,-108.4,0,0 after 6 passes (28610 after the first),,"global route as part-route-4 (0 overflow); setup repair inside the incremental route on 2587 endpoints (1584 resized, 1247 of them to a faster threshold voltage; 176 buffers; 19 clones); figures at global route after repair; 168 slew pins there; detailed route 54 min, 35.2 GB; stage 83 min, 36.1 GB peak; fill 978901 filler cells; the stage wrote its database and then stopped on text appended to its script while it ran (route.tcl was edited in the run's copy; the edit was to a comment only)"
part-final-5,37da349 final.tcl and GDS merge on part-route-5,cru_part,final database and GDS,,,,,,,"final 57 s; GDS 21 s; views one corner a session (slow 106 s, typical 101 s, fast 94 s); build/cru_part now holds this layout"
part-signoff-4,37da349 (part-route-5 layout; -j 8),cru_part,whole signoff run with --record,-94.2,-22910,-93.8,,0 judged DRC markers,,"SIGNOFF OPEN: 25 passed (gatesim 22 of 22; equiv; rtl; crossings; DRC; LVS; IR; routing); open slack (setup -94.2 ps at SS on u_fold/w_lo[59] into an SRAM's write data, 1619 endpoints; hold -93.8 ps at FF on wr_data_q[95] into u_fold/w_lo[95], 871 endpoints), electrical (210 slew pins at SS from 1200, worst 0.572 ns), clocks (14 clock pins over 60 ps at TT, worst 424 ps at u_fold/w_lo[95]; port register skew 75.7 ps at SS on u_eval/s2[3]); 55 min 27 s, 10.9 GB peak"
part-clock-sink-probe-1,37da349 6_final.odb of part-route-5,cru_part,distance of every clock sink from its driver,,,,,,,"45 registers 40 to 119 um from the buffer that clocks them: u_fold/w_lo[31] [63] [95] [127] (the group's reset flops) 79 to 119 um; 4 x 5 u_queue value registers and others 45 to 55 um; 4980 within 10 um"
part-cts-8,37da349 cts.tcl with registers more than 40 um from their clock driver moved next to it (not committed; 4 threads) on part-place-5,cru_part,clock tree,+4.9,,+19.9,,,,"29 registers moved after the tree; 86 delay cells; 4656 hold buffers"
part-route-6g,37da349 route.tcl up to the global route's database on part-cts-8 (4 threads beside the top's detailed route),cru_part,global route and setup repair,-82.4,-2942,-150.1,0,,,"0 overflow; -296.0 ps before repair (part-route-5: -376.9); after repair -82.4 ps, TNS -2.94 ns (part-route-5: -43.7 ps, -0.80 ns); hold -150.1 ps on u_ctrl/prep_action into the moved u_queue value registers (part-route-5: -108.4 ps); worse at global route on both counts, so the move was not taken into the flow"
top-place-18,37da349 (top flow of af06789) on part-final-5's views (make final-top in build),cru_top,global and detailed placement,-19.0,-100,,0,,,"figures at global route; 1158 stacked buffers removed from 351 port chains; 188 output port buffers sized to BUFx12f; 7 min 38 s"
top-cts-9,37da349 on top-place-18,cru_top,clock tree,-189.5,-17097,+9.8,,,,"7 min 13 s; the slack is the stage's own estimate after its repairs"
top-route-13,37da349 on top-cts-9,cru_top,global route and repair,-145.3,-6449,-58.9,0,,,"-223.1 ps before the route stage's repair; 4 min 35 s; on the global route after repair (sta probe): -138.3 ps on the BIST fail bits from u_part1 (the new view gives 1055.9 ps from core_clk to mbist_fail[9]) into u_ahb_regs/bist_fail under the 1000 ps bound, -75.7 ps on u_part0's clk_en gating check, -68.0 to -40.4 ps on the round-sum handshake registers"
top-droute-5,37da349 on top-route-13 (11 threads),cru_top,detailed route,,,,,0 after 8 passes (17407 after the first),,"53 min 25 s, 21.6 GB"
part-cts-9,"37da349 cts.tcl with a BUFx4 of its own for each register more than 40 um from its clock driver, fed from the net above that driver and placed at the register (not committed; 4 threads) on part-place-5",cru_part,clock tree,-0.3,,+19.9,,,,"29 registers given a buffer; 86 delay cells; 4646 hold buffers"
part-route-7g,37da349 route.tcl up to the global route's database on part-cts-9 (4 threads beside the top's ECO),cru_part,global route and setup repair,-311.8,-3729,-91.1,0,,,"0 overflow; -547.2 ps before repair; after repair -311.8 ps (part-route-5: -43.7 ps), led by u_table_bank/e_pick[2], one of the far registers, whose clock now arrives at 850.8 ps over the long branch; hold -91.1 ps (part-route-5: -108.4 ps); not taken into the flow"
top-eco-9,37da349 (top flow of af06789) eco_extract.tcl eco.tcl eco_route.tcl final and GDS on top-droute-5,cru_top,ECO (extraction; repairs; kept-wire route); final; GDS,-151.4,-6340,-30.0,,0 router violations,,"extracted before repair: setup -166.7 ps (u_part1's clk_en gating check), hold -44.4 ps; the enable register moved to an earlier clock net (gating slack -166.7 to -71.8 ps); after the repairs -122.4 ps setup and +15.0 ps hold on the session's view (4582 hold buffers; 210 setup endpoints left); route 59 min (3545 s) at 10 threads, 21.8 GB, 0 violations; extracted after the route: setup -151.4 ps (TNS -6.34 ns) on the BIST fail bits into u_ahb_regs/bist_fail[25] under their 1000 ps bound, core_clk -112.7 ps at u_part1/clk_en, -86.7 ps into u_chal_if/raw_data[99], -19.1 ps at ld_ready; hold -30.0 ps (TNS -1.88 ns) into u_ld_if/u_data_low/q[33]; slew up to 906.7 ps (wire17668/A), ch_data[0] 639 ps; final 344 s (6.3 GB), GDS 42 s; the databases were lost with the build folder before a sign-off run"
top-signoff-7,c712757 signoff (layout of top-eco-9),cru_top,whole signoff run with --record (stopped),,,,,,,"stopped by the end of its session after lock, structure, gatesim (22 of 22), macros and rtl (the same tool issue) had run; no report kept, runs/signoff.csv unchanged"
part-clock-probe-1,c712757 (probe scripts outside the repository on part-route-5 and its SPEF; flow SDC; slow and fast corners),cru_part,timing probe,-75.6,-21800,-87.7,,,,"clock group means at SS: free registers 851.9 ps (813 to 901), gated groups 747 to 872 ps, u_fold lo 866.4 ps (w_lo[95] 1018.0 ps), SRAM gates 632 to 772 ps; removing the three cts.tcl balance cells above u_fold's lo gate took that group to 783 ps, setup from -94.2 to -75.6 ps (TNS -22.9 to -21.8 ns) and hold from -93.8 to -87.7 ps"
part-clock-probe-2,c712757 (probe; as part-clock-probe-1),cru_part,timing probe,-91.4,-9100,,,,,"before: setup 1618 endpoints (1204 of them SRAM write data, worst -94.2 ps; u_mul operand registers -75.6 ps), hold 883 endpoints (wr_data_q 262, chal_data_q 125, op_a 124, op_b 112, queue entries 183, w_lo 6; -93.8 ps); every group brought towards the median of the group means (770.3 ps: 24 balance cells removed, 56 BUFx4 added): setup 478 endpoints, TNS -9.1 ns, worst -91.4 ps on SRAM read paths into p_data; hold 705 endpoints, TNS -35.5 ns"
part-clock-probe-3,c712757 (probe; as part-clock-probe-1),cru_part,timing probe,,,,,,,"separate -min and -max reference registers for the input budgets (set_input_delay -add_delay): OpenSTA keeps one input delay a pin and clock edge, and the last reference read wins for both, so the idea was dropped and the flow SDC left as it is; the flow's two-corner session picks u_fold/w_hi[16] (437.5 ps at FF) as reference, sign-off's fast corner u_queue/g_entry[0].value[67] (about 460 ps), so the flow reads the port holds about 23 ps more pessimistic than sign-off"
part-eco-5,c712757 eco.tcl with global_route -end_incremental -allow_congestion (not committed; 8 threads) on part-route-5,cru_part,ECO repairs (no route),+10.0,,-23.7,,,,"extraction 46 s; repairs 1543 s at 8 threads, 6.2 GB, 5_3_eco_grt.odb written; on the SPEF before repair -94.2 ps setup and -93.8 ps hold (as part-signoff-4); 3 far clock leaves buffered; repair_design 98 slew violations (4 buffers, 1 resize); setup 2148 endpoints to +10.0 ps (719 cells resized, 575 of them to another threshold voltage; 16 clones; 117 pin swaps); hold 1062 endpoints (-87.2 ps, TNS -37.2 ns) to -23.7 ps (TNS -0.18 ns) with about 5300 hold buffers (area +1.2%); 10441 nets to reroute and 4544 more over new cells; figures are the session's own view; the ECO route was not run and the database was lost with the build folder"
part-eco-6,c712757 eco.tcl with footprint-kept wires and a clock ECO (not committed),cru_part,ECO repairs (stopped),,,,,,,"started beside part-eco-5's result and stopped by the end of its session before it wrote anything; its Tcl was lost with the build folder and written again for part-eco-7"
part-route-6,c712757 make route-part from a clean clone (synthesis to detailed route; 8 threads),cru_part,global and detailed route,-43.7,-804,-108.4,0,0 after 6 passes (28610 after the first),33935,"rebuild after the build folder was lost: synthesis 207 s; placement 20 min (+11.6 ps, hold +15.2 ps, as part-place-5); tree 12.8 min beside a landing-check run (+0.1 ps, +20.0 ps, as part-cts-7); route stage 2 h 32 min, 35.9 GB; the same figures and violation counts as part-route-5; make wall time 3 h 9 min; area figure is placement's"
part-eco-7,57f03d6 make PART_ECO=1 final-part on part-route-6 (8 threads),cru_part,ECO (extraction; repairs with the clock groups brought to their median; route from guides); final; GDS,-626.8,-172817,-419.8,,0 after 15 passes,,"extraction 90 s; repairs 26 min, 6.2 GB: clock group means 632.3-872.1 -> 756.2-795.9 ps (3 far-leaf bins buffered; 26 balance cells removed, 56 BUFx4 added); session view before the route: setup +10.1 ps (350 resized, 312 threshold-voltage swaps), hold +15.0 ps (2483 hold buffers); 4902 nets to reroute and 2682 more over new cells; route from guides 2 h 38 min at 8 threads, 35.6 GB, 33734 7791 5915 704 344 241 195 86 77 59 36 15 7 7 0 violations; final 112 s, GDS 54 s; extracted after the route (slack columns): setup -626.8 ps (TNS -172.8 ns) on chal_data inputs, hold -419.8 ps (TNS -752.5 ns) into u_fold/w_lo[31]; a path probe reads the clock nets: 452 ps of wire from clock_root_drive to clkbuf_0_clk (39.8 fF), 166.8 ps into clkbuf_1_1_0_clk_regs, 211 ps from the far-leaf buffer clk_far_1 to w_lo[31] (0.9 fF); not taken: PART_ECO stays 0; no sign-off run"
part-eco-7-probe,0ecb086 (probe scripts outside the repository on part-eco-7's database and SPEF and on part-route-6),cru_part,timing and wire probe,-626.8,,-419.8,,,,"worst hold path into u_fold/w_lo[31]: capture clock 452.0 ps at clkbuf_0_clk (its input net 39.8 fF), 211.2 ps at clk_far_1 (long leaf net into it; output net 0.5 um); worst setup path chal_data[86] through four hold buffers (251 ps slew at hold19580); the root drive's net clk routed 563 um after the ECO route against 225 um in part-route-6 (M4 247 against 36 um)"
part-route-7,7dbcc1e make final-part part-views from a clean clone (synthesis to views; 8 threads),cru_part,global and detailed route; final; GDS; views,-43.7,-804,-108.4,0,0 after 6 passes (28610 after the first),33935,"rebuild after the build folder was lost again: synthesis 250 s; placement 17 min; tree 12.8 min; route stage 2 h 41 min at 36.6 GB peak beside the bench and specification work (4 to 6 cores); the same global route (-43.7 ps, TNS -0.80 ns, hold -108.4 ps) and detailed route (28610 4837 3807 127 5 0) as part-route-5 and part-route-6; final 109 s, GDS 31 s, views 130 to 156 s a corner; make wall time 3 h 26 min; area figure is placement's"
part-route-8,8d04eeb make final-part part-views from a clean clone (synthesis to views; 8 threads),cru_part,global and detailed route; final; GDS; views,-43.7,-804,-108.4,0,0 after 6 passes (28610 after the first),33935,"rebuild after the build folder was lost a third time: synthesis 241 s; placement 18 min; tree 14.8 min; route stage 2 h 29 min at 36.3 GB peak (detailed route 1 h 40 min) beside a landing-check run for the first 50 minutes; the same global route (-43.7 ps, TNS -0.80 ns, hold -108.4 ps) and detailed route (28610 4837 3807 127 5 0) as part-route-5 to part-route-7; final 117 s, GDS 48 s, views 165 to 184 s a corner; make wall time 3 h 16 min; area figure is placement's"
