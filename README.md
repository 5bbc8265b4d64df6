# Cinnamony-LDPC

Cinnamony-LDPC is the window decoder engine of a 100G coherent DSP. The
engine, `ldpc_engine`, decodes a spatially coupled, multi-edge protograph
LDPC code (lifting 64, 22.2% overhead, 6-bit LLRs) over a window of four
positions, one in each of four copies of the hardened partition `ldpc_part`.
It runs layered offset min-sum at 1.125 GHz in ASAP7 and takes one 1,408-bit
position every 116 cycles, about 13.7 Gb/s of coded data.

![ldpc_part signed off (run p25)](runs/ldpc_part_route_p25.png)

The partition `ldpc_part` of run p25, cells coloured by unit: `u_west`
(orange) runs down the west edge in the strip beside the check memory,
where its link inputs' nets reach their logic, and the lanes (green) fill
the east half between the register-file columns. The rebuilt partitions
p26 and p27 give the same figures. The engine e44 on p27's views (its
closure ECO's database, run e44e) is in `runs/ldpc_engine_route_e44.png`:
the four partitions, `llr_ingress` and its memories in the west column,
`decision_egress` (red) in the east column behind a band without cells
along `u_part3`'s east edge.

**The partition is signed off; the engine is not.** The partition was
rebuilt from synthesis on a new machine (run p27) and gave p26's figures
at every stage; its whole sign-off run (p27s) ends in SIGNOFF PASS with
28 checks passing: setup +3.1 ps at SS, hold +4.0 ps at FF, IR 0.474%
against 0.6%, DRC and LVS clean (run records r21, r23). Paths through the
memories and their power rest on typical-only views, so those figures are
estimates. The engine's RTL carries four repairs since its freeze (the
decision stream at a BIST flush, `ahb_hreadyout` in fabric reset and a
core-register read met by a core reset, commit `3c4a04e`; `llr_ready` low
in every cycle in which a core reset or a flush acts, commit `91b9b9b`).
The engine was laid out again (runs e44a to e44h, run record r23) with
its memories on M5 straps of their own and hold cells on the data pins
that the other clock tree reaches. Its GDS is now streamed by a stage of
its own that takes the partition's standard cells as the kit's (run
record r24); the earlier merge drew each of them twice, and DRC and LVS
stopped on that. Its whole sign-off run on that GDS (e44u, at `f61ddac`)
ends in **SIGNOFF OPEN**: 22 checks pass (gate-level simulation of all 24
bench runs, equivalence and crossings among them) and every failing item
is a row of `signoff/pending` with its figure. The engine is not signed
off. It misses setup by 568.5 ps at SS in func from `scan_in` (the
budget of pending row sdc_port_latency), with 663 endpoints in all, the
cross-die paths into `decision_egress` among them; hold by 31.4 ps at FF
in func and 70.2 ps in shift and capture, the AHB outputs' hold by
143.7 ps in shift; 21 pins are over the transition limit; the port
registers spread 108.1 ps against 44.4 ps; DRC finds 4,594 M4.W.3 markers
from the partition's memory straps; LVS traces the engine and finds one
short, `west_going_data[1753]` to `west_going_data[1824]` at `u_part3`'s
east edge, which the routing check reports too; IR is 1.814% on VSS over
`u_part2` against 1.8% (VDD 1.58%).
The partition's figures below come from commit `44e7eec` (runs p26a to
p26e; sign-off runs p26s at `e95d18e` and p26t at `a5d92b1`), the same as
p25's (runs p25a, p25b at `0a5649d`, sign-off run p25s at `6ea0ebb`) and
p27's (run p27 at `40e8737`, sign-off run p27s at `9fc2fc1`), unless a row
names an older run (p23 at `d55f3dd`, p22 at `589246b`, p20 at `380eb71`,
p19 at `4d85705`); the engine's from the runs a row names (e23 to e27 and
s05 at `efcaa7f`; e39b at `d55f3dd`; e40a at `c4c8e69`, e40b and e40c at
`6ea0ebb`, e40d and e40e at `4f7cd96`; e42a to e42f, sign-off run e42s and
f04 at `ce726a2`; e43g to e43k, sign-off run e43s, m01, f05, t08, b02 and
i02 at `a5d92b1`; e44a to e44g at `9fc2fc1`; e44h at `88a6fff`; sign-off
run e44s and f06 at `2f13e4e`; the engine's GDS stage and g01 at
`f354563`; e44u, f07, i03, t09 to t11, b04 and m02 at `f61ddac`; e43a to e43f at the commits their rows name;
scratch runs x54 to x75 at the commits their rows name, x75 with the
GDS stage's script before its commit). p27 was built
at 14 threads and e44 at 10, the counts at which make now runs each
level's layout stages (`PART_FLOW_THREADS`, `ENGINE_FLOW_THREADS`); p27
repeated p26 at 14 threads, and e44 has not been rebuilt at 10 to see it
repeat.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.125 GHz (888.9 ps), setup at SS with 5% OCV and 27 ps | partition p26 (run p26s, the same as p25s): +3.1 ps in func at SS (+83.1 ps at TT, +112.2 ps at FF; paths through the memories are estimates from typical-only views); before the trim, p23s -25.2 ps on 32 endpoints into the west check memory; engine sign-off e44s on p27's views: -568.5 ps in func at SS from `scan_in[41]` (pending row sdc_port_latency), 663 of 10,805 endpoints under zero (38 ns in all), the cross-die paths into `decision_egress` among them, `scan_out` -65.7 ps; at TT -335.6 ps, at FF -197.9 ps; the closure ECO's own extraction read -129.1 ps where the global routes read 0.0 ps (e44e); engine sign-off e43s on p26's views: -624.7 ps in func at SS from `scan_in[41]` into a `clk_fabric` register (pending row sdc_port_latency), 443 of 10,805 endpoints under zero, the worst others the entry lockup latches into `u_part0`'s `scan_in` (-251.7 ps), `u_mbist_ctrl`'s BIST address into `u_part3` (-231.9 ps) and `u_part3`'s links into `decision_egress` (118 endpoints), `scan_out` -73.5 ps; at TT -378.2 ps, at FF -232.0 ps; the closure ECO's own extraction read -142.4 ps where the global routes read -37.5 ps (e43j); e42s: -637.6 ps in func at SS from `scan_in[41]` into a `clk_fabric` register (the `scan_in` budget, pending row sdc_port_latency), 636 of 10,805 endpoints under zero, among them `u_mbist_ctrl`'s BIST registers into `decision_egress` (-160.0 ps in the ECO's own extraction, five repeaters across the die) and `scan_out` -64.8 ps; at TT -401.1 ps, at FF -255.9 ps; the global route had read -55.5 ps (flow's reading); s05 (e27) -595.9 ps in func at SS | sign-off runs p26s, p25s, p23s, e44s, e43s, e42s, s05; runs e44e, e43j, e42c, e42e |
| Hold | not negative at SS and FF with 8 ps | partition p26 and p25 (runs p26s, p25s): +4.0 ps at FF and +16.1 ps at SS in every mode (p27s the same); p23s -0.5 ps at FF on 1 endpoint; engine sign-off e44s: -9.5 ps at TT and -31.4 ps at FF in func (36 endpoints at FF, `u_part0`'s `bist_fail` pins into `u_mbist_ctrl`), -70.2 ps in shift at SS on 11 endpoints (the `clk_fabric`-to-`clk_core` data pins, whose hold cells stopped at their setup guard), `ahb_hrdata` output hold -143.7 ps in shift at SS; engine sign-off e43s: -1.3 ps at SS and -11.8 ps at FF in func (1 and 3 endpoints, `u_part3`'s links into `decision_egress` at FF), -214.9 ps in shift at SS on 36 endpoints, the functional paths from `clk_fabric` registers into `clk_core` synchronizers (`u_ahb_regs/request_q` into `u_request_sync`), which the test clock times as one clock; the scan paths between the two trees now carry hold cells and no longer miss; `ahb_hrdata` output hold -165.5 ps in shift at SS; e42s: -0.1 ps at SS and -1.5 ps at FF in func (one endpoint each), -290.7 ps in shift at SS (the fabric reset synchronizer into `u_mbist_ctrl`'s scan input, 17 endpoints); s05 (e27) -37.7 ps at SS and -51.3 ps at FF in func, -278.8 ps in shift at SS | sign-off runs p26s, p25s, p23s, e43s, e42s, s05 |
| Gate-level simulation | every bench run passes on the netlists from a random power-up state | partition: all 22 runs pass on the synthesized and the final netlist, from three random starts and all ones, once the bench holds the design's assertions off until reset; engine: all 24 runs pass on the synthesized and the final netlist of e43 (e43s; e42s the same, e27's 22 before) | sign-off runs p20s, e43s, e42s, s05 |
| Throughput | one position per 120 cycles | 116 cycles | bench workload run |
| Bench | every decision equal to the model | engine: all 12 runs pass, among them the checks of the decision stream at a BIST flush, `ahb_hreadyout` in fabric reset, a core-register read met by a core reset and the core reset swept against a position's last beat with `llr_valid` held high (runs x64, e43s; on the earlier `llr_ingress` the sweep fails with 15 errors, run x63); partition: all 11 runs pass (sign-off run p26s) | runs x63, x64 at `91b9b9b`, sign-off runs e43s, p26s |
| Coverage | 90% of lines and branches | engine 100% lines, 99.4% branches (runs x65, e43s); partition 100%, 99.6% | `signoff --only coverage`, runs x65 at `91b9b9b`, e43s |
| Mutants | 26 of 30 and 14 of 20 caught | engine 28 of 30 and 18 of 20 (runs x65, e43s), partition 28 of 30 and 20 of 20 | `signoff --only mutants`, runs x65 at `91b9b9b`, e43s |
| Partition utilization | 53% | 53.3% after placement, 56.5% after the tree and routing | run p20 |
| Partition shape | about 1.3:1, links west and east | core 163.1 x 214.9 um (1.32) | run p17 |
| SLVT share | at most 32% of cells | final netlists: partition p26 23.2% of 95,884 cells, engine e43 18.0% of 29,429, engine with four partitions 22.9% of 412,965 | `make vt-mix`, run m01 |
| Scan chains | at most 1,000 flops, within 5% | 64 chains of 208 to 209 flops a partition segment, 886 a whole chain | run p17 |
| Engine channels | at most 12 um, 33 um for the keep-out | 11.664, 32.832, 11.664 um | engine floorplan |
| Shift phases | 1.0 ns a step at TT | 0.977 to 0.998 ns at TT, 1.46 to 1.49 ns at SS, 0.71 to 0.73 ns at FF, synthesized netlist (estimate) | `make phase-spacing` |
| Size | about 128,000 cells, 68 macros | 4 x 93,321 + 43,168 cells placed, 68 macros; 4 x 101,712 + 45,316 routed; final netlists without taps and fill 4 x 95,884 + 29,429 | runs p20, e23, e25, m01 |
| Partition clock tree | memories about 50 ps ahead of their registers; port registers within 5% of the period (44.4 ps) of their mean | p25 (run p25s): clocks pass at every corner, register skew 65.9 ps, port-register spread 32.2 ps, clock slew 40.6 ps; p23 (run p23s): sign-off's clocks pass at every corner (port-register spread and clock slew; p22s: 2 of 4,636 port registers 49.1 ps from their mean and 2 clock pins at 113.8 ps); p19: memories 30.0 to 85.8 ps ahead at SS (mean 55.0 ps), register skew 116.1 ps at SS and 81.9 ps at FF on extracted wires, 5,760 hold buffers, port registers 71.0 ps from their mean in sign-off; p20a: memories 28.8 to 67.1 ps ahead (mean 46.6 ps), port registers -22.5 to +24.1 ps about their mean at SS and -17.2 to +21.2 ps at FF on placement parasitics, 5,349 hold buffers; on the finished layout sign-off's port-register spread passes at every corner, and its clock slew fails at one pin (83.7 ps against 60 ps at TT) | sign-off run p25s; runs p19, p20a, sign-off run p20s, `make part-clock-report` (run p19) |
| Partition routing | M1 to M6, no violation | p25a: the trim's two split nets routed again to 0 violations (66 min for the stage, 39.3 GB peak), sign-off routing, DRC and LVS pass (p25s); p19: 197 overflows at global route, above the check memories' corners, no violation after 12 detailed-route passes (74 minutes, 36 GB), sign-off LVS passes; p20b: 293 overflows at global route (170 over the west check memory's north edge), 0 violations after 10 detailed-route passes (48,993, 11,731, 10,268, 1,058, 297, 106, 29, 8, 8, 0; 127 minutes on 12 threads, 35.4 GB peak) | runs p25a, p25s, p19, p20b, p20c |
| Engine clock tree | balanced against the partitions' insertion delay from their views | e44 on p27's views: engine mean 757.9 ps at SS and 417.6 ps at FF, partitions -4.9 to +20.5 ps about it at SS (e44b); sign-off e44s: port registers 108.1 ps from their mean at SS in func (107 of 332), the reset synchronizers up to 570.6 ps in shift; e43 on p26's views with the mode multiplexers put back after the tree build: engine mean 770.8 ps at SS and 425.2 ps at FF, partitions -1.6 to +7.2 ps about it at SS (e43g); sign-off e43s: port registers 102.3 ps from their mean at SS in func (66 of 331, the `scan_out` return flops), the reset synchronizers up to 617.1 ps from the mean in shift; held in place through the tree build the multiplexer gave 1,010 ps and 144 ps of spread in `decision_egress` (e43d); e42 on p26's views (insertion 392.9 ps at SS) with the mode multiplexers' buffers: engine mean 729.9 ps at SS, partitions -5.5 to +13.0 ps about it (e42b); sign-off e42s: port registers 97.5 ps from their mean at SS (the 64 `scan_out` return flops; s05 459.8 ps, 115 of 345), fabric reset synchronizer 469.6 ps from the mean in shift; on p25's views (insertion 392.9 ps at SS) with the port trunks rebuilt: engine mean 806.5 ps at SS (e39a 1,124.7 ps), partitions -10.6 to +17.4 ps about it at SS and +39.1 to +74.3 ps at FF (e40b); on p20's views (insertion 413.5 ps at SS, 277.3 ps at FF): partitions -4.5 to +11.2 ps about the engine's mean at SS, +34.7 to +56.2 ps at FF (e24); with the input memories apart, -3.4 to +8.3 ps at SS before the tree stage's repair and +21.9 to +33.6 ps after it (e34); memories 47.8 to 56.8 ps ahead of their registers (e34; e24 50.5 to 87.5 ps, and 190 ps for the decision memories in e27's final timing, whose branch buffers stood 173 um away); sign-off: port registers up to 459.8 ps from their mean (115 of 345 over 44.4 ps), clock slew 89.3 ps at TT | runs e44b, e43g, e43d, e42b, e40b, e24, e34, sign-off runs e43s, e42s, s05 |
| Engine routing | M1 to M7, no violation | e44: no overflow at global route; detailed route 15,736 to 2 violations (about 50 min on 10 threads beside other runs), one short of `west_going_data[1753]` on M6 at `u_part3`'s east edge, which the closure ECO's route leaves (e44d, e44e); e43: no overflow at global route; detailed route 15,520 to 10 violations over ten passes (about 34 min on 8 threads), all on one link net at `u_part3`'s east edge beside the decision memories; the closure ECO's route leaves 5 on that net, one of them a short that sign-off's LVS reports (e43i, e43j, e43s); e42: no overflow at global route; detailed route 13,054 to 135 violations over ten passes (33 min on 8 threads, 17.1 GB), none at `u_part3`'s west edge; the closure ECO's route leaves 17 at `u_part3`'s east edge, 3.2 um from the decision memories' pin edges, 3 of them shorts that sign-off's LVS reports; e40c: no overflow at global route on p25's views; e40d: 13,150, 2,884, 2,066, 278, 98, 44, 40, 36, 36, 36 violations over ten passes (about 72 min on 12 threads), the 36 left at `u_part3`'s west edge on `west_going_data` nets; e25: no overflow at global route; detailed route ten passes: 18,791, 7,592, 7,383, 4,703, 4,311, 4,111, 4,055, 3,798, 3,702, 3,532 violations (3 h 22 min on 14 threads, 20.4 GB), 3,300 of them in 6 by 20 um beside the input memories' pin edges (run record r15); a 10.8 um band: 8,352 global-route overflows (e30); input memories apart: no overflow at global route (WNS -37.6 ps after repair), and a detailed route (e36, 12 threads) at 13,205, 3,326 and 2,324 violations after its first three passes (e26: 18,791, 7,592, 7,383), still running when this record was written | runs e44c to e44e, e43h to e43j, e42c to e42e, e40c, e40d, e25, e26, e30, e35, e36 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS on p27 (p27s: 28 checks, the same figures, 58 min at -j 4) and on p26 (p26t: 28 checks pass with the engine's current bench, 23 min at -j 10; p26s: 27 checks, 31 min at -j 6) with the same figures as p25; before the trim stage p23s failed slack and electrical | sign-off runs p27s, p26t, p26s, p25s, p23s |
| Engine sign-off | SIGNOFF PASS | e44 with its GDS streamed anew (e44u, 2 h 18 min at -j 12 beside other runs): SIGNOFF OPEN, 22 checks pass, and routing, IR, DRC, LVS, slack, clocks and electrical fail on items that each stand in `signoff/pending`; e44s on the earlier GDS ended in SIGNOFF FAIL on the pending list of its start (slack, clocks, electrical, DRC and LVS); SIGNOFF FAIL on e43 (21 checks pass; routing, IR, DRC, LVS, slack, clocks, electrical and levels fail; about 79 min at -j 8); levels failed because the partition's run predates the `llr_ingress` change, which the partition's bench also reads, and the partition's sign-off run again on the same layout (p26t, SIGNOFF PASS) and the levels check then passes on its own (x70); on e42 22 passed (e42s), on e27 21 (s05) | sign-off runs e44u, e44s, e43s, e42s, s05 |
| Shift IR | 0.75% in the partition, 2.25% in the engine | on p27 and e44 (run i03): partition 0.124% (VDD) and 0.143% (VSS), engine with four partitions 0.874% (VDD) and 1.031% (VSS) in 146.6 mW; on the finished layouts of run i02: partition p26 0.124% (VDD) and 0.143% (VSS) in 34.7 mW; engine e43 with four partitions 0.874% (VDD) and 1.030% (VSS) in 146.6 mW; estimates, typical-only memory models; earlier partition p20c 0.153% and 0.189% (i01) | `make shift-ir`, runs i03, i02, i01 |
| Flat timing | no negative slack in func, shift and capture at SS and FF | engine e44 with p27 (runs f06, f07, the same): func setup -640.1 ps at SS and -232.6 ps at FF from `scan_in[41]`, hold +5.6 ps at SS and -42.0 ps at FF; shift setup -1.87 ns at SS, hold -2.85 ns at SS and -1.47 ns at FF; capture hold -150.2 ps at SS and -103.5 ps at FF, at the `ahb_hrdata` and `ahb_hreadyout` output ports; engine e43 with p26 (run f05): func setup -664.2 ps at SS and -245.0 ps at FF from `scan_in[41]`, hold -1.3 ps at SS and -23.7 ps at FF; shift setup -1.77 ns at SS, hold -2.84 ns at SS and -1.46 ns at FF; capture hold -214.9 ps at SS and -171.2 ps at FF; engine e42 with p26 (run f04): func setup -700.2 ps at SS and -288.9 ps at FF from `scan_in[41]`, hold -0.1 ps at SS and -1.5 ps at FF; shift setup -1.61 ns at SS from `scan_en`, hold -2.71 ns at SS and -1.38 ns at FF; capture hold -290.7 ps at SS; engine e40e with p25 (run f03): func setup -840.1 ps at SS and -375.0 ps at FF from `scan_in[41]` into a `clk_fabric` register (the `scan_in` budget), hold -18.9 ps at FF; shift setup -1.78 ns at SS from `scan_en`, hold -2.78 ns at SS and -1.41 ns at FF; capture setup passes, hold -253.1 ps at SS; e27 with p20c (run f02): func setup -595.5 ps at SS | `make flat-timing`, runs f06, f05, f04, f03, f02 |
| Memory BIST | a March run on the final netlists over all 68 macros, failing on a stuck bit | passes on p27's netlist and on e44's with four copies of p27's (b04, b03), on e43's netlist with four copies of p26's (b02) and on e27's with four of p20c's (b01); a stuck bit in every macro of each kind sets every macro's fail bit | `make bist-netlist-engine`, runs b04, b03, b02, b01 |
| Functional IR | 0.6% in the partition, 1.8% in the engine | partition 0.474% (3.32 mV; p27s, p26s, p25s, p23s, p22s); engine e44 1.58% on VDD (11.1 mV) with the memories' own straps and 1.814% on VSS (12.7 mV over `u_part2`), e44s; engine e43 1.905% (VDD, 13.3 mV at a decision memory) and 1.814% (VSS, 12.7 mV over `u_part2`); engine e42 1.91% (VDD, at a decision memory) and 7.56% (VSS, at a lockup latch under `u_part1` whose row lost its straps to the grid's halo, run x58); e27 1.90% and 1.97%; all estimates from typical-only memory models | sign-off runs p26s, p25s, e43s, e42s, s05 |
| Transition | 320 ps | partition p26 and p25 (runs p26s, p25s): electrical passes at every corner (p23s: 11 pins over at SS, worst 340.2 ps at FF); engine sign-off e44s: 21 pins over at SS, 9 at TT, 10 at FF, worst 458.7 ps at a wire buffer on the scan wire into an entry lockup latch, leaf buffers of the core tree up to 349.8 ps at FF; engine sign-off e43s: 13 pins over at SS, 5 at TT and FF, worst 356.6 ps at a `decision_egress` scan input (the flow's extraction read 8); e42s: 123 pins over at SS, 65 at TT, 51 at FF, worst 686.5 ps at the D pin of the lockup latch between `u_part0` and `u_part1` on chain 23 (the engine's global route e42c read one pin over, at 326.7 ps); s05: 41 pins over at SS (worst 2.237 ns at a lockup latch's D) | sign-off runs p26s, p25s, p23s, e43s, e42s, s05; run e42c |
| DRC, LVS | the kit's deck clean; every pin on its net | partition DRC (0 violations) and LVS pass (p27s, p26s, p25s, p23s, p22s, p20s); engine e44 with its GDS streamed anew (g01, e44u): DRC 4,594 M4.W.3 markers over `u_part0`'s check memories (the partition's memory straps' V4 arrays with 96 nm of M4), LVS traces and finds 1 short, `west_going_data[1753]` to `west_going_data[1824]` at `u_part3`'s east edge; on the earlier GDS, which drew the partition's standard cells twice, DRC also found 50 M6.AUX.3 markers and LVS stopped before tracing (e44s); engine e43: DRC 4,364 M4.W.3 markers over `u_part0`'s check memories (the deck ran on 465 of 2,322 windows), LVS 1 short at `u_part3`'s east edge (e43s); e42: DRC 4,578 M4.W.3 markers there, LVS 3 shorts (e42s); engine DRC fails on the router's violations beside the input memories and on 4,894 M4.W.3 markers at the partition's VIA45 enclosures over its check memories (not reported by the partition's own run), LVS on 56 shorts in the same spot (e27) | sign-off runs p26s, p25s, e43s, e42s, s05 |

## Status

Closed: the specification, interface and design review table; the model,
the RTL of both levels, frozen at `c2f56f0` (later changes, each for a
named run or fault: the LLR pin registers of commit `c4c8e69` for run x46,
the engine repairs of commit `3c4a04e` to `decision_egress` and
`ahb_regs`, and `llr_ready` at a core reset or flush in commit
`91b9b9b`), and the self-checking bench with coverage over 90%; the
partition's outline derived from the frozen RTL's areas; constraints in
func, shift and capture at both levels (`signoff --early` passes sdc,
constrained and exceptions); both levels' flows through global placement
within the stage's timing goal, with the partition's floorplan check; the
partition's layout rebuilt from synthesis (runs p26 and p27, the same at
every stage) through its closure ECO and trim stage to GDS, hand-off files
and views, and its whole sign-off run (p26s, p27s, SIGNOFF PASS); the four-state reset
check; the test clock's delay line and its spacing check; mutants above
both bars; clean written netlists (no port-named internal nets and no
instance named after a net).

Open, each listed in `signoff/pending` where a check measures it:

- The engine is not signed off (sign-off run e44u, SIGNOFF OPEN; run
  records r23, r24). It fails on setup in func at every corner (-568.5 ps
  at SS from `scan_in[41]`, the budget of pending row sdc_port_latency,
  and 663 endpoints in all at SS, among them the cross-die paths from
  `window_ctrl` and `u_mbist_ctrl` into `decision_egress`; `scan_out`
  -65.7 ps), on hold at TT and FF in func (-31.4 ps at FF, `u_part0`'s
  `bist_fail` pins into `u_mbist_ctrl`), in shift and capture (-70.2 ps
  at SS on the `clk_fabric`-to-`clk_core` data pins whose hold cells
  stopped at their setup guard) and on the AHB outputs in the test modes
  (-143.7 ps), on 21 pins over 320 ps (worst 458.7 ps on a scan wire into
  an entry lockup latch), on the port registers' spread (108.1 ps at SS
  in func; the reset synchronizers 570.6 ps in shift), on DRC (4,594
  M4.W.3 markers over `u_part0`'s check memories from the partition's
  memory straps, which the partition's own run, drawing other windows,
  does not report) and on LVS (1 short). IR fails on VSS at 1.814% over
  `u_part2` (VDD passes at 1.58%, e43s 1.905%). The detailed route leaves
  one short of `west_going_data[1753]` at `u_part3`'s east edge, which
  sign-off's routing check reports as 2 Short markers and 1 short, and
  LVS as its short.
  Each failing item stands in `signoff/pending` under its sign-off key
  with its figure. The closure ECO's extraction reads -129.1 ps where the
  global routes read 0.0 ps (e44e; e43 -142.4 against -37.5 ps); refitting
  the wire values from e42 changed no layer by more than 2.5% (run x61),
  so the gap does not come from them.
