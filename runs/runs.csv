run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,placed_cells,note
place_1,detailed placement,0.901,0.000,0.044,2507,not run,689681,56566,first placement of the RTL; scan_en unbuffered; WNS at ss on placement estimate (-1.319 ns on global-route parasitics)
place_2,detailed placement,1.323,0.000,0.050,1188,not run,701813,55610,scan_en buffered; buf_4 port buffers; overflow without clock nets; WNS -2.259 ns on global-route parasitics
place_3,detailed placement,1.469,0.000,0.044,573,not run,696821,54870,middle channel 160 um; overflow without clock nets in 541 gcells; WNS +0.120 ns on global-route parasitics
place_4,detailed placement,1.769,0.000,0.063,0,not run,718876,56709,target density 0.40 (from 0.55) on run 3's netlist; route estimate without clock nets has no overflow; WNS +0.753 ns on global-route parasitics
cts_1,clock tree and timing repair,0.942,0.000,0.120,not run,not run,734215,57048,place_3; trees on the mux and gate nets; skew at ss rx 0.64 tx 0.51 axi 0.64 dux 0.35 ns; insertion 3.6 to 5.8 ns; placement parasitics
grt_1,global route trial,not run,not run,not run,585,not run,734215,57048,adjustments 0.45 0.35 0.1 0.1 without trunk rule; with the rule the router had not converged after 50 minutes
grt_2,global route and repair,-0.018,-0.018,0.040,0,not run,745245,61424,adjustments 0.25 0.15 0.1 0.1; 4351 antenna diodes and 489 jumpers; global-route parasitics
place_5,detailed placement,0.281,0.000,0.064,0,not run,528471,41858,MATCH_ENTRIES 16; 1.5 ns design transition limit; setup repair after legalization; capture +0.281 shift +5.440 ns; WNS -2.099 ns on global-route parasitics
cts_2,clock tree and timing repair,0.046,0.000,0.120,not run,not run,567342,44094,place_5; skew at ss rx 0.53 tx 0.44 axi 0.61 dux 0.49 ns; insertion at ss up to 5.74 rx 4.61 tx 4.75 axi 3.16 dux ns; placement parasitics
drt_1,detailed route (stopped after iteration 2),not run,not run,not run,0,23207,745245,61424,router stopped after iteration 2 of 64; met1 shorts and spacing most of the markers; 109 antenna nets left; sign-off counts 21465 markers; GDS and views built from it
grt_3,global route and repair,0.004,0.000,0.088,0,not run,not measured,not measured,cts_2 on place_5; 5 antenna nets left after repair; skew at ss rx 0.51 tx 0.68 axi 0.62 dux 0.46 ns on global-route parasitics
cts_3,clock tree trial (sink clusters of 30 within 100 um),not run,not run,not run,not run,not run,not measured,not measured,copy of place_5; 279 rx_clk clusters for 647; insertion at ss up to 5.75 rx 4.90 tx 4.75 axi 3.56 dux ns; skew rx 0.52 tx 0.59 axi 0.61 dux 0.63 ns; not adopted
grt_4,global route and repair,-0.016,-0.016,0.020,0,not run,592806,53263,cts_2 on place_5; adjustments 0.40 0.30 0.1 0.1; full reroute after repair; 9046 diodes and 569 jumpers; 8 antenna nets left; global-route parasitics
drt_2,detailed route,-0.207,-0.499,-0.019,0,0,593479,53532,grt_4; 0 violations after 7 iterations (21 min on 8 threads); 8 antenna nets left after one round of diodes; OpenRCX extraction with the kit's Calibre-fitted rules; cells include 9315 diodes
eco_1,ECO (extraction in the same session),not run,not run,not run,0,not run,not measured,not measured,drt_2; detailed route stopped with DRT-1010 on non-orthogonal wires left by extraction
eco_2,ECO (changed nets routed again),not run,not run,not run,0,not run,not measured,not measured,drt_2; DRT-1231 on u_parser.record_2[26]/RESET_B; retry with neighbour nets destroyed failed too
eco_3,ECO (full reroute from a fresh global route),-0.801,-0.890,0.038,0,0,not measured,not measured,drt_2; repair_design and repair_timing on extracted parasitics then every net routed again; an SRAM read path lost 1 ns; 2 antenna nets; not kept
eco_4,ECO (registers and nets over 30 pins dont_touch),not run,not run,not run,0,not run,not measured,not measured,drt_2; repair_design stopped with RSZ-3006 when it buffered ahead of a dont_touch register
eco_5,ECO (changed nets only; registers and large nets kept),-0.208,-0.502,-0.019,0,0,593479,53532,drt_2; DRT-1231 on the same pin; the stage keeps drt_2 unrepaired; these are sign-off's figures on the final database
eco_6,ECO trial (every wire routed again on the old guides),-0.820,-0.828,0.049,0,0,not measured,not measured,scratch copy of eco_5's script; 0 router violations after a full detailed route; 67 antenna nets; antenna repair stopped on a dont_touch net (ODB-0373); timing before antenna repair; worst path an SRAM read through a clkbuf_1 from repair_design
eco_7,ECO (changed nets; retry after DRT-1231 in the same session),not run,not run,not run,0,4189,not measured,not measured,drt_2; two retries each stopped on another reset pin; the third started from the failed routes' violations and ended at 4189 after 64 iterations; stopped
eco_8,ECO (every signal wire routed again on the old guides),-0.123,-0.131,0.047,0,0,not measured,not measured,drt_2; 18 clock buffers among slow clock pins; buf_1/buf_2/clkbuf_1/clkbuf_2 barred; 141 cells new or resized; 0 antenna nets after two rounds; 51 min on 7 threads; misses are forward macro 0 reads (read clock 0.38 ns later through its new buffer)
eco_9,ECO trial (copies of the clock drivers at the slow pins),-0.557,-2.961,-0.126,0,0,not measured,not measured,drt_2; the copy for forward macro 0's read clock hung on a level-4 tx_clk net through 700 um and took 1.71 ns; other leaves of that net slowed; not kept
eco_10,ECO trial (copy of the leaf buffer beside it for each SRAM read clock),-0.026,-0.026,0.040,0,0,not measured,not measured,drt_2; as eco_8 but forward macros 0 and 1 read clocks on copies of their leaf buffer; 137 cells new or resized; 1 antenna net after two rounds; 4 threads
eco_11,ECO (eco_10 with repair_design -slew_margin 50 -cap_margin 20),0.095,0.000,0.046,0,0,not measured,not measured,drt_2; 3080 cells resized and 499 buffers; 3600 cells new or resized; 106 antenna nets after the full route then 11 and 7 after two rounds; 49 min on 8 threads; the database of the sign-off below
eco_12,ECO trial (eco_11 with up to four antenna rounds),0.055,0.000,0.046,0,0,not measured,54454,drt_2; antenna nets 106 then 11 7 3 2; full sign-off through make signoff: SIGNOFF FAIL on 24 pins over the slew limit at ss (1.534 ns on new diodes); not kept
cts_4,clock tree trial (own trunk; clkbuf_16 at the mean of each driver's children),not run,not run,not run,not run,not run,not measured,not measured,copy of place_5; insertion at ss up to 5.59 rx 4.71 tx 3.32 axi 2.88 dux ns; skew rx 1.07 tx 1.60 axi 0.66 dux 0.34 ns; not adopted; branch trial/cts-trunk
cts_5,clock tree trial (clkinv_16 pairs; gates off the taps),not run,not run,not run,not run,not run,not measured,not measured,copy of place_5; insertion at ss up to 4.36 rx 4.17 tx 2.44 axi 2.47 dux ns; skew rx 0.93 tx 1.44 axi 0.65 dux 0.30 ns; not adopted
cts_6,clock tree trial (drivers at the median branch point),not run,not run,not run,not run,not run,not measured,not measured,copy of place_5; insertion at ss up to 3.64 rx 4.22 tx 2.52 axi 2.45 dux ns; skew rx 0.84 tx 1.57 axi 0.89 dux 0.30 ns; not adopted
cts_7,clock tree trial (gates hung after the tree; sparse taps halved),0.128,0.000,0.121,not run,not run,not measured,not measured,copy of place_5; insertion at ss up to 3.62 rx 3.14 tx 2.54 axi 2.36 dux ns; skew rx 0.98 tx 0.65 axi 0.90 dux 0.29 ns; 401 hold buffers; 178 clock pins over 150 ps at tt; placement parasitics
cts_8,clock tree trial (taps sized towards the mean),not run,not run,not run,not run,not run,not measured,not measured,copy of place_5; insertion at ss up to 3.75 rx 3.12 tx 2.54 axi 2.37 dux ns; skew rx 1.21 tx 0.62 axi 0.91 dux 0.28 ns; weaker taps sped their branches; not adopted
cts_9,clock tree trial (early branches downsized),not run,not run,not run,not run,not run,not measured,not measured,copy of place_5; insertion at ss up to 4.16 rx 3.15 tx 2.68 axi 2.36 dux ns; skew rx 1.20 tx 0.43 axi 1.04 dux 0.29 ns; not adopted
cts_10,clock tree trial (leaf nets split; clkinv_4 rx taps),0.084,0.000,0.120,not run,not run,not measured,not measured,copy of place_5; insertion at ss up to 3.71 rx 3.41 tx 2.70 axi 2.57 dux ns; skew rx 1.12 tx 0.92 axi 1.07 dux 0.50 ns; 467 hold buffers; 7 clock pins over 150 ps at tt; placement parasitics
cts_11,clock tree and timing repair (designed trunk; branches held to 1200 um),0.092,0.000,0.120,not run,not run,574468,44360,copy of place_5; insertion at ss up to 3.72 rx 3.22 tx 2.70 axi 2.53 dux ns; skew rx 0.95 tx 0.75 axi 1.07 dux 0.57 ns; 424 hold buffers; 1394 clock buffers and 131 trunk inverters; 1 clock pin over 150 ps at tt; placement parasitics; branch trial/cts-trunk d92efab; not adopted
grt_5,global route measurement (cts_2),-0.950,-13.722,0.048,0,not run,567342,44094,stage layers and adjustments 0.40 0.30 0.1 0.1; 30 extra iterations; no repair; insertion at ss up to 5.82 rx 4.76 tx 4.84 axi 3.21 dux ns; skew rx 0.67 tx 0.69 axi 0.63 dux 0.56 ns; 35 clock pins over 150 ps at tt; global-route parasitics
grt_6,global route measurement (cts_10),-1.519,-47.730,-0.706,0,not run,not measured,not measured,as grt_5; insertion at ss up to 4.63 rx 3.65 tx 2.70 axi 2.49 dux ns; skew rx 1.99 tx 1.17 axi 1.03 dux 0.42 ns; 47 clock pins over 150 ps at tt
grt_7,global route measurement (cts_11),-1.307,-24.634,0.001,2,not run,574468,44360,as grt_5; insertion at ss up to 4.14 rx 3.44 tx 2.70 axi 2.48 dux ns; skew rx 1.29 tx 0.95 axi 1.03 dux 0.50 ns; 37 clock pins over 150 ps at tt (287 ps worst)
grt_8,global route trial (SRAM pin buffers 4 um outside the macro edge),-1.339,-26.432,0.029,7,not run,not measured,not measured,A0 tree database; 355 input and 153 output buffers; overflow on the north edge rows of forward and extract macro 0; stage stopped
grt_9,global route trial (SRAM pin buffers 12 um outside),-1.977,-29.584,0.053,5,not run,not measured,not measured,A0 tree database; overflow on forward macro 0's north edge row; stage stopped
grt_10,global route trial (SRAM pin buffers in the first free row at the pin),-1.465,-27.715,0.069,6,not run,not measured,not measured,A0 tree database; stage stopped
grt_11,global route trial (grt_10 with the edge rows' met1 and met3 at 0.9),-1.848,-36.312,0.032,4,not run,not measured,not measured,A0 tree database; stage stopped
grt_12,global route trial (grt_11 with repair_design -max_wire_length 400 first),not run,not run,not run,2386,not run,not measured,not measured,A0 tree database; 2003 repeaters in 1560 nets placed across the macros and legalized up to 218 um away; stopped
grt_13,global route trial (grt_10 with the edge rows at 1.0),not run,not run,not run,6,not run,not measured,not measured,A0 tree database; the adjustment had no effect; antenna repair stopped on GRT-0232; not adopted
rc_1,flow trial from synthesis (extraction-fitted layer and wire RC in every stage),-3.657,-100.994,0.003,101,not run,not measured,not measured,fresh clone at f38a634 with flow/wire_rc.tcl; setup +0.002 ns after the trees; first global route overflowed in the middle channel at x 500 to 1500 um; stage stopped; runs/rc_compare.rst
A0,clean checkout make signoff at b49f951 (every stage from synthesis),0.095,0.000,0.046,0,0,614208,54397,fresh clone; empty build folder and HOME; 8 threads; 2 h 43 min; every stage repeats place_5 to eco_11; SIGNOFF OPEN with 26 checks passing; runs/clean_checkout_b49f951.txt
eco_13,ECO (SRAM output buffers; hold repair in capture and shift; every wire routed again),0.067,0.000,-0.028,0,0,614541,54475,drt_2 of A0; 42 SRAM output buffers; 18 clock buffers; 3631 cells new or resized then 3 in capture and 2 in shift; antenna nets 111 then 12 then 5; 57 min on 8 threads; full sign-off: capture register hold met; output hold -0.028 ns at ff; 24 diode pins at 1.529 ns at ss; 2 capacitance pins; runs/signoff_eco13.txt
eco_14,ECO trial (eco_13 with the hold sessions reading the parasitics first),not measured,not measured,-0.168,0,0,not measured,not measured,drt_2 of A0; 6 threads; capture before repair +0.054 ns at ss; sign-off: scan_in[7] hold -0.168 ns at ss; output hold -0.028 ns at ff; 48 slew pins at 1.543 ns; 4 capacitance pins; 4 antenna nets; not kept
eco_15,ECO trial (eco_14 with a buffer at each SRAM address or mask pin over 0.4 ns),0.130,not measured,-0.154,0,0,not measured,not measured,drt_2 of A0; 6 threads; 52 address buffers and 42 output buffers; antenna nets 114 then 11 then 3; sign-off slack/electrical/antenna: 0 slew pins; 2 capacitance pins (30.9 fF); scan_in[7] hold -0.154 ns at ss; output hold -0.028 ns at ff; tests/sram_slew 4 of 168 over at ss (0.604 ns); not kept
R,clean checkout make signoff at 8b60da9 (every stage from synthesis),0.067,0.000,-0.028,0,0,614541,54475,fresh clone; empty build folder and HOME; 8 threads; 2 h 47 min; every figure equals eco_13; own checks 10 passed 3 open 0 failed; SIGNOFF OPEN with 26 checks passing; runs/clean_checkout_8b60da9.txt
eco_16,ECO (hold repair in capture and shift at each corner alone on route extraction plus estimate for changed nets; SRAM address buffers; clock entry buffers; three antenna rounds),0.166,0.000,0.087,0,0,615562,54609,R (clean checkout 8b60da9) routed database; 8 threads; 92 SRAM output and 82 address buffers; 2 clock entry buffers made clkbuf_16; 3693 cells new or resized then 77 in capture at ff and 2 in shift at ff; antenna nets 103 then 12 then 4 then 2; full sign-off: slack and electrical met everywhere; 2 antenna nets; tests/sram_slew 0.232 ns at ss; runs/signoff_eco16.txt
eco_16j,route stage trial (eco_16 route with a jumper step after the three diode rounds),not measured,not measured,not measured,0,not measured,not measured,not measured,eco_16 last hold database; 6 threads; antenna nets 103 then 12 then 4 then 2 (same nets as eco_16); repair_antennas -jumper_only left both; a jumper step in a session of its own stopped with DRT-1231; not kept
REL2,clean checkout make signoff at 31a62f0 (release 1.0; every stage from synthesis),0.166,0.000,0.087,0,0,615562,54609,fresh clone; empty build folder and HOME; 8 threads; 110 min; ECO reports and own check results equal eco_16 file for file; own checks 11 passed 2 open 0 failed; SIGNOFF OPEN with 28 checks passing and antenna open; runs/clean_checkout_31a62f0.txt
REL,clean checkout make signoff at 25fbc33 (the eco_13 flow; prepared as release 1.0 and not tagged),0.067,0.000,-0.028,0,0,614541,54475,fresh clone; empty build folder and HOME; 8 threads; 149 min; SIGNOFF OPEN with 26 checks passing as R; superseded by 31a62f0 before it ended
eco_18,ECO trial (eco_16 with a buf_6 halfway on each net whose sinks lie over 800 um from a driver weaker than an _8 cell),0.160,0.000,0.092,0,0,615813,54548,R routed database; 6 threads; 47 long wires split; antenna nets 124 then 9 then 2 then 0; full sign-off on its final database: 28 checks pass (antenna slack electrical drc lvs among them) and record fails on excepted endpoints 17226 against 17246; branch trial/eco-18 f277c99; runs/signoff_eco18.txt
W18,ECO (eco_18's flow at commit dfcf36c; 8 threads),0.160,0.000,0.092,0,0,615810,54548,R routed database; 8 threads; 47 long wires split; antenna nets 124 then 9 then 2 then 0; full sign-off: 28 checks pass and record fails against eco_16's figures (17226 excepted endpoints against 17246); the record was renewed from it (commit 2c1fe38); clock check at ss: skew 0.84 1.04 1.01 0.90 ns and insertion 6.06 5.08 5.19 3.51 ns
eco_19 S1,ECO trial (eco_18 with the slow clock tree nets split among copies of their drivers),not measured,not measured,not measured,not measured,not measured,not measured,not measured,R routed database; 7 threads; three starts: the first two stopped in the ECO's incremental global route with GRT-0183 after it dropped the trunks' double-width rule (GRT-0273); the third (trunk rule set aside during the incremental route) was stopped for S2
eco_19 S2,ECO trial (split of 101 slow clock tree nets into 102 copies; trunk rule set aside during the incremental route),0.100,0.000,0.034,0,not measured,not measured,not measured,R routed database; 7 threads; ECO timing at ss and ff in every mode; clock check at ss: skew 0.82 0.72 0.84 0.52 ns and insertion 5.62 4.65 4.87 2.95 ns; antenna nets 121 then 9 then 3 then 1; sign-off stopped during DRC
eco_19 S3,ECO trial (S2 with a clock balance step),not measured,not measured,not measured,not measured,not measured,not measured,not measured,R routed database; 8 threads; stopped in the route: the balance measured arrivals with the changed nets carrying no wire (read_spef drops the estimate) and put in 1858 delay cells
eco_19 S4,ECO trial (S3 with each changed net estimated after the extraction is read),not measured,not measured,not measured,not measured,not measured,not measured,not measured,R routed database; 8 threads; capture hold at ff took 116 buffers; stopped in the route: the balance read stale arrivals (no timing update after each cell) and its hold database put the ungated axi_clk tree at 7.7 ns
wire_1,placement trial (repair_design -max_wire_length 400 at global placement),not measured,not measured,not measured,1537,not run,not measured,not measured,R build from global placement; 8 threads; 1599 long wires found and 2940 buffers inserted against 981 without the limit; the global route overflowed in 1537 gcells and the flow stopped
eco_19 S5,ECO trial (S4 with the balance reading up-to-date arrivals and a counted number of clkbuf_4 per early leaf driver),0.031,0.000,0.021,0,not measured,not measured,not measured,R routed database; 7 threads; 101 nets split; 272 balance cells (axi_clk ungated tree 4 cells; 205 rx 35 tx 27 axi at leaf drivers); capture hold at ff 29 buffers; ECO timing at ss and ff in every mode; clock check at ss: skew 0.74 1.04 0.55 0.50 ns and insertion 5.63 5.01 5.19 2.93 ns (tx_clk's latest behind an ECO clock buffer among slow pins); antenna nets 127 then 16 then 4 then 3; its balance step overwrote the ECO's list of cells as they were so that all 54482 cells were free in the ECO's legalization (moved 0.2 um on average); sign-off stopped during the own checks
REL3,clean checkout make signoff at 2c1fe38 (release 1.1; every stage from synthesis),0.160,0.000,0.092,0,0,615810,54548,fresh clone; empty build folder and HOME; 8 threads; 108 min; every figure equals W18; own checks 12 passed 1 open (clock tree) 0 failed; SIGNOFF PASS with 29 checks passing; runs/clean_checkout_2c1fe38.txt
eco_19 S6,ECO trial (S5 with copies of the driver in place of buffers among slow tree pins; delay cells ahead of stray registers count as leaf drivers; the cell list kept),0.007,0.000,0.039,0,not measured,not measured,not measured,R routed database; 7 threads; branch trial/eco-19 07a0590; 101 nets split; 260 balance cells; 5 driver copies and 2 port-net clock buffers; capture hold at ff 27 buffers; ECO timing at ss and ff in every mode; antenna nets 137 then 12 then 1 then 0; clock check at ss: skew 0.74 0.90 0.46 0.53 ns and insertion 5.63 4.82 4.92 2.95 ns (axi_clk and dux_clk skew met and dux_clk insertion met); two starts before stopped with EST-0104 at a buffer inserted after a driver copy; full sign-off: 27 checks pass (slack antenna drc lvs among them); clocks fails with 3 clock pins over 150 ps at tt (152.5 ps at u_control.u_tx_counters.acknowledge); record fails against its clone's eco_16 record (17224 excepted endpoints; power 178.8 mW)
trim T1,clock trim trial on S6's routed ECO (stage 5_4: buffers at slow clock pins; delay cells chosen by measured delay at early drivers; repair),0.194,0.000,0.059,0,not measured,not measured,not measured,S6's routed ECO database; branch trial/trim; 370 clock cells (169 rx 185 tx 13 axi 3 at slow pins); skew at ss predicted on extracted arrivals 0.529 0.529 0.520 0.527 ns; setup and hold are the session's own; its first route stopped with DRT-1231 at u_control.u_rx_counters.count[38] RESET_B and the next cut 18 of 36 trunk nets short (rx_clk port trunk 666 to 125 um) so that the clock check read skew 0.605 and 0.650 ns on rx and tx from open trees; not signed off
trim TR1,clock trim with hold per test mode and the trim route (trunks whole; other nets of changed cells drawn again; open-wire check),0.203,0.000,0.058,0,0,not measured,not measured,R's build; branch trial/trim c1e11b8; 8 threads; ECO equal to S6; 742 nets changed and 6546 drawn again; antenna nets 11 then 0 then 0; no wire short of its pins' span; mode timing on the extracted trim route: shift +3.035 ns setup and +0.097 ns hold; capture +0.203 and +0.097 ns; the machine stopped during the hand-off views so no sign-off ran and the build was lost
REL4,clean checkout make signoff at 8042304 (eco_19 ECO and clock trim stage 5_4 in the flow; every stage from synthesis),0.202,0.000,0.060,0,0,629070,not measured,fresh clone; empty build folder and HOME; 8 threads; 5 h 54 min; ECO as S6 (antenna nets 137 then 12 then 1 then 0); trim as TR1 (func setup +0.203 ns at ss and hold +0.058 ns at ff on its extraction); own checks 11 passed 1 open (clock tree: skew at ss 0.536 0.579 0.563 0.529 ns met; insertion at ss 5.630 5.008 5.248 2.944 ns) 1 failed (signoff); SIGNOFF FAIL with 28 checks passing and record failing (cell area 629070 um2; excepted endpoints 17224; power 184.32 mW against release 1.1's record); runs/clean_checkout_8042304.txt
ant_1,global-route trial (diodes of nets with ten or more removed after antenna repair; buf_4 every 300 um on the straight line from driver to sinks),not measured,not measured,not measured,not measured,not run,not measured,not measured,TD build of 32c1872 from 4_2_cts_repair.odb; 4 threads; stopped with EST-0104 at the first buffer (global-route estimate after the diodes were removed)
ant_2,global-route trial (ant_1 with buffers inserted on the placement estimate),-0.419,-2.548,0.074,1,not run,not measured,not measured,TD build of 32c1872; 4 threads; 280 nets split with 446 buffers; figures on the route after the split (no repair); stopped on the overflow
ant_3,global-route trial (every diode of a trial antenna repair removed before timing repair; split as ant_2; then the stage's repair),-1.147,-30.833,0.023,3,not run,not measured,not measured,TD build of 32c1872; 4 threads; figures after the split before repair; overflow 3 in the middle channel's mouths also after repair; stopped
ant_4,global-route trial (ant_3 with each buffer placed on the net's own global route),-0.166,-0.229,0.031,0,not run,584195,48988,TD build of 32c1872; 4 threads; area and cells at the stage with taps apart; 276 nets split with 531 buffers and 77 left; diodes 4270 (8.7% of cells) against 9046 (17.0%); antenna nets after five rounds 1 against 8; figures after repair on global-route parasitics against -0.016 -0.016 +0.020 for the stage; code in commit 86e51b5 (branch trial/antenna-split)
ant_4 route,detailed route and extraction of ant_4 (flow/detail_route.tcl and flow/extract.tcl),-0.650,-2.363,0.050,0,0,not measured,not measured,ant_4's global-route database; 7 threads; 70 min; antenna nets 111 then 9 after one round (REL5's stage: 107 then 8); against REL5's detailed route -0.207 -0.499 -0.019; five of seven failing paths run through split buffers (up to seven buf_4 on one 2.4 mm route); not carried into the ECO
ant_5,global-route trial (ant_4 leaving out nets whose sinks had less setup slack than 0.5 ns a buffer plus 0.45 ns before repair) then detailed route and extraction,-0.379,-1.800,0.047,0,0,not measured,not measured,TD build of 32c1872; 7 threads; 87 min; 246 nets split with 449 buffers and 107 left; at global route after repair -0.206 ns and 4573 diodes; extracted after the route -0.379 -1.800 +0.047 against REL5's -0.207 -0.499 -0.019; no split buffer on the five failing paths (match table and parser); antenna nets 143 then 5 after one round; not carried into the ECO
REL5,clean checkout make signoff at 32c1872 (release 1.2; the flow of 8042304 with the record renewed from REL4),0.202,0.000,0.060,0,0,629066,55278,fresh clone; empty build folder and HOME; 8 threads; 5 h 04 min; every figure equals REL4; own checks 12 passed 1 open (clock tree insertion at ss 5.630 5.008 5.248 2.944 ns; skew at ss 0.536 0.579 0.563 0.529 ns met) 0 failed; SIGNOFF PASS with 29 checks passing (record among them); 9688 antenna diodes on the final database; runs/clean_checkout_32c1872.txt
REL6a,fresh clone make signoff at 067f838 (RTL mends; density 0.40); stopped at global route,-3.507,-87.550,-0.110,7,not run,533754,42749,fresh clone; empty build folder and HOME; 8 threads; 14 min; 38486 cells synthesized (REL5 37797); placement +0.221 ns at ss; 7 overflowed gcells before repair (5 in the middle channel's west mouth); timing is on global routes before repair
TRB,global-route trial of density 0.40 with routability-driven global placement on REL6a's scan database,-0.033,0.000,not measured,0,not run,533807,42835,4 threads; placement +0.144 ns; before repair -0.878 ns; no overflow before or after repair; not adopted
REL6 grt,global route of REL6 (density 0.35 at 7e167af; REL6a's clone rebuilt from global placement),0.062,0.000,not measured,0,not run,534375,42733,8 threads; placement +0.236 ns; before repair -0.749 ns; no overflow before or after repair
REL6,make signoff in REL6a's clone pulled to 7e167af (rebuilt from global placement by content keys),0.355,0.000,0.072,0,0,632850,not measured,8 threads; DRT 0 violations and -0.219 ns at ss extracted; setup and hold met in every mode and corner (signoff slack 66 of 66); own checks 11 passed 1 open (clock_insertion 5.506 4.731 5.030 ns) 2 failed (views: die grew; signoff); SIGNOFF FAIL on design (16 runs) crossings (chain 6 ends on u_rx_released_sync.meta) clocks (tt clock slew 210.44 ps) goals (die 5168522 um2) record; power 183.8 mW; setup and hold are the sign-off figures (worst over modes and corners)
REL7,fresh clone make signoff at 03cc957 (frozen outline; bench of twelve runs); stopped in detailed route,-0.100,not measured,not measured,0,not run,533330,42657,8 threads; floorplan 46.07%; placement +0.151 ns; global route no overflow; repair_antennas crashed the router (GRT-0183 heap underflow on clknet_0_tx_clock_regs) after the first detailed route
REL7b,stage 5_2 again on REL7's global route with the trunk rule set aside around antenna repair (68deb65),not measured,not measured,not measured,0,0,not measured,not measured,6 threads; 35 min; 281 diodes for 124 antenna nets; no GRT-0183; 7 antenna nets left for the ECO rounds
REL8,fresh clone make signoff at 68deb65 (trunk rule set aside around antenna repair; slow clock pins clustered in the trim),0.297,0.000,0.094,0,0,637230,not measured,8 threads; 2 h 33 min; 38478 cells synthesized; DRT 0 violations; trim route 0 violations and 0 antenna nets; setup and hold met in every mode and corner (signoff slack 66 of 66); clocks 39 of 39 (tt clock pin slew met); crossings 17 of 17; own checks 11 passed 1 open (clock_insertion 5.690 5.367 5.049 ns) 2 failed (clock_tree: dux_clk insertion 3.754 ns at ss; signoff); SIGNOFF FAIL on record only; power 185.85 mW; wire 3822200 um
REL9,fresh clone make views at 5631de8 (stray-sink delay cell swap); record renewed (575cd81); make signoff on its final database,0.401,0.000,0.075,0,0,637481,56583,8 threads; make views 2 h 26 min and make signoff 31 min; 38478 cells synthesized; global route no overflow; DRT 0 violations; ECO antenna rounds 133 16 3 1 nets and trim route 0; SIGNOFF PASS (29 checks; record among them); own checks 13 passed 1 open (clock_insertion 5.684 5.202 4.870 ns); dux_clk insertion 3.220 ns; skew at ss 0.547 0.546 0.437 0.470 ns; tt clock pin slew 142.3 ps; power 186.6 mW; 10114 antenna diodes
R5,fresh clone of 32c1872 (release 1.2) rebuilt to the global route for its stage reports; stopped there,-0.016,-0.016,0.020,0,not run,not measured,not measured,6 threads (REL5 ran on 8); latest sink at ss on the tree stage's estimate 5.735 4.612 4.746 3.159 ns and at global route 5.703 4.754 4.884 3.148 ns (rx tx axi dux)
D10,fresh clone of d19faff (REL9's flow) make views; stopped in the views,-0.100,-0.133,0.015,0,0,not measured,not measured,8 threads; figures are the global route's; latest sink at ss at the tree stage 5.736 4.839 4.889 3.520 ns and at global route 5.810 5.045 4.928 3.696 ns; the trim read 5.688 5.207 4.870 3.215 ns on the ECO's extraction (REL9 final 5.684 5.202 4.870 3.220)
T1,trial of the tree stage of d36d002 on D10's detailed placement through the global route,-0.109,-0.109,0.063,0,not run,not measured,not measured,2 threads; latest sink at ss at the tree stage 5.314 4.046 4.178 3.419 ns and at global route 5.377 4.308 4.261 3.502 ns; equal to REL10 at both stages
REL10,clean checkout make signoff at d36d002 (clkbuf_16 port buffers; gated trees of rx_clk and tx_clk behind their own root buffer; delay cells by nearest fit),0.302,0.000,0.074,0,0,635303,56257,fresh clone; empty build folder and HOME; 8 threads; 3 h 04 min uninterrupted; own checks 13 passed 1 open (clock_insertion 5.117 4.553 4.230 ns at ss; dux 3.241) 1 failed (signoff); SIGNOFF FAIL on antenna (net13783 13845 against 13233 on met3 after the trim route's three rounds) and record (excepted_endpoints 17354 against 17654); 27 checks passed; skew at ss 0.539 0.535 0.457 0.431 ns; tt clock pin slew 142.0 ps; power 185.4 mW; runs/clean_checkout_d36d002.txt
REL10b,REL10's build in a clone of ffd402d (trim route repairs antennas until none is left) rerun from the trim stage; record renewed (c4b66a6) while make signoff ran in the same clone,0.302,0.000,0.074,0,0,635313,56261,8 threads; make views 49 min and make signoff 47 min; trim route antenna rounds 20 5 1 1 then 0 nets; 9878 diodes; SIGNOFF PASS (29 checks; record among them); own checks 14 passed 1 open (clock_insertion 5.117 4.553 4.230 ns); not a clean checkout; runs/rel10b_signoff.txt
REL11,clean checkout make signoff at d3ff73f (REL10's flow with the trim route's antenna fix and the record renewed from REL10b),0.302,0.000,0.074,0,0,635313,56261,fresh clone; empty build folder and HOME; 8 threads; 3 h 32 min uninterrupted; exit status 0; trim route antenna rounds 20 5 1 1 then 0 nets; 9878 diodes; SIGNOFF PASS (29 checks; record among them); own checks 14 passed 1 open (clock_insertion 5.117 4.553 4.230 ns at ss; dux 3.241); every signoff figure but the simulation time equal to REL10b's; runs/clean_checkout_d3ff73f.txt
