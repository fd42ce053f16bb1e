date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
2026-12-23,qht_tile,place,-14.19,-28.74,11.45,0.182,,5409,71,first core 106.92 x 71.28 um from a 15% allowance; too dense after scan and port buffers
2026-12-23,qht_tile,place,-13.95,-39.30,11.64,0.182,,5416,65,core 111.78 x 74.52 um from a 25% allowance
2026-12-23,qht_tile,place,-40.38,-232.34,-8.94,0.180,,5470,66,RTL revised under us (28682 cells); tile_id setup cut; early sign-off failed on tile_id cut in every mode
2026-12-23,qht_tile,place,8.41,0.00,-5.29,0.099,,5461,66,tile_id given two cycles in place of the cut; early sign-off PARTIAL with no failing item
2026-12-23,qht_tile,place,-40.21,-1378.98,-5.66,,,,64,NPHI 40 (33199 cells at synthesis) on a 122.20 x 81.54 um core; budgets 190 ps in and 600 ps out; worst path is the chain choice from a queue read pointer into ro_out_data
2026-12-23,qht_tile,place,-32.70,-108.58,3.54,0.100,,6553,66,"queue heads held in registers; worst path now the lane hop into the last column's lane register at the east edge, then the chain's tag counts"
2026-12-23,qht_tile,place,-22.59,-283.95,8.96,0.099,,6585,66,column edges computed one column ahead so the lane registers load through a select; the last column's lane registers sit at the east pins and its hit decode now misses
2026-12-23,qht_tile,place,-35.99,-209.93,11.71,0.099,,6602,66,lane outputs from copies of the last column's lane registers; lane and hit paths at +14 ps or better; every failing path ends in the chain's tag counts
2026-12-23,qht_tile,place,8.75,0.00,4.89,0.100,,6613,66,tag-count enables decoded from each head's tag ahead of the win; worst path is lane 1's input pins into the first column's upper edge; chain paths +37 ps or better
2026-12-23,qht_top,place,-289.30,-568930.39,21.16,0.098,,3971,15,first die 1092 x 89 um with an 84 um top region and no fences; scan_en into the tiles at one cycle
2026-12-23,qht_top,place,-215.70,-52420.20,-2.03,,,,,"scan_en given two cycles in layout, TAP and synchronizer first stages kept out of scan, 100 um top region; candidate banks placed along the strip"
2026-12-23,qht_top,place,-2172.91,-5079834.41,28.33,0.096,,,,registers alone fenced into the top region; their gates spread over the strip and repair added 111% area
2026-12-23,qht_top,place,-155.28,-26510.35,25.81,0.098,,,,every top cell fenced into the top region; the chain's five return stages bunched at the west end
2026-12-23,qht_top,place,-62.91,-9162.08,0.23,,,,,return stages and the tiles' reset register in strip fences; tile grown to 124.362 x 83.7 um and the outline derived from it; setup repair after placement
2026-12-23,qht_top,place,-10.03,-170.50,4.80,0.098,,4275,16,west column left free for the duplication bus's input buffers; own repair step
2026-12-23,qht_top,place,-11.99,-86.07,20.17,0.098,,4275,16,same flow on the tile's next placement (22692 cells at synthesis); early sign-off PARTIAL with no failing item on scratch constraints and configuration
2026-12-23,qht_tile,place,6.84,0.00,3.62,,,,66,thru_in given 518 ps of input delay (200 ps inside the tile) so the bus registers stand toward the east edge and tile 0 leaves the top room for its 110 um of wire
2026-12-23,qht_top,place,38.29,0.00,6.06,,,,44,committed constraints; return stages on the tiles' registered reset; tile views of the thru_in-bounded tile: the thru_in paths into tile 0 now meet
2026-12-23,qht_tile,route,-7.20,-14.81,-10.10,,0,,69,first routed tile: scan stitched with lockup latches and port buffers; hold ECO after routing; duplication-bus register pinned at the east edge by the 600 ps output budget
2026-12-23,qht_tile,route,1.20,0.00,-0.10,,0,6949,68,thru_out budget 420 ps; core 124.31 x 82.89 um; scan port buffers kept; whole sign-off FAIL on setup alone (-1.4 ps at SS on thru_in[68])
2026-12-23,qht_top,route,,,,,637,,,"SRAM row with the FIFO pair's strap and pin-site faults: router left 637 violations, extraction refused the layout"
2026-12-23,qht_top,route,-90.14,-10048.04,2.49,,0,,,"SRAMs on sites clear of M5 tracks at their pins, one write-mask tie per SRAM, 120 um top region: no router violation"
2026-12-23,qht_tile,route,0.97,0.00,0.13,,0,6950,68,ECO and final parasitics from sign-off's extractor (the layout tool's read 2% less resistance); sign-off slack +0.85 / +0.39 ps; whole sign-off PASS
2026-12-23,qht_top,route,-103.27,-19678.89,2.91,,0,,,"rebuilt on a new machine from acbe617; sign-off setup -64.9 ps at SS (319 endpoints): readout, lane prep, duplication bus into tile 0"
2026-12-23,qht_top,route,-36.58,-3390.27,4.09,,0,,,"clock mux as OA22 (the synthesized OA222 put clk on two pins: 33 ps of reconvergence on every path) with its select gates beside it; V6 cut pitch on the M2 to M7 grid vias; sign-off setup -27.5 ps (194 endpoints), electrical only cand0_credit's port buffer"
2026-12-23,qht_top,route,-38.20,-10934.90,3.95,,0,,,scripted clock trunk to the eight tiles (pins within 7 ps) with the top's tree under a tap; tile 7's outputs then needed 117 ps of hold buffers at FF; sign-off setup -35.5 ps (246 endpoints); trunk taken out
2026-12-23,qht_top,route,-73.91,-4204.49,2.91,,0,,,"thru_in port buffers at their ports in the top region's fence: the duplication bus into tile 0 meets; sign-off setup -62.4 ps (92 endpoints, TNS 2.07 ns), worst in the readout's offer selection; test_mode left without a port buffer (0.8 ns edge)"
2026-12-24,qht_top,route,-70.90,-3253.78,1.64,,0,4654,,"release run of 1228e6f: port buffers for every bare port, tree builder's tree; sign-off setup -48.9 ps (83 endpoints); IR 10.8% VDD and 13.4% VSS; top SIGNOFF FAIL, tile SIGNOFF PASS"
2026-12-24,qht_top,route,-37.77,-710.02,9.16,,0,,,fences removed before legalization (1700 buffers had stood in a wall at the top region's edge); test_mode repeaters; M8 and M9 every 6 um; sign-off setup +7.4 ps; clock-pin slew 25.8 ps at TT; IR 2.42% VDD and 2.65% VSS
2026-12-24,qht_top,route,-11.47,-61.20,7.83,,0,,,and M7 every 5.4 um; wide SRAM straps; M8 and M9 1.96 um; feed points every 2 um under 16 um pads; sign-off setup -9.5 ps (8 endpoints); IR 1.56% VDD and 2.15% VSS; drc passes
2026-12-24,qht_top,route,8.02,0.00,8.58,,0,5265,,release 1.1 (188a21a): layout tool's repair settings in every repair session; sign-off setup +8.1 ps and hold +8.6 ps; IR 1.56% VDD and 2.17% VSS; top fails sdc (scan_out budget 0) and ir; tile SIGNOFF PASS
2026-12-24,qht_top,route,9.65,0.00,10.43,,0,4361,,release 1.2 (b8b7cd8): SRAMs in back-to-back pairs about x = 50 um from the bump map; crosstalk cures off; register file at the kit corner derate; sign-off setup +16.3 ps and hold +10.4 ps; IR 1.73% VDD and 1.63% VSS; both levels SIGNOFF PASS
2026-12-25,qht_top_eco1,route,7.45,0.00,8.34,,0,4381,,release 1.3 (ECO 1 on release 1.2): MAXCAND and the banks' room counts by hand and the decode by the netlist update; 154 cells added and 8 replaced and none moved; 388 nets rerouted; sign-off setup +11.7 ps and hold +8.4 ps; IR 1.74% VDD and 1.63% VSS; SIGNOFF PASS
2026-12-25,qht_tile,route,0.39,0.00,-4.98,,0,,,release 2.0 trial: 16 spare clusters in the tile's flow after global placement; the hold ECO left 2 endpoints on the duplication bus (thru_in[53] -4.98 ps at FF with 13.8 ps of setup at SS); not used (runs/release_2_0.rst)
2026-12-25,qht_tile,route,3.03,0.00,1.20,,0,6982,67.8,release 2.0: release 1.2's routed tile with its 16 spare clusters put into the fill by ECO (240 cells; frozen: 224 added and none moved or removed; 33 nets rerouted); sign-off setup +2.63 ps and hold +0.46 ps; SIGNOFF PASS in the work tree
2026-12-25,qht_top,route,16.75,0.00,9.53,,0,,,release 2.0 first top with 93 spare clusters: the repair after placement turned its 186 spare SDFHx2 SLVT flops into SDFHx1 RVT (spare report); spare flops then held dont_touch but for the tree builder
2026-12-25,qht_top,route,12.69,0.00,9.75,,0,4523,,release 2.0: 93 spare clusters (82 in the top region and 11 under the tiles) and the version field held from the floorplan; sign-off setup +18.2 ps and hold +9.7 ps; IR 1.73% VDD and 1.64% VSS; flat +2.5 ps setup and +9.7 ps hold
2026-12-26,qht_top,route,-3.62,-4.80,10.33,,0,,,release 2.1 run 1: new RTL (barrier and TAP crossings); thru_in[231] to tile 0 short; sign-off setup +1.5 ps; flat -4.6 ps
2026-12-26,qht_top,route,-3.74,-6.36,3.65,,0,,,release 2.1 run 2: thru_in port buffers SLVT; no repeater before tile 0 on thru_in[233] (113 ps edge at the tile's pin)
2026-12-26,qht_top,route,3.62,0.00,9.78,,0,,,release 2.1 run 4: the repeater before tile 0 kept beside its pin (211 of 288); flat -4.1 ps on thru_out[24] and -0.2 ps hold in shift; repair had moved the kept buffers by up to 34 um
2026-12-26,qht_top,route,-2.69,-2.69,9.62,,0,,,release 2.1 run 5: duplication-bus buffers held FIRM; routed hold repair's 54 ps buffer on stub0_data[15] left setup short; flat +3.2 ps
2026-12-26,qht_top,route,16.05,0.00,9.62,,0,,,release 2.1 run 6: routed ECO gives SLVT cells to setup paths within 8 ps (12 cells); sign-off setup +16.5 ps and hold +9.6 ps; flat +16.0 ps and +2.7 ps; IR 2.005% VDD fails at the west edge
2026-12-26,qht_top,route,17.97,0.00,9.71,,0,,,release 2.1 run 7: port buffers in four columns 3 um apart; sign-off setup +23.2 ps and hold +9.7 ps; IR 1.785% VDD and 1.559% VSS; flat +17.6 ps and +9.7 ps
2026-12-26,qht_top,route,12.94,0.00,7.85,,0,,,release 2.2 run 1: new RTL (7-entry hold FIFOs and drop rule in the gap; fetch per-entry staleness, entry-order reads, engine hand-off); flat +10.6 ps; sign-off IR 1.853% VSS fails at two leaf buffers of an SRAM's clock pins at a row end inside its keep-out
2026-12-26,qht_top,route,10.58,0.00,9.97,,0,4572,,release 2.2 run 2: clock buffers and inverters moved out of the SRAM keep-outs after the tree (10 cells); sign-off setup +16.2 ps and hold +10.0 ps; IR 1.734% VDD and 1.560% VSS; flat +10.6 ps and +8.4 ps; DEF aae8c77a057b
2026-12-26,qht_top,route,8.31,0.00,9.75,,0,,,release 2.3 run 1: ring stub store alone (no write delay yet); flow only, superseded by the RTL of runs 2 and 3
2026-12-26,qht_top,route,14.39,0.00,9.89,,0,,,release 2.3 run 2: ring stub store with four-cycle write delay and decode's first-stub mark; sign-off IR 1.939% VDD fails at the north-west corner (118 write registers there) and rtl fails on the delay line's one-bit stage array
2026-12-26,qht_top,route,25.11,0.00,8.08,,0,5315,,release 2.3 run 3: first-stub marks as a packed shift register; soft blockage over the north half of the west strip; sign-off setup +25.9 ps and hold +8.1 ps; IR 1.680% VDD and 1.616% VSS; DEF 11aca589ae06