- The trim stage is defined for the engine but out of its chain: its
  detailed route of the 18 nets it split went over the whole die (12
  minutes for 90% of its first pass, 724 violations; run e44g).
- On the engine's final netlist the flat timing fails in every mode (run
  f06: func setup -640.1 ps at SS from `scan_in[41]`, hold -42.0 ps at FF;
  shift hold -2.85 ns at SS; capture hold -150.2 ps at SS at the AHB
  output ports); `make signoff` goes on past it as the open row
  flat_timing.
- When `rst_fabric_n` falls while a transfer is in a wait state,
  `ahb_hreadyout` stays low until the fabric domain's synchronized reset
  acts, up to three `clk_fabric` edges; only with no transfer waiting is it
  high from the fall on. A path from the pin to the output would cross the
  reset scheme and miss the port's budget (run record r21).
- The flow times the top scan segments' wires into the entry lockup latches
  in func, where sign-off holds them, and drops the setup check of the
  scan paths between the two mode trees, which sign-off times in shift
  only.
- The partition p27 was built from synthesis while `flow/power_grid.tcl`,
  `flow/global_route.tcl`, `flow/trim.tcl` and `flow/finish.tcl` changed
  in branches and comments that act on the engine only (`flow/finish.tcl`
  no longer streams the engine's GDS, and streams the partition's as
  before); `flow/power_grid.tcl`
  and `flow/global_route.tcl` changed after its grid and global route
  stages had run. make compares their content, so a make on p27's build
  folder reruns those stages of the partition; a clean `make signoff`
  runs them all on the present scripts.
