run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
p01,2026-12-20,7edbfa1,ldpc_part,global_place,-0.118,-3.5,,not routed,,10880,83661,stand-in SDC; routability estimate 28% of tiles over
p02,2026-12-20,90db12d,ldpc_part,global_place,-0.305,-49.4,,not routed,,11302,88156,real func SDC; unregistered ctl strobes and link pins worst
p03,2026-12-20,f2aa0e4,ldpc_part,global_place,-1.510,-5900,,not routed,,11876,90356,scan_en buffered as a chain of 38 BUFx16
e01,2026-12-20,f2aa0e4,ldpc_engine,global_place,,,,,,,,stopped in detailed placement after 48619 repair buffers
p04,2026-12-20,37b8206+,ldpc_part,global_place,-0.123,-12.6,,not routed,,12262,93035,scan_en tree of 590 buffers; BUFx4f port buffers; RTL held uncommitted timing changes in progress
e02,2026-12-20,37b8206,ldpc_engine,global_place,,,,,,,,detailed placement stops with DPL-0017 in the west column; repair buffers down from 48619 to 1459
p05,2026-12-20,37b8206,ldpc_part,global_place,-0.292,-80.9,,not routed,,11423,89025,clean-clone CI run; worst path ctl_shift into the post_mem read address as in p02; 64 chains of 179 to 180 flops
p06,2026-12-20,f4125e8,ldpc_part,global_place,-0.102,-2.5,,not routed,,12347,92496,clean-clone CI run; worst paths link output registers to their pins; 64 chains of 208 to 209 flops a segment
e03,2026-12-20,37b8206,ldpc_engine,detailed_place,,,,,,,,trial on e02's database with fences removed and displacement 3000 x 600 sites: cells placed but taps overlapped (DPL-0033); see r03
p07,2026-12-20,69a6fba,ldpc_part,global_place,-0.001,-0.001,,not routed,,12278,92164,link output registers held at their pins; chains stitched again after placement; repair_timing; see r05
e04,2026-12-20,69a6fba,ldpc_engine,detailed_place,,,,,,,,west column 70 um; 47 taps inside the keep-out fail the row check (DPL-0033); see r06
e05,2026-12-20,69a6fba+,ldpc_engine,detailed_place,,,,,,,,rows cut at the keep-out; DPL-0036 on 242 repair buffers kept out of the fenced rim; see r06
e08,2026-12-20,7b9a1c4+,ldpc_engine,global_place,-0.938,-590.0,,not routed,,4370,41909,first placed engine; fences released before repair; scan_en (flow only) and flush to the egress worst
e09,2026-12-20,7b9a1c4+,ldpc_engine,global_place,-4.768,-6438.6,,not routed,,7360,55377,timing-driven placement and repair_timing; egress paths along its 25 um column
e10,2026-12-20,7b9a1c4+,ldpc_engine,global_place,-0.559,-182.0,,not routed,,4350,42546,east column 60 um; test_mode held in the flow; flush to the egress worst
e12,2026-12-20,7b9a1c4+,ldpc_engine,global_place,-0.445,-40.8,,not routed,,4290,41856,egress copies the flush register and registers the core reset
e13,2026-12-20,7b9a1c4+,ldpc_engine,global_place,-0.473,-1.1,,not routed,,4292,41879,repair_timing; scan_in to the bus corner (flow only) and the unbuffered partition reset worst
e14,2026-12-20,c2f56f0,ldpc_engine,global_place,-0.021,-0.050,,not routed,,4351,42117,transition limit on the partitions' pins; scan_in bounded to a test cycle in the flow; see r06
p08,2026-12-20,c2f56f0,ldpc_part,global_place,0.008,0.0,,not routed,,12352,92828,pins kept inside the die; same placement flow as p07
e15,2026-12-20,0fd4077,ldpc_engine,global_place,-0.021,-0.050,,not routed,,4353,42122,case analysis of test_mode lifted during repair_design; 4 slew misses left on long-wire repeaters
p09,2026-12-20,bb7031c,ldpc_part,cts,-0.025,-0.086,-0.003,not routed,,13321,99973,trial on p07; memories on own branches 38 to 61 ps early at SS; 5717 hold buffers; see r07
p10,2026-12-20,bb7031c,ldpc_part,global_route,-0.145,-7.9,-0.017,17228,,13445,100988,trial on p07; overflow over the memory columns and a band across the lanes; detailed route not started; see r07
e06,2026-12-20,7b9a1c4+,ldpc_engine,global_place,,,,,,,,legalized after fences were released; stopped at check_setup on 4 unconstrained reset synchronizer inputs (reset pins had no arrival); see r06
e07,2026-12-20,7b9a1c4+,ldpc_engine,global_place,,,,,,,,stopped at check_power_grid (PSM-0025: VDD has no terminals); M9 power pins added; see r06
e11,2026-12-20,7b9a1c4+,ldpc_engine,global_place,-0.592,-167.1,,not routed,,4271,41746,egress copies the flush register; core reset into the egress's synchronous resets worst
p11,2026-12-20,ba5e1b2~,ldpc_part,global_place,0.0008,0,,3761 (probe),,12304,93483,FIFO memories in the outer columns and posterior memories inner with a 10 um channel; probe WNS -177.1 ps; see r09
p12,2026-12-20,ba5e1b2~,ldpc_part,global_place,0.0028,0,,1950 (probe),,12513,95547,as p11 with routability-driven placement; probe WNS -162.4 ps; see r09
p13,2026-12-20,ba5e1b2,ldpc_part,global_place,0.0016,0,,225 (probe),,12279,93164,posterior memories in the outer columns with 6.5 um gaps and FIFO memories inner above the link pins; probe WNS -63.7 ps; see r09
p14,2026-12-20,ba5e1b2+,ldpc_part,global_place,0.0059,0,,250 (probe),,12346,93869,as p13 with routability-driven placement; see r09
p15,2026-12-20,ba5e1b2+,ldpc_part,global_place,0.0009,0,,183 (probe),,12329,93732,as p13 at placement density 0.58; probe WNS -193.0 ps; see r09
p13c,2026-12-20,ba5e1b2,ldpc_part,cts,-0.0064,-0.021,-0.0247,not routed,,13286,100622,tree on p13; register skew 94.7 ps at SS; 5212 hold buffers; see r09
p13g,2026-12-20,ba5e1b2,ldpc_part,global_route,-0.040,-1.06,-0.036,462,,13348,101206,global route on p13c; overflow at the mouth of the channel between the memory columns; see r09
p16,2026-12-20,009178d+,ldpc_part,global_place,0.0035,0,,534 (probe),,12282,93434,as p13 with the FIFO columns 20 um from the posterior columns; see r09
p17,2026-12-20,010e235,ldpc_part,global_place,0.0062,0,,27 (probe),,12279,93321,one FIFO memory above the posterior column and two in the inner column above the posterior memories' third row; see r09
p17c,2026-12-20,010e235,ldpc_part,cts,-0.0012,-0.0017,-0.0213,not routed,,13286,100646,tree on p17; memories 29 to 68 ps ahead of their registers at SS; 5133 hold buffers; see r10
p17g,2026-12-20,010e235,ldpc_part,global_route,-0.0778,-1.10,-0.0303,90,,13376,101476,global route on p17c; overflow at the check memories' corners; link paths through the port registers worst; see r10
p18,2026-12-20,010e235+,ldpc_part,global_place,0.0017,0,,19 (probe),,12244,93009,as p17 with 5 um above the check memories and 4.4 um between posterior memories; see r09
e16,2026-12-20,ba5e1b2+,ldpc_engine,global_place,-0.0267,-0.145,,not routed,,,,rebuilt with the scan stage's naming fixes and views from the placed partition p13; figures from its log as read then (the log was overwritten by a later stopped run)
p17r,2026-12-20,43a1edc,ldpc_part,detail_route,,,,90 (global route),0,13376,101476,12 threads 74 min 36 GB peak; 48770 violations after the first iteration and none after the thirteenth; no antenna violation; see r10
p17f,2026-12-20,43a1edc,ldpc_part,final,-0.1122,-15.0,-0.0297,,0 (router),13376,101476,signoff slack on extracted wires (func SS setup and FF hold); electrical 207 slew pins; IR 1.70% against 0.6%; placement grid macros power routing lvs equiv rtl crossings pass; see r10
x01,2026-12-20,ba5e1b2+,ldpc_part,cts,-0.0064,-0.021,-0.0247,not routed,,13286,100622,trial on p13 with -balance_levels: the same tree and figures as p13c; not kept; see r09
x02,2026-12-20,ba5e1b2+,ldpc_part,global_route,-0.340,-24.4,-0.205,17,,,,trial on p13c with 15 extra iterations and a 0.15 allowance on M3; figures before repair; stopped there and not kept; see r09
x03,2026-12-20,009178d+,ldpc_part,cts,-0.0067,-0.021,-0.0383,not routed,,13201,100243,trial on p16 with a 20 um sink cluster diameter: 5237 hold buffers against 5212 on p13c; not kept
x04,2026-12-20,ba5e1b2+,ldpc_part,detail_route,,,,462 (global route),48725 after iteration 0,,,trial on p13g with the overflow check off; 29 min for iteration 0 on 6 shared threads and 30 GB; stopped to free memory for p17r
x05,2026-12-20,cea2e6c,ldpc_part,scan_sim_timed,,,,,,,,load capture unload with SS cell delays on the final netlist; not ended after about 50 minutes and stopped at the end of the session; FF not started
e17,2026-12-20,43a1edc,ldpc_engine,global_place,,,,,,,,started by a scan simulation target after the partition views changed; stopped before it ended to keep memory for the partition's detailed route
e18,2026-12-21,a9616a1,ldpc_engine,global_place,-0.0766,-0.552,,not routed,,4370,42176,engine placement with the views of the routed partition (p17f); worst paths are lockup latches into partition scan inputs; see r11
x06,2026-12-21,a9616a1+,ldpc_part,eco,,,,,,,,first closure ECO: extraction in the ECO's own session dropped the router's patches and the detailed route counted 2.25 million violations a third of the way through its first pass at 45 GB; stopped; see r11
x07,2026-12-21,a9616a1+,ldpc_part,eco,,,,,,,,second closure ECO with only the changed nets' guides kept: the same 2.25 million violations; killed by the kernel at 45 GB; see r11
x08,2026-12-21,a9616a1+,ldpc_part,eco,,,,,27826 at 90% of the first pass,,,third closure ECO with extraction in a session of its own and only the changed nets' guides kept: the router stopped on a pin without an access point (DRT-1231) 16 minutes in; see r11
x09,2026-12-21,a9616a1+,ldpc_engine,cts,,,,,,,,engine tree with a delay chain behind the core multiplexer: its first stage moved the engine's mean by 3 ps since the tree builder had copied the multiplexer; stopped; see r11
x10,2026-12-21,a9616a1+,ldpc_engine,cts,-1.2851,-141.4,-1.1818,,,,,engine tree with the trunk's delay buffers taken out by name prefix only (10 of them) and a chain of up to 40 stages: partitions still 360 to 540 ps late and memory branches wrong; stopped; see r11
e19,2026-12-21,a9616a1+,ldpc_engine,cts,-0.2161,-6.48,-0.0349,not routed,,4603,43588,engine tree: 70 trunk delay buffers out, 18 chain stages ahead of the core multiplexers, 0 to 10 on partition pins; partitions' registers -9 to +22 ps from the engine's mean at SS and +44 to +80 at FF; engine mean latency 898 ps at SS; see r11
x11,2026-12-21,a9616a1+,ldpc_engine,global_route,,,,6538,,,,engine global route with the partition's stage script: 67 nets drawn straight over partitions where only M7 (north-south) is free; repair buffers then failed legalization over the partitions (DPL-0036); see r11
x12,2026-12-21,a9616a1+,ldpc_engine,global_route,,,,792,,,,engine global route with 38 crossing repair buffers moved into the bands south and north of the partitions; clk_test and one clock net still crossed; stopped; see r11
e20,2026-12-21,a9616a1+,ldpc_engine,global_route,-0.1302,-5.73,-0.0818,66,,4680,43979,engine global route with crossing buffers moved (40) and three port-net sinks buffered in the bands; worst setup on llr_valid and llr_last inputs, worst hold on llr_data inputs at FF; see r11
p17s,2026-12-21,55c51c6,ldpc_part,scan_sim_timed,,,,,,,,load capture unload on the final netlist (p17f) with SS cell delays: 0 mismatches over 27233 compared bits; capture left 0 unknown of 13343 bits; 30 min in Icarus
p17t,2026-12-21,55c51c6,ldpc_part,scan_sim_timed,,,,,,,,load capture unload on the final netlist (p17f) with FF cell delays: 0 mismatches over 27233 compared bits; capture left 0 unknown of 13343 bits; 32 min in Icarus
x13,2026-12-21,55c51c6+,ldpc_part,eco,,,,,15512 at 60% of the first pass,,,fourth closure ECO with every net's guides kept; killed by the kernel at 38 GB beside the engine's sign-off run; see r11
x14,2026-12-21,55c51c6+,ldpc_engine,detail_route,,,,66 (global route),32558 after the third pass,,,engine detailed route without a pass limit on 10 threads: 42120 41296 then 32558 violations in 70 minutes; stopped to route within the session; see r11
e21,2026-12-21,55c51c6+,ldpc_engine,detail_route,,,,66 (global route),23289,4680,43979,engine detailed route capped at four passes on 14 threads (64 min; 21 GB peak): 42120 30316 32558 23289 violations; most in the west column beside the input memories' pins and in the east column; see r11
e22,2026-12-21,55c51c6+,ldpc_engine,final,-0.1702,-24.3,-0.0568,,23289 (router),4680,43979,engine fill hand-off files and GDS (454 MB with the partition's GDS from p17f) from e21; flow figures on extracted wires; see r11
f01,2026-12-21,cf48795,flat,flat_timing,-0.8713,-95.1,-0.1310,,,,,flat timing of engine e22 with four copies of partition p17f: func SS setup -871.3 ps and hold -131.0 ps; func FF -364.9 and -129.8; shift SS -2642 and -2607; shift FF -389 and -1583; capture setup passes and hold -474 (SS) -360 (FF); see r11
p17i,2026-12-21,cf48795,ldpc_part,shift_ir,,,,,,,,shift IR of partition p17f fed at the crossings of the engine's final M7 straps (e22): 0.385% VDD and 0.362% VSS against 0.75%
s01,2026-12-21,55c51c6+,ldpc_engine,signoff_logic,,,,,,,,signoff --only logic on e22: size passes; structure fails on 8 unread AHB inputs (passes once listed); equiv and rtl fail on 64 lockup latches after the top's scan segments; crossings fails on top segments ending on clk_fabric flops; see r11
s02,2026-12-21,55c51c6+,ldpc_engine,signoff_layout_timing,-0.898,,-0.474,,,,,signoff --only layout,timing on e22: placement power grid and IR (1.62%) pass; func setup -0.898 ns at SS on scan_in into AHB scan inputs; func hold -0.107 ns at SS; shift hold -0.474 ns at SS; see r11
x15,2026-12-21,a9616a1+,ldpc_engine,cts_probe,,,,,,,,probe of the stock tree on e18: partition pins fed about 680 ps after the clock port through 13 delay buffers ahead of u_part0's mode multiplexer; engine registers 338 to 820 ps; not saved; see r11
x16,2026-12-21,a9616a1+,ldpc_engine,grt_probe,,,,28756,,,,probe of the global router's CUGR mode on e19's tree: 28756 wire overflows against 6538 with the default router; not kept
x17,2026-12-21,55c51c6,ldpc_engine,grt_probe,,,,73,,,,probe of the crossing moves with port-net sinks buffered on e19's tree: clk_test routed up the west column on M7 with no overflow; 73 left in llr_ingress
p17e,2026-12-21,a9616a1,ldpc_part,views,,,,,,,,views rewritten from the finished partition (p17f) one corner a session after an engine placement target had rewritten them from the placed one; max_clock_tree_path 409 ps at SS and 272 ps at FF
x18,2026-12-21,a9616a1+,ldpc_engine,cts_probe,,,,,,,,diagnostic sessions on the engine's tree database: one chain stage ahead of the registers moved one register 9 ps and the mean 3 ps; register arrivals 500 to 800 ps; clock-net and clone listings; not saved
f00,2026-12-21,55c51c6+,flat,flat_timing,,,,,,,,first two flat timing runs on the finished layouts: one stopped on an output pin on no net (invalid command NULL) and one refused 3901 such pins of the tree builder's dummy loads as unannotated; the script now counts them as unloaded; see r11
s00,2026-12-21,55c51c6+,ldpc_engine,signoff_early,,,,,,,,signoff --early on the engine's synthesized netlist after the reset input delay change: lock exceptions constrained sdc pass
s03,2026-12-21,55c51c6+,ldpc_engine,signoff_equiv,,,,,,,,equivalence trials holding the lockup latches' clock pins: three instance patterns matched nothing and the cell pattern made 129 latches differ; not kept; structure passed with the AHB inputs listed; see r11
x19,2026-12-21,3115d16+,ldpc_part,grid_probe,,,,,,,,IR probe of grid variants on the p17f database at the sign-off's instance powers: 1.70% as built; core M5 at 2.7 um 0.75%; memory straps 0.312 um at 2.7 um with core M5 at 2.7 um 0.47%; memory straps with the core grid as built 0.91% (memory clock branch buffers 6.4 mV) and 0.47% without those buffers' current; see r12
x21,2026-12-21,3115d16+,ldpc_part,hold_probe,-0.1463,-4.70,0.0100,,,,,hold repair on p17g allowed to cost setup: hold at FF -29.2 to +10.0 ps with 21 buffers but setup -79.5 to -146.3 ps; not kept
x22,2026-12-21,3115d16+,ldpc_part,cts_probe,,,,,,,,clock pin slew on p17c at SS with placement parasitics: 42 of 13378 pins over 50 ps and 40 over 60 ps; up to 97 ps at link port registers (west_out_data)
p18,2026-12-21,3115d16+,ldpc_part,global_route,-0.0795,-1.58,-0.0951,712,,13427,101820,core M5 straps at 2.7 um with memory straps: 712 overflows against 90 (p17g) and hold at FF -92.8 ps behind long leaf-feeding clock wires; stopped after global route; see r12
x20,2026-12-21,6432556,ldpc_engine,detail_route,,,,11 (global route),30967 after the second pass,4690,44088,engine trial with the views of p17f: 84 um west column and 3.24 um bands at the memories' pin edges; global route 11 overflows against 66 (e20) with WNS -110.4 ps; detailed route capped at two passes: 42848 then 30967 violations against 42120 and 30316 in e21; 14535 of 26537 markers still at x 25 to 50 um (e21 17243) in llr_ingress logic packed to 85 to 96% beside the memories; see r12
x24,2026-12-21,6432556,ldpc_engine,equiv_trial,,,,,,,,sign-off equivalence on e22 with the lockup latches' D held at 0 in a temporary configuration: 61 of the 64 entry latches proved but the 128 latches between partitions 1 to 3 then differed (131 in all against 64); not kept
x25,2026-12-21,6432556+,ldpc_engine,floorplan_check,,,,,,,,floorplan check with the new segment-end rule: fails on e18's placement (3 top segments end on clk_fabric flops: u_reset_sync/u_core_fabric/q and two u_ahb_regs flops) and passes on trial x20's; both fail the memories' halo spacing (0.72 and 0.48 um between stacked memories against 2.16 um)
x23,2026-12-21,4d85705,ldpc_engine,detail_route,-0.1670,-6.98,-0.0060,11 (global route),6140 after the second pass,4989,45644,trial x20 placed routability-driven: llr_ingress at most 63% of a bin beside its memories against 96%; placement WNS -179.2 ps against -89.2 ps; tree mean 994 ps at SS; global route WNS -167.0 ps; detailed route capped at two passes 16491 then 6140 violations (x20 42848 and 30967); see r12
p19,2026-12-21,4d85705,ldpc_part,final,-0.1276,-9.19,-0.0079,197,0 (router),13401,101583,memory straps with the core grid as built; global route 197 overflows; detailed route 0 violations after 12 passes (74 min 36 GB); sign-off IR 0.474% VDD 0.393% VSS passes; setup -127.6 ps 633 endpoints; hold -2.2 ps TT -7.9 ps FF; 82 slew pins at SS; gatesim fails 22 of 22 from seed 2 on synth and final netlists; see r12
p19i,2026-12-21,4d85705,ldpc_part,shift_ir,,,,,,,,shift IR of partition p19 fed at the crossings of the engine's final M7 straps (e22): 0.162% VDD and 0.172% VSS against 0.75%; shift simulation 0 mismatches
x26,2026-12-21,4d85705+,ldpc_engine,early_signoff,,,,,,,,three early sign-off runs of the engine's synthesized netlist with scan_in taken as asynchronous in func (edge arrival at 355 ps then 0 ps, one-cycle bound, hold cut, budget removed from the configuration): constrained refused 64 clocked ports with hold cut and sdc wanted a budget; SDC put back, the run with it passes sdc constrained and exceptions
x27,2026-12-21,1d22e33+,ldpc_engine,cts,-0.0721,-3.41,-0.0278,,,4873,44948,engine tree stage with the driver-folding helper on trial x23's placement: the same figures as x23's tree
x28,2026-12-21,6432556+,ldpc_engine,global_place,,,,,,,,first placement of trial x20: the power check refused it (PSM-0069) since the pin-edge bands left short rows between the stacked decision memories with no strap for their rails; the bands now span the halo as well
c05,2026-12-21,4d85705,both,ci,,,,,,,,clean-clone make test at 4 threads failed at early-engine: sign-off's constrained item refused scan_in taken as asynchronous in func (64 ports with hold cut); see x26
c06,2026-12-21,687abf9,both,ci,,,,,,,,clean-clone make test at 6 threads passed in 42 minutes
g01,2026-12-21,f821bfc,ldpc_engine,rtl_power_up,,,,,,,,the bench on RTL in Verilator with random power-up values (+verilator+rand+reset+2, seeds 1 to 5) and all ones: from seed 2 every run stopped at 0 ns on design assertions judged before reset (window_ctrl pass counts, llr_ingress shift with no position); with the design's assertions off until power_on's reset has acted all 66 runs (seeds 1 to 5 and all ones) pass; sign-off gatesim on the partition's synthesized netlist then passes all 11 runs from each of its four starts (44 runs)
p20a,2026-12-21,38fcbc3,ldpc_part,cts,-0.0002,-0.0002,-0.0204,,,13314,100885,tree with twin leaf buffers for slow clock pins and 13 clock gates re-tapped: port registers' clock -22.5 to +24.1 ps about their mean at SS (placement parasitics) against -36.0 to +70.4 ps with the same tree before the change; 5349 hold buffers
p20b,2026-12-21,38fcbc3,ldpc_part,global_route,-0.0723,-6.63,-0.0386,293,,13411,101712,global route of p20a: 293 overflows (197 in p19) of which 170 over the west check memory's north edge; WNS -72.3 ps (p19 -82.7) with link inputs into coupled_sum worst, behind hold buffers on the shared input net (one BUFx2 at 195 ps slew); detailed route allowance raised to 300
c07,2026-12-21,38fcbc3,both,ci,,,,,,,,clean-clone make test at 3 threads beside the partition's detailed route passed in 70 minutes (bench with the design's assertions off until reset: the bench, coverage and mutants items pass at both levels)
p20c,2026-12-21,380eb71,ldpc_part,final,-0.2176,-20.46,-0.0255,293,0 (router),13411,101712,detailed route of p20b: 48993 11731 10268 1058 297 106 29 8 8 0 violations in 10 passes (127 min on 12 threads; 35.4 GB); flow's final report WNS -217.6 ps; own report at SS alone on the SPEF with scan enable free -133.0 ps (TNS -19.9 ns) on west_in_data into coupled_sum and west_out_data behind input nets of up to 65 fF (551 ps slew at the far pin); see r13
p20s,2026-12-21,380eb71,ldpc_part,signoff,-0.1263,-16.6,-0.0320,,0 (DRC pass),13204,,sign-off of p20c with --record (66 min at -j 14): 24 items pass (gatesim 22 of 22, equiv, rtl, crossings, DRC, LVS, routing, IR 0.47% VDD 0.39% VSS, grid, macros, power, placement, corners, parasitics, sdc, constrained, exceptions; clocks' port-register spread now passes); fails setup -126.3 ps SS 859 endpoints (link inputs), output setup -32.0 ps on 1, hold -20.7/-28.1/-32.0 ps on bist_en into u_mbist (1/2/9), 84 slew pins at SS (626 ps), one capacitance, clock slew 83.7 ps at one pin at TT; 13 figures written to runs/signoff.csv
p20x,2026-12-21,119bdca,ldpc_part,global_route,,,,,,,,tree and global route with the tree stage as in p19 (same placement as p20): port registers -36.0 to +70.4 ps about their mean at SS (own report on the tree's database); global route's setup repair reached +19 ps against its 25 ps margin before hold repair; stopped during hold repair to rebuild the tree with balanced port registers (p20a)
x29,2026-12-21,b9593ff,ldpc_engine,gatesim,,,,,,,,signoff --only gatesim on the engine's synthesized netlist: refused since the partition's views (build/ldpc_part/views) were not written; not a result
s04,2026-12-21,b9593ff,ldpc_part,signoff,,,,,,,,first whole sign-off of p20c: ended at 1 minute when a stopped views make's process group took it down; restarted as p20s
v01,2026-12-21,b9593ff,ldpc_part,views,,,,,,,,make part-views after p20c: started the tree stage again since flow/macro_clock.tcl had changed (refactor b9593ff) and was stopped before it wrote a database; the tree stage's signature is renewed, so make reruns that stage once; no views written
p20r,2026-12-21,ed0d147,ldpc_part,cts,-0.0002,-0.0002,-0.0204,,,13314,100885,tree stage of p20 rerun through make after the refactor b9593ff (12 threads; 20 minutes): the database is byte-identical to p20a's; global route and detailed route and finish kept
v02,2026-12-21,ed0d147,ldpc_part,views,,,,,,,,views of the finished partition p20c written through make one corner a session: LEF and slow/typical/fast Liberty; insertion delay 413.5 ps (SS) and 277.3 ps (FF); west_out_data[0] clock-to-output 475/350/279 ps at the smallest load
e23,2026-12-21,d3a5a6d,ldpc_engine,global_place,-0.2109,-6.62,,not routed,,4543,43168,engine floorplan to placement on the views of p20 (v02) with trial x23's floorplan: llr_ingress packs the rows beside the input memories' pin edges at about 100% of their area in 10 um bins
x31,2026-12-21,d3a5a6d,ldpc_engine,cts,,,,,,,,engine tree stage on e23: stopped at its first legalization (DPL-0036) with four cells (three llr_ingress registers and a leaf clock buffer) beside the input memories and no free site within the default 27 um; the stage now legalizes with the placement stage's reach
e24,2026-12-21,ca4410d,ldpc_engine,cts,-0.0762,-1.85,-0.0530,,,4788,44576,engine tree on e23: mean latency 1028 ps at SS; partitions -4.5 to +11.2 ps about the engine's mean at SS and +34.7 to +56.2 at FF; memories 50.5 to 87.5 ps ahead; 482 hold buffers
x30,2026-12-21,ed0d147,ldpc_part,eco,-0.0305,,0.0016,,31231 after the first pass,,,closure ECO (flow/eco.tcl) on a copy of p20c's routed database in a folder of its own at 3 threads: before WNS -133.0 ps on extracted wires; 3 clock buffers; repair_design 60 buffers and 14 resizes for 60 slew and 20 capacitance misses; setup repair 1515 resizes and 19 clones to WNS -30.5 ps (TNS -30.5 ps) in the repair's own reckoning with the new nets unannotated (EST-0027); 489 hold buffers; 4085 nets touched and 3514 rewired; first detailed-route pass 31231 violations in 69 minutes (35.0 GB peak); stopped in the second pass to free memory for the engine's detailed route
e25,2026-12-21,ca4410d,ldpc_engine,global_route,-0.1086,-5.59,-0.0684,0,,4912,45316,engine global route of e24: no overflow (x23 11; e20 66); WNS -440.8 ps on the routed wires before repair and -108.6 ps after; 591 hold buffers
x32,2026-12-21,ca4410d,ldpc_engine,detail_route,,,,0,,,,engine detailed route through make: stopped at its start on the missing congestion report (the router writes none without overflow); the stage now reads the global route's overflow figure from its log
c08,2026-12-21,fea277c,both,ci,,,,,,,,clean-clone .ci/run (make test) with the window check in it: passed in about 61 minutes on 3 threads beside the engine's detailed route
x33,2026-12-21,fea277c,ldpc_engine,signoff_logic,,,,,,,,signoff --only logic on e25's netlist (a temporary configuration naming 5_1_grt.odb; the detailed route changes no connection): size structure and crossings pass (the scan segments now end on clk_core flops); equiv and rtl fail on the 64 entry lockup latches (g_lockup[0]) whose D the stitch takes from the top's segment
x34,2026-12-21,fea277c,ldpc_engine,signoff_equiv,,,,,,,,equiv and rtl on e25's netlist with the entry lockup latches' D held at 0 in [[inserted]] (u_test_clock_unit/*g_entry*/D): both pass 6 of 6; the hold is now in signoff/ldpc_engine.toml
x35,2026-12-21,131b3d5,ldpc_engine,signoff_gatesim,,,,,,,,signoff --only gatesim on e25's netlist (temporary configuration naming 5_1_grt.odb): 22 of 22 runs pass on the synthesized and the placed-and-routed netlist from random power-up states
x36,2026-12-21,131b3d5,ldpc_engine,signoff_layout,,,,,,,,signoff --only placement macros grid power ir on e25 (temporary configuration naming 5_1_grt.odb): placement grid and macros pass; power and ir cannot run before the detailed route (extraction found no routed net), so they are no result
e26,2026-12-21,5dbf4a2,ldpc_engine,detail_route,,,,0 (global route),3532,4912,45316,engine detailed route of e25 run by hand with make's settings (make would first rerun the partition's detailed route after the change to flow/detail_route.tcl): ten passes 18791 7592 7383 4703 4311 4111 4055 3798 3702 3532 violations; 3 h 22 min on 14 threads; 20.4 GB peak
e27,2026-12-21,5dbf4a2,ldpc_engine,final,-0.1969,-9.05,-0.0351,,3532 (router),4912,45316,engine finish of e26 run by hand with make's settings: fill hand-off files and GDS with the partition's GDS of p20c; flow figures on its own extraction WNS -196.9 ps at SS hold -25.6 ps at SS and -35.1 ps at FF; layout picture runs/ldpc_engine_route_e26.png
x37,2026-12-21,131b3d5,ldpc_engine,scan_sim,,,,,,,,scan shift simulation of e25's netlist with p20c's partition netlist (scripts/scan_shift_sim.sh on 4 threads beside the detailed route): 64 chains 56629 flops 273258 bits to compare; the Verilator build stopped on the script's time limit; no result
s05,2026-12-22,efcaa7f,ldpc_engine,signoff,-0.5959,,-0.2788,,3532 (router),4489.6,,whole sign-off of e27 with --record (3 h 17 min at -j 8): SIGNOFF FAIL with 21 checks passing (equiv rtl bench coverage mutants gatesim crossings grid placement macros parasitics corners power 608.9 mW constrained exceptions sdc size design structure lock goals); fails slack (func SS setup -595.9 ps from u_part3/scan_out into the falling-edge return flops; shift SS hold -278.8 ps) electrical (41 pins over 320 ps at SS; 2.237 ns at chain 40's entry latch D) clocks (port registers up to 459.8 ps from their mean; clock slew 89.3 ps at TT) ir (1.90% VDD 1.97% VSS against 1.8%) drc (router markers beside the input memories and 4894 M4.W.3 on the partition's VIA45 enclosures over its check memories) lvs (56 shorts in the hot spot) routing and levels; see r15
f02,2026-12-22,abefb6e,both,flat_timing,-0.5955,-114.5,-0.0022,,,,,make flat-timing on engine e27 with four copies of p20c (all loaded drivers annotated): func SS setup -595.5 ps (partition check registers through scan_out into the return flops) hold -2.2 ps; func FF setup -260.5 ps hold -49.3 ps; shift SS setup -3435 ps hold -3632 ps (scan_en into the partitions' clock gates and scan flops); shift FF setup -277.7 hold -1741.6; capture SS setup +1218.7 hold -278.8 ps
b01,2026-12-22,abefb6e,ldpc_engine,bist_netlist,,,,,,,,scripts/bist_netlist_sim.sh on e27's final netlist with four copies of p20c's (3 threads; 12 min): PASS on all 68 macros; with a stuck bit in every 64x64 and 64x28 macro and in every 64x256 macro the fail bits of every macro are set
i01,2026-12-22,abefb6e,ldpc_part,shift_ir,,,,,,,,scripts/shift_ir.sh on p20c's final database fed at e27's M7 straps (2 threads; 25 min): 34.5 mW in shift; VDD 0.153% VSS 0.189% against 0.75% (estimate: typical-only memory models); its shift simulation compares with 0 mismatches
e28,2026-12-22,efcaa7f+,ldpc_engine,global_place,-0.2503,-22.24,,,,4576,43324,engine floorplan to placement on p20's views with a 10.8 um band beside the memories' pin edges (7 threads): llr_ingress still packed at 73% of the bins beside the band near y 80 um
e29,2026-12-22,abefb6e,ldpc_engine,cts,-0.1637,-6.99,-0.0041,,,4853,44899,engine tree on e28 with the fitted layer values and the memory branch buffers kept within 20 um of a strap: decision memories 48.4 and 58.6 ps ahead of their registers (e24: branch buffers 173 um away); partitions +22.7 to +35.9 ps about the engine's mean at SS after repair; 585 hold buffers
e30,2026-12-22,abefb6e,ldpc_engine,global_route,-0.2264,-8.08,-0.0475,8352,,5142,46352,engine global route of e29: 8352 overflows in the rows beside the lower input memory (x 40 to 90 um y 40 to 80 um; e25 none); WNS -903.4 ps before repair; not routed further
e33,2026-12-22,4d84daf,ldpc_engine,global_place,-0.1455,-3.80,,,,4635,43443,engine floorplan to placement with the input memories apart (foot and head of the west column) and the 3.24 um band (7 threads): llr_ingress at up to 56% of 7 um bins between y 60 and 140 um
e34,2026-12-22,4d84daf,ldpc_engine,cts,-0.0717,-5.83,-0.0002,,,4902,44969,engine tree on e33: memories 47.8 to 56.8 ps ahead of their registers; partitions +21.9 to +33.6 ps about the engine's mean at SS and +36.6 to +57.7 at FF after repair (-3.4 to +8.3 at SS before it); 522 hold buffers
t01,2026-12-22,abefb6e,ldpc_part,scan_sim_timed,,,,,,,,load capture unload on p20c's final netlist with SS cell delays (delays from the placement estimate of the final database): 0 mismatches over 27233 compared bits; capture left 0 unknown of 13343 bits; 47 min in Icarus
t02,2026-12-22,abefb6e,ldpc_part,scan_sim_timed,,,,,,,,load capture unload on p20c's final netlist with FF cell delays (as t01): 0 mismatches over 27233 compared bits; capture left 0 unknown of 13343 bits; 46 min in Icarus
e35,2026-12-22,628f6ec,ldpc_engine,global_route,-0.0376,-2.87,-0.0112,0,,5026,45661,engine global route of e34 (7 threads): no overflow; WNS -281.3 ps before repair and -37.6 ps after; 478 hold buffers; a first run at 4d84daf printed 8352 overflows from e30's stale congestion report (its own congestion table 0) and the stage now removes an earlier report before routing; the rerun gave the same figures; layout picture of e33's placement runs/ldpc_engine_place_e33.png
c09,2026-12-22,4d84daf,both,ci,,,,,,,,clean-clone .ci/run (make test) at 3 threads beside the engine's global route: passed in about 48 minutes; later commits change flow/global_route.tcl (a stage that make test does not run) and documents
e36,2026-12-22,628f6ec,ldpc_engine,detail_route,,,,0 (global route),2324 after three passes,5026,45661,engine detailed route of e35 through make with the partition's route and finish held (make -o; 12 threads): 13205 3326 2324 violations after its first three passes (e26: 18791 7592 7383); still running at the end of this pass at low priority; its result is not in this record
x38,2026-12-22,efcaa7f+,ldpc_engine,cts,,,,,,,,engine tree stage of e28 started by make with the makefile before the fitted layer values were named as inputs; stopped by hand at its start and run again (e29) so that its signature counts flow/ldpc_engine/layer_rc.tcl; no result
x39,2026-12-22,abefb6e+,ldpc_engine,macro_place,,,,,,,,first macro placement with the input memories apart: refused (ODB-0359) since the second memory was moved after it had been placed FIRM; the position is now chosen before placing (e33)
p21a,2026-12-22,8f02b91,ldpc_part,global_place,-0.0001,-0.0001,,not routed,,12395,94536,rebuild from synthesis on a new machine (the build folder was gone); placement reads the fitted wire values (layer RC and the signal estimate from the fitted M2 to M5 average; 0.206 fF/um against 0.173): WNS -0.1 ps at SS on placement parasitics; 13343 scan flops in 64 chains of 208 to 209
p21b,2026-12-22,8f02b91,ldpc_part,cts,-0.0066,-0.0523,-0.0276,,,13423,102019,tree of p21a: before repair WNS -66.7 ps and hold -65.0 ps SS; after it WNS -6.6 ps (TNS -52.3 ps) and hold -27.6 ps SS / -21.2 ps FF; memories 27.9 to 65.7 ps ahead of the register tree; port registers' clock -14.8 to +30.4 ps about their mean of 411.2 ps; 5145 hold buffers
p21c,2026-12-22,8f02b91,ldpc_part,global_route,-0.0568,-0.2365,-0.0391,190,,13551,102902,global route of p21b with the fitted wire values: 190 overflows (p20b 293); WNS -314.1 ps before repair and -56.8 ps after (TNS -236.5 ps; p20b -72.3 ps and -6.63 ns on the platform's values, which read about 55 ps optimistic), worst west_in_data[65] into u_west/west_out_data[60]; hold after repair -39.1 ps SS and -25.5 ps FF, all from service inputs into their first registers (rst_n into pipeline_rst_n -39.1 ps: the port buffer drives 17 loads and the register's clock arrives 76 ps after the mean that the input delay counts from; bist_en -12.3, ctl_decode -9.8, ctl_shift -6.3 ps), which the hold repair left; 5533 hold buffers; its detailed route was stopped after 8 minutes since it could not end (2 h) and be signed off within this pass
c10,2026-12-22,8f02b91,both,ci,,,,,,,,clean-clone make test at 3 threads passed in 56 minutes (partly beside the partition's global route), with the placement that reads the fitted wire values
p22a,2026-12-22,b85ac32,ldpc_part,global_place,-0.0001,-0.0001,,not routed,,12395,94536,rebuild from synthesis on a new machine (the build folder was gone again): the same figures as p21a (94536 cells; 13343 scan flops in 64 chains of 208 to 209); the database was saved before an edit of flow/global_place.tcl during the stage stopped the script after its last line (OpenROAD reads a script as it runs)
p22b,2026-12-22,b85ac32,ldpc_part,cts,-0.0066,-0.0523,-0.0276,,,13423,102019,tree of p22a: the same figures as p21b (WNS -6.6 ps; hold -27.6 ps SS and -21.2 ps FF; port registers -14.8 to +30.4 ps about their mean of 411.2 ps; 5145 hold buffers)
x40,2026-12-22,5f1a6bd,ldpc_part,global_route,,,,,,,,first global route with delay cells on input ports' first registers: one cell placed (rst_n into pipeline_rst_n at -37.5 ps) and the stage stopped on EST-0104 since a timing query inside the incremental route made the estimator reroute without leave to overflow (GRT-0232); nothing saved
x41,2026-12-22,599f34f,ldpc_part,global_route,,,,,,,,second try: queries first and 34 cells inserted inside the incremental route; the legalizer's moves there rerouted without leave to overflow (GRT-0232 then EST-0104); nothing saved
p22c,2026-12-22,589246b,ldpc_part,global_route,-0.0611,-0.5239,-0.0098,183,,13554,102941,global route of p22b (14 threads) with the cells inserted before the incremental route opens: 183 overflows; WNS -314.1 ps before repair and -61.1 ps after (TNS -523.9 ps) from west_in_data[13] into u_west/west_out_data[12]; hold +8.0 ps SS and -9.8 ps FF (one endpoint: ctl_decode into u_sequencer/shift_active whose setup slack of 23.9 ps is under the 50 ps that a delay cell needs; p21c -39.1 ps SS); 39 delay cells on input ports' first registers (rst_n into pipeline_rst_n -37.5 ps and bist_en into u_mbist/test_read -12.3 ps among them); 14 pins over the 320 ps transition limit (u_west link input nets; worst 440 ps)
e37a,2026-12-22,599f34f+,ldpc_engine,global_place,-0.0978,-15.53,,,,4575,43196,engine synthesis to placement on early views of p22a (PART_VIEW_SOURCE=3_2_place; 4 threads) with the lockup latches held beside the partitions' scan_in pins and the return flops beside u_part3's scan_out pins: the half-cycle paths from u_part3 into the return flops no longer among the misses; the return flops into scan_out ports (middle of the south edge) -85.4 ps; 43 of 64 top segments hold only east-column flops and end 630 to 830 um from their entry latch beside u_part0
e37b,2026-12-22,ace2bbf,ldpc_engine,global_place,-0.0397,-1.21,,,,4552,43103,e37a with the scan_out ports under u_part3: WNS -39.7 ps (e33 -145.5 ps on p20's views) all inside decision_egress (cycle_q into its lanes); scan_out paths met; top segments ending over 100 um from their latch 59 before the reordering and 58 after (the east-column flops' return to u_part0 is structural)
x42,2026-12-22,ace2bbf,ldpc_engine,cts,,,,,,,,engine tree on e37b with early partition views: the views of an untreed partition give 7.75 ns of insertion at SS, so the balance is meaningless (partitions 6.8 ns after the engine), and the stage stopped on DPL-0033 with four macro tap buffers unplaced; engine trees need the routed partition's views
p22d,2026-12-22,589246b,ldpc_part,detail_route,,,,183 (global route),0,13554,102941,detailed route of p22c on 14 threads: 47703 11709 10303 1052 184 56 9 9 0 violations in nine passes (99.7 minutes of routing; 36.7 GB peak); p20b 48993 to 0 in ten passes on 12 threads (127 minutes)
p22e,2026-12-22,589246b,ldpc_part,finish,-0.1522,-1.223,-0.0065,,0,27110,583633,finished p22d with fill (cells and area include the fill) on extracted wires in the flow's own report: WNS -152.2 ps at SS is scan_en into clock gates (the flow SDC's 30% budget for scan_en; sign-off holds it in func and gives it the test cycle in shift); the worst other path is west_in_data[65] at -57.4 ps (p20c's sign-off -126.3 ps); hold +2.9 ps SS and -6.5 ps FF (ctl_decode into u_sequencer/shift_active); views written one corner a session; picture runs/ldpc_part_route_p22.png
p22t,2026-12-22,589246b,ldpc_part,signoff_timing,-0.0638,-0.774,-0.0033,,,,,signoff run --only timing on p22e (-j 12; 36 minutes; partial; not a sign-off): setup -63.8 ps func SS (63 of 28341 endpoints) from west_in_data[65] into u_west/west_out_data[60]; hold -3.3 ps at FF in every mode on 5 u_west register endpoints; 32/14/15 pins over the transition limit at SS/TT/FF (worst 399 ps); clocks: port registers 2 of 4636 over 44.4 ps (49.1 ps) and clock slew 113.8 ps at TT on 2 pins; parasitics corners sdc constrained exceptions pass
x43,2026-12-23,5cea5c3,ldpc_part,eco,0.0031,0.0,0.0061,,,,,trial of the closure ECO's repairs on p22d's routed database with sign-off's own wires of p22t (a scratch session; no routing; not a flow run): before WNS -57.4 ps (sign-off -63.8) and hold -6.5 ps at FF (sign-off -3.3) on 64 and 5 endpoints; 3 clock buffers; repair_design 12 buffers; setup repair with a 10 ps margin 77 resizes and 5 clones to +10.1 ps in its own reckoning; hold repair with a 6 ps margin 21 buffers; after both +3.1 ps setup and +6.1 ps hold at FF with the new nets unannotated; 58 new and 64 resized cells
p23a,2026-12-23,5cea5c3+,ldpc_part,eco,-0.2111,-7.446,-0.0019,,1 (router),13561,102999,closure ECO (flow/eco.tcl with 10 and 6 ps margins) on p22d's routed database through make (7 threads): before -57.4 ps on its own extraction; 3 clock buffers; repair_design 12 buffers for 22 slew misses; setup 77 resizes and 5 clones; 21 hold buffers; 256 nets touched and 198 rewired; detailed route 3402 221 110 4 violations in its first four passes and one (metal spacing at a check memory's pin) from the fifth to the 64th (26 minutes for the first pass; 40 for the rest; 37.2 GB peak); after it -211.1 ps on extracted wires (TNS -7.45 ns; from east_in_data[73] through an earlier hold cell now driving 13 fF at 317 ps slew) and 15 pins over 500 ps of slew behind the repair's clones in u_check: the repair saw no wire on the nets it made (EST-0027); not taken on
e38a,2026-12-23,5cea5c3,ldpc_engine,global_place,-0.0748,-1.53,,,,4558,43123,engine placement rerun on p22's final views (8 threads; floorplan kept since the LEF is the same as the early views'): WNS -74.8 ps on ideal clocks from the entry lockup latches into u_part0's scan_in pins (the partition's 275 ps clock-tree delay counted against an ideal engine clock; latch time borrowing) and decision_egress cycle_q paths
e38b,2026-12-23,5cea5c3,ldpc_engine,cts,-0.1441,-20.85,-0.0345,,,4844,44701,engine tree on e38a: partitions +14.5 to +39.4 ps about the engine's mean of 1106.7 ps at SS after repair; 449 hold buffers; worst setup from the east column's scan flops into the core reset synchronizer's first stage (SI) clocked 506 ps after the edge: the branch that the tree builder made behind the core clock multiplexer itself serves 2 clock pins about 540 ps before the merged copies' branches
e38c,2026-12-23,5cea5c3,ldpc_engine,global_route,-0.2549,-14.85,0.0066,0,,4986,45506,engine global route of e38b (8 threads; paused while p23a routed): no overflow; WNS -254.9 ps after repair into the reset synchronizer's first stage; 1931 endpoints below zero before repair; after it 354 decision_egress internal, 95 from dec_ready, 43 from decision_egress into the entry latches, 27 from the reset synchronizer into ahb_regs, 19 from llr_last and llr_valid (a CTS-stage hold cell of 185 ps on llr_last) and 64 scan_out ports; engine registers clocked 900 to 1148 ps; not routed further
x44,2026-12-23,5cea5c3+,ldpc_engine,cts,-0.0760,-6.14,-0.0524,,,,,trial of the engine tree with each branch behind the core and fabric multiplexers delayed to the latest branch's mean (flow/engine_cts.tcl; scratch folder; p22's views): the core multiplexer's own branch (2 clock pins at 481.9 ps against 1022.6 ps) 32 stages and the fabric's (2 pins at 598.0 against 981.3 ps) 23; partitions -13.6 to +11.9 ps about the mean of 1142.0 ps at SS; WNS -76.0 ps (e38b -144.1); hold -16.0 ps SS and -52.4 ps FF on llr_valid llr_last and llr_data inputs into llr_ingress which hold repair leaves (RSZ-0064); 475 hold buffers
p22s,2026-12-23,589246b,ldpc_part,signoff,-0.0638,-0.774,-0.0033,,0 (DRC pass),13346,,whole sign-off of p22e with --record (62 min at -j 10): SIGNOFF FAIL with 24 checks passing (gatesim 22 of 22; equiv; rtl; crossings; DRC; LVS; routing; IR 0.474% against 0.6%; grid; macros; power 145.1 mW; placement; corners; parasitics; sdc; constrained; exceptions; coverage; mutants; bench); fails slack (setup -63.8 ps func SS on 63 endpoints from west_in_data[65]; hold -3.3 ps FF in every mode on 5 u_west endpoints); electrical (32/14/15 pins over 320 ps at SS/TT/FF in func and shift; worst u_west/_13049_/A1 399 ps); clocks (2 of 4636 port registers 49.1 ps from their mean against 44.4 ps; clock slew 113.8 ps at TT on 2 pins)
x45,2026-12-23,5cea5c3+,ldpc_engine,global_route,-0.0645,-5.20,-0.0391,0,,4990,45610,global route of trial x44's tree (scratch folder; 2 threads; p22's views): no overflow; WNS -337.7 ps before repair and -64.5 ps after (e38c -254.9 ps) from the falling-edge return flops into the scan_out ports; hold +3.7 ps SS and -39.1 ps FF (llr inputs into llr_ingress); 36 input hold cells; 586 hold buffers
p23b,2026-12-23,99fdb70+,ldpc_part,eco,,,,,,,,closure ECO with the repairs on the global routes' wires (flow/eco.tcl; 6 threads): its detailed route was killed by the kernel out of memory 2.5 minutes into its first pass (25 GB) beside sign-off run p22s and trial x45; nothing saved
p23c,2026-12-23,99fdb70+,ldpc_part,eco,-0.0252,-0.2917,-0.0005,,0,13561,102985,p23b rerun on 14 threads with the machine to itself: before -57.4 ps on its own extraction and -50.4 ps on the global routes; 3 clock buffers routed inside the incremental session; repair_design 17 buffers for 11 slew misses; setup repair 10 buffers removed 14 inserted 73 resized 3 clones; hold repair leaves u_sequencer/shift_active at -4.4 ps (ctl_decode; RSZ-0064); 418 nets touched (their wires taken off by the incremental global route); detailed route 2577 then 113 3 1 1 0 violations (about 40 minutes with pin access; 37 GB); after it on extracted wires WNS -25.2 ps (TNS -291.7 ps) from u_sequencer/record_write_word[1] into the west check memory (an estimate: typical-only memory view); hold -0.5 ps at FF; 17 pins over 320 ps of slew (scan_en tree and u_rotator; the u_west link nets mended)
p23d,2026-12-23,d55f3dd,ldpc_part,finish,-0.1522,-0.890,-0.0005,,0,27110,583433,finished p23c with fill (cells and area include the fill) and its views one corner a session; the flow's own report reads -152.2 ps from scan_en into clock gates as before (sign-off holds scan_en in func); layout picture runs/ldpc_part_route_p23.png
p23s,2026-12-23,d55f3dd,ldpc_part,signoff,-0.0252,-0.289,-0.0005,,0 (DRC pass),13354,,whole sign-off of p23d with --record (64 min at -j 11): SIGNOFF FAIL with 25 checks passing (clocks now pass: port registers within 44.4 ps of their mean and no clock pin over 60 ps; IR 0.474%; DRC; LVS; routing; gatesim; equiv; rtl; crossings and the rest as in p22s); fails slack (setup -25.2 ps func SS on 32 endpoints from u_sequencer/record_write_word[1] into the west check memory's wd_in[115]; an estimate: typical-only memory view; hold -0.5 ps at FF in every mode on 1 endpoint u_west/coupled_sum[505]/SI) and electrical (11/4/6 pins over 320 ps at SS/TT/FF; worst 328.9 ps at u_rotator/place8343/A at SS and 340.2 ps at scan_en_tree_1_31/A at FF)
e39a,2026-12-23,d55f3dd,ldpc_engine,cts,-0.0761,-6.17,-0.0511,,,,,engine tree through make on p23's views with the multiplexer branches delayed (placement e38a held: make -o): partitions -11.3 to +14.2 ps about the engine's mean of 1124.7 ps at SS; 494 hold buffers; hold -13.8 ps SS and -51.1 ps FF on the llr inputs
e39b,2026-12-23,d55f3dd,ldpc_engine,global_route,-0.0508,-3.68,-0.0524,0,,4991,45604,engine global route of e39a (3 threads): no overflow; WNS -381.4 ps before repair and -50.8 ps after (e38c -254.9 ps) from the falling-edge return flops into the scan_out ports; hold -39.3 ps SS and -52.4 ps FF on llr_valid and llr_last into llr_ingress (115 input hold cells; the rest left by setup); 510 hold buffers; not routed in detail
p24a,2026-12-23,275191d,ldpc_part,trim,0.0100,0.0,0.0040,,0,13561,102987,first trim run on p23c's routed database (14 threads; about 60 min with its detailed route at 37 GB): 2 nets slowed by their wire (the scan enable tree's net11525 and u_rotator/net8288) split by a buffer halfway and routed again (136 2 7 1 1 0 violations); 3 rounds of flavour-only setup repair read -25.2 to +2.4/+3.8/+10.0 ps on extracted wires; no pin over 300 ps at SS or FF; 9 hold swaps (hold +8.4 ps SS and +4.0 ps FF); NOT USABLE: the session's global router took the wires off the 270 nets of the swapped cells, and one setup swap turned hold cell hold18085 (HB4xp67) into a BUFx4; mended in commit 6f15b44 (flow/trim_apply.tcl), not yet rerun
p24b,2026-12-23,275191d,ldpc_part,finish,-0.0982,-0.219,-0.0262,,,27110,583417,finished p24a and wrote its views; NOT USABLE: its extraction holds 96876 nets against p23's 97144 (270 nets without a wire), so a clock net lost 40 fF and scan paths read hold -26.2 ps at FF (g_lane[15].u_lane/record_new[0]/SI; p23's wires give +12.5 ps on the same path); build/ldpc_part/final.* and views/ in the build folder come from it and must be rebuilt
x46,2026-12-23,6f15b44,ldpc_engine,analysis,,,,,,,,scratch sessions on e39b's global route: registers on port paths within 44.4 ps of the mean at SS for llr, dec and scan_out; the AHB port registers (clk_fabric) 953-959 ps at SS; llr_valid into llr_ingress/beat_q[2] misses setup by 40.0 ps at SS and hold by 52.4 ps at FF: the input's reference register (u_decision_egress) and the capture register share the tree only to the core multiplexer, and 5% OCV on about 1.1 ns of insertion delay costs about 118 ps at SS with no reconvergence credit (the reference is another register), which leaves no window between the setup budget and the hold need on paths with logic ahead of the register