- The engine's `scan_in` budget counts from a register's clock arrival,
  which the bound between the clocks does not take back; sign-off refuses
  taking scan_in as asynchronous in func.
- The 1 ns phase spacing holds only at TT: a fixed delay line gives 0.54 ns
  between the closest edges at SS and 0.71 ns at FF.
- Both levels are about three times the plan's cell count.

The own checks on layouts run outside CI: the scan shift simulation and
the BIST run on the netlists (`make scan-sim-part`, `scan-sim-engine`,
`bist-netlist`, run record r08), shift IR (`make shift-ir`), flat timing
(`make flat-timing`) and the floorplan and scan check (`make part-check`,
`engine-check`), each refusing a bad input (`scan-sim-part-fail`,
`bist-netlist-fail`, `shift-ir-fail`, `flat-timing-fail`,
`part-check-wrong`; the engine check's segment-end verdict fails on run
e18's placement, run record r12). On the signed-off partition p26 the
load, capture and unload pass and BIST passes on its final netlist (run
t05), and on p25, whose figures p26 repeats, they pass with SS and with FF
cell delays (runs t03, t04; p20c's in runs t01, t02); the shift simulation
that feeds shift IR passes (run i01); BIST passes on the engine's final
netlist e27 with four copies of p20c's (run b01). On the engine's final
netlist e43 with four copies of p26's the load, capture and unload pass
through all 64 chains of 56,730 flops (run t08: 0 mismatches over 276,313
bits, 44 minutes of simulation; e42's in run t07), and BIST passes on it
with every stuck-bit case caught (run b02). On e44's final netlist with
four copies of p27's the load, capture and unload pass (run t11: 0
mismatches over 276,184 bits, 4,273 s of simulation against the
script's 4,800 s limit, beside other runs; run t09, beside the engine's
sign-off, stopped at the limit), shift IR passes (run i03) and BIST
passes with every stuck-bit case caught (runs b03, b04). `make -k signoff` runs both levels' whole
sign-off and these checks on finished layouts; flat timing, whose
failure is the row flat_timing of `signoff/pending`, prints OPEN there and
the run goes on, as sign-off does with its listed items.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It checks the code tables and the generated files, runs the model's
self-test, the four-state reset check and the check memories' access
window check, shows each own check failing on
its bad input, runs `signoff run --only lock,design,bench,coverage,mutants`
at both levels, takes the partition from a clean build through global
placement with the floorplan check, runs `signoff run --early` on the
placed partition and on the engine's synthesized netlist, and checks the
test clock's phase spacing. It takes about an hour on 8 threads.

`make part-final` takes the partition through its clock tree, routing
and finishing stages to its hand-off files (GDS, DEF, netlist, SPEF, SDC);
the closure ECO stage runs alone with `make $PWD/build/ldpc_part/5_3_eco.odb`
and the trim after it with `make $PWD/build/ldpc_part/5_4_trim.odb`, and `make part-views` writes its LEF and one Liberty view a
corner from them, each corner in a session of its own. `make engine-place`
takes the engine through global placement with those views, and `make
engine-final` through its clock tree, global route round the partitions,
detailed route (at most ten passes), closure ECO and finishing stage to
its hand-off files; the engine's GDS, with the partition's GDS streamed
in, is a stage of its own, which fails when `ldpc_part` or a cell below
it differs from the partition's GDS (`make engine-gds-fail` shows it
failing on a partition GDS with one shape added). `make
vt-mix` measures the SLVT share of both final netlists and of the engine
with four partitions, as part of `make signoff`.
Each stage reruns when the content of its inputs changes. A full pass
needs about 36 GB of memory for the partition's detailed route: run one
detailed route at a time.

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
and GNU make. `.ci/run` installs the Debian packages that are missing.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, constraints, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | behavioural models of the memory macros |
| `model/` | code tables, bit-accurate reference model, case generator |
| `tb/` | engine testbench, memory fault package, four-state reset check |
| `tests/cases/` | bench inputs and expected outputs, bad inputs of the checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and OpenROAD stages |
| `scripts/` | schedule generator, own checks, layout picture |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | table of runs, records of the runs that decided something, layout pictures, and each level's sign-off figures (`signoff.csv`, written by `signoff run --record`) |
