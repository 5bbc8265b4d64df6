Design review
=============

The architecture plan was reviewed by readers who had no part in it, each
working concrete cases through the plan. Every finding below was checked
against the plan and the kit files and changed the plan or the
specification as stated. Rows 1 to 12 come from the first review, rows 13 to
17 from a second reading of the plan, rows 18 to 20 from the derivation
of the specification's slot timing, and rows 21 and 22 from the model and
the partition's first simulations. The last column gives the test or run
that covers the row and its result so far.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by, result
   * - 1
     - A coupled state column crosses two registered boundaries: read in the column owner at cycle 0, v2c at the row owner's check node at 5, c2v_new back at the add at 10, next subtract at 12 to 13 against the required 9.
     - serious
     - Message pins cross the boundary inside pipeline stages; the partition port budgets split those cycles.
     - Turnaround assertion in ``hazard_unit`` and the message schedule assertions in ``link_west`` and ``link_east``, compiled into every bench run: none fired, and all 11 runs pass in the sign-off bench of the engine and of the partition (commit 43a1edc). Flat timing in func at SS and FF on the first finished layouts (run f01, engine e22 with four copies of partition p17f): fails, -307.9 ps at SS on ``llr_ingress`` into ``u_part0``'s west link and -871.3 ps on ``scan_in`` under the bound between the clocks (run record r11); not repeated on later partitions.
   * - 2
     - A coupled request that takes an issue slot in the column owner's stream waits on its hazard unit for a row that needs it, so both partitions deadlock at the first pass.
     - serious
     - One static schedule, the same in every partition, reserves the state read slot of rows 1 and 3 for the west neighbour; stalls depend only on the schedule.
     - Bench watchdog (40,000 core cycles) in every run, the lockstep assertion in ``window_ctrl``, the schedule assertions on every received message in ``link_west`` and ``link_east``, and the chain-end checks in ``llr_ingress`` and ``decision_egress``: none fired, and all 11 runs pass at both levels.
   * - 3
     - Records of one shift need a read and a write of the same single-port check memory, so records take up to 3r cycles and the slot holds less than one pass.
     - serious
     - Records and posteriors share the 52 shift beats; the write-behind buffer keeps a macro's reads and writes in different cycles.
     - Bench run +test=workload: passes at both levels, cycles_per_position 116 against the bench's limit of 120.
   * - 4
     - Reading ``v2c_fifo`` in write order adds an edge dc + 5 cycles after its read, so the turnaround is dc + 8.
     - moderate
     - Add order in the schedule ROM with the state edge first, ``v2c_fifo`` read by address, state edge's v2c from the check-node register, one state column per row as its last edge.
     - Turnaround assertion as in row 1: did not fire in any run. ``model/ldpc_code.py`` (``make code``): code tables pass.
   * - 5
     - The chain's ends do not match the partitions' stream rates, and columns arrive in the rotation of their last access, so decisions leave scrambled.
     - moderate
     - Ingress prefetch, egress buffering, each column's rotation in the link tag, undone in the egress.
     - Bench runs +test=workload and noisy compare every decision beat with the model, starve and backpressure with the transmitted codewords: pass at both levels (32, 246, 20 and 20 positions, none differing).
   * - 6
     - With 1 ns steps at TT, phase 4 rises 6.0 ns after phase 0 at SS and misses the next rising edge of phase 0.
     - serious
     - Delay line sized for 1.0 ns at TT; the return is captured on the falling edge of phase 0; ``clk_test`` has a 50% duty cycle.
     - Scan shift simulation through every chain (``scripts/scan_shift_sim.sh``) on the placed partition: 0 mismatches over 118,288 bits (8 patterns). A timed load, capture and unload with SS and FF cell delays passed on the trial clock-tree database p09 (run record r08). On the partition's final netlist (run p17f) the timed load, capture and unload passes with SS and with FF cell delays (0 mismatches over 27,233 bits each, runs p17s and p17t), and on the final netlists of run p20c (runs t01 and t02) and of the signed-off partition p25 (runs t03 and t04), with the same figures. The partition's whole sign-off run p25s passes setup and hold in shift at SS, TT and FF. Shift timing of the routed engine through the partition's views (sign-off run s02): setup passes (+566 ps at SS, +1,620 ps at FF) and hold misses by 474 ps at SS and 360 ps at FF on the path from the reset synchronizer's flop, where a top scan segment ends, into its lockup latch. The rebuilt engine's whole sign-off (run s05): shift setup misses by 80.5 ps at SS on the return path from ``u_part3``'s scan outputs and shift hold by 278.8 ps from the fabric reset synchronizer's first stage into the next scan flop. Flat shift timing on the finished layouts misses setup by 3.4 ns at SS from ``scan_en`` (run f02; 2.6 ns in run f01), not yet read further. The return window on the synthesized engine is checked by ``make phase-spacing`` (row 16).
   * - 7
     - Delayed pulses are still in the line when ``scan_en`` changes, so some levels shift one bit more than others.
     - serious
     - An ICG admits ``clk_test`` to the line only in shift; ``scan_en`` changes only after two test cycles with the clock held low.
     - The timed load, capture and unload of row 6 (run record r08) ran on the partition only. The engine's ``test_clock_unit`` is not in that run, so delayed pulses at a mode change are not covered yet.
   * - 8
     - After a core reset the unreset memories still hold four old positions, which are decoded against new ones and leave at ``dec_``.
     - serious
     - A valid bit for each position, reset to empty and carried in the link tag; the egress drops empty positions.
     - Bench run +test=core_reset: passes at both levels. After a core reset in mid-traffic the 19 positions that leave match the model with an empty position in place of the cut one, and no stale position leaves. Four-state check (``scripts/run_xcheck.sh``): passes, with no unknown control output in 400 cycles after a power-on reset. It drives no traffic, so it does not reach old positions.
   * - 9
     - A write waiting on the fabric-to-core handshake when ``rst_core_n`` asserts is performed after the release; a fabric reset alone makes the core see a new request.
     - serious
     - Each reset is synchronized into both domains; both halves of the handshake are held in reset while either is; core registers answer ERROR during a core reset.
     - Bench runs +test=core_reset and fabric_reset (each reset in an AHB wait state and an access in the first cycle after the release, and a fabric reset as a counter clear begins), registers (ERROR while the core is in reset) and capture: pass at both levels.
   * - 10
     - A core reset in the middle of a position misframes every later position, since the demapper was not reset.
     - moderate
     - The ingress discards beats up to the next ``llr_last`` after a core reset and drops, and counts, a position whose ``llr_last`` is not on beat 88.
     - Bench run +test=core_reset, with the reset at LLR beat 1,100 (inside position 12) and decision beat 4: passes at both levels, and the 19 positions after it match the model. Bench run +test=misframe: passes, with 4 misframed positions dropped and counted in ``POS_DROPPED`` and the other 18 equal to the model's.
   * - 11
     - Every macro input has 50 ps of hold at every corner, about five buffers for each of 1,620 inputs.
     - moderate
     - The plan's late macro clock branch is withdrawn by row 15. Hold buffers stay a line of their own in the cell estimate.
     - Partition run p19: 5,147 hold buffers after the tree and 5,760 after the global route's repair (101,583 cells); engine tree run e19: 731 hold buffers.
   * - 12
     - Shift IR was limited only as a sum of two levels, so each level could use 3%.
     - moderate
     - Shift IR shares of 0.75% in the partition and 2.25% in the top.
     - Shift IR script (``make shift-ir``): partition 0.385% (VDD) and 0.362% (VSS) against 0.75% on its routed database, fed at the routed engine's M7 straps (run p17i; estimate, typical-only memory models); engine 0.86% against 2.25% on a placed database (estimate); the engine's run on its routed database had not ended at this record.
   * - 13
     - After a reset the first position is discarded and the next is coupled to it as if its state bits were known zeros; a dropped position pairs its successor with the wrong predecessor.
     - serious
     - An empty position is queued for each discarded or dropped one, and an empty column owner answers v2c = 0, so missing state counts as unknown. The model follows the same rule.
     - Bench runs +test=core_reset (an empty position in place of the cut one), misframe (4 dropped positions) and bist_traffic (window restarted empty): pass at both levels, with every decision beat equal to the model's.
   * - 14
     - With dc = 8 the records need 8,064 bits, at most 256 bits a cycle through one single-port macro, and the slot reaches 126 cycles against 120.
     - serious
     - Seven edges a row (E = 42, 20-bit records, 5 words a row), records interleaved with posteriors in 52 beats; the slot equation with the macro limit is in the specification (116 cycles).
     - Bench run +test=workload: passes at both levels, cycles_per_position 116 as the specification derives (limit 120).
   * - 15
     - A macro clocked 50 ps after the registers that drive it needs its inputs stable until 100 ps, so the plan's late branch doubles the hold fix.
     - moderate
     - Clock the macros about 50 ps before their driving registers, and budget macro-input setup for the shorter cycle (about 839 ps).
     - Partition clock tree run p17: memories clocked 29 to 68 ps ahead of the registers that drive them at SS (mean 43 ps), 5,133 hold buffers. Macro-input setup and hold at the tree are met after repair. Setup WNS over all paths is -1.2 ps, and hold of -18 ps at SS and -21 ps at FF is left on three reset and link paths. On the finished partition of run p19 (``make part-clock-report``, extracted wires) the memories are 30 to 86 ps ahead at SS (mean 55 ps) and 10 to 54 ps at FF.
   * - 16
     - With a 1.25 ns step phase 4 coincides with the next phase 0, and at SS phase 3 is 0.5 ns before it; at FF the steps are 0.73 ns. The tester supply needs 1 ns between edges, which no hold or IR check measures.
     - serious
     - No trim was built. The line is sized for 1.0 ns a step at TT (17 cells in the first step, 18 in the others), and the specification gives the steps at SS and FF. No fixed line gives 1 ns between every pair of edges at all corners.
     - ``make phase-spacing`` on the synthesized engine at SS, TT and FF: passes, with TT steps of 0.977 to 0.998 ns (tolerance 28 ps) and every lockup and return window positive, the smallest being the return hold at FF (49 ps). It refuses the earlier line of 17 cells a step (``tests/cases/test_clock_short_line.v``). The closest edges are 0.54 ns apart at SS and 0.71 ns at FF, so the row stays open. Not repeated at commit 43a1edc.
   * - 17
     - ``reset_sync`` asserts its output asynchronously into synchronous-reset logic, so flops near live ports can go metastable and see the reset in different cycles.
     - serious
     - Both assertion and release of each reset are synchronized in every destination domain.
     - Bench runs +test=core_reset, fabric_reset, registers and capture: pass at both levels. Sign-off's crossings check, which holds ``rst_core_n`` and ``rst_fabric_n`` to the reset scheme: passes on the finished partition (run p19); on the engine's first routed pass (run s01) it fails, not on the resets but on three top scan segments that end on ``clk_fabric`` flops, one of them the first stage of a reset synchronizer. The placement stage now ends each top segment on a ``clk_core`` flop outside any synchronizer, and the floorplan check's segment-end verdict passes on the next floorplan's placement (trial x20, run record r12); the engine's crossings check has not been run again on a routed engine.
   * - 18
     - With six-word records a check macro serves one row's reads and the write of the row two before it, 12 accesses, in a 10-cycle window.
     - serious
     - 20-bit records fill exactly 5 words a row, and the access windows are fixed in the specification (reads in cycles 7k to 7k+4, writes in 7k+5 to 7k+9).
     - Every bench run compares its decisions with the model or the codewords: all 11 pass at both levels (32 positions in the workload run). An own check outside the sign-off bench, ``make window-check`` (``scripts/check_windows.sh``), holds every access of both check memories in each partition to its window, counted in cycles from the phase strobe: decode reads of rows 0 and 1 in cycles 0 to 4 and of row k in 7k to 7k+4, the write of row k-2 in 7k+5 to 7k+9, shift reads in beat order and the write-behind writes while the next row is read (the last row in cycles 51 to 55), and BIST accesses one cycle after the ``bist_`` pins, each at its word and address half, with one requester a macro and cycle. It builds the engine bench on the RTL with ``tb/check_memory_windows.sv`` bound into every ``check_mem`` and runs the bench's 11 tests. Every run ends with BENCH PASS, and together they checked 167,472 reads and 166,880 writes (176,828 in decode phases, 121,680 in shift phases, 35,840 by BIST, and 4 writes already registered when the core reset of the registers run cut the phase), with none outside its window, none missed and no clash. On a copy of the RTL with the decode write strobe one cycle late, ``make window-check-fail`` refuses the design: the workload run stops at decode cycle 19, where macro 0 of ``u_part0`` made no write of row 0 word 0.
   * - 19
     - An empty row owner that sends c2v = 0 still makes the column owner write sat8(sat6(P)), clipping a valid neighbour's state column to 6 bits.
     - serious
     - The tag carries the sender's valid bit, and the column owner suppresses the write when it is low.
     - Every bench run, since the ingress is an empty row owner for ``u_part0``'s state columns, and runs +test=core_reset, misframe and bist_traffic, which queue empty positions: pass at both levels with every decision equal to the model's.
   * - 20
     - Rows that share a transmitted column two rows apart can read it before its write lands, and the hazard unit tracks state columns only.
     - moderate
     - Adjacent rows share no transmitted column, and a column shared two rows apart is added no later than it is read; ``model/ldpc_code.py`` checks both rules.
     - ``model/ldpc_code.py``: code tables pass. Bench run +test=workload compared with the model: passes at both levels.
   * - 21
     - The plan rebuilds the posterior from the 6-bit v2c, P' = sat8(sat6(P - c2v_old) + c2v_new), so belief above 31 LSBs is lost at every update. In the model, noiseless input at +-31 LSBs flipped 66 bits in 1 of 20 positions, and true LLRs at 12 dB flipped 640 bits in 10 of 60.
     - serious
     - The interface requires the demapper to scale a noiseless symbol to about +-24 LSBs, at which the model decodes every position of a clean channel. A wider v2c was rejected because it needs more ``v2c_fifo`` macros than the plan's 68.
     - ``model/ldpc_model.py`` self-test: passes, decoding a noiseless stream at +-24 LSBs in four passes. Every bench case is generated at that scale (``model/gen_cases.py``). The runs at +-28 and +-31 were made once with the model and are not kept as tests.
   * - 22
     - When an empty row owner makes the column owner suppress its coupled write, the column keeps its old contents but the rotation table already holds the new shift, so the next read rotates the column wrongly.
     - serious
     - The column owner restores the rotation saved at the read and cancels the pending bypass when the c2v_old tag shows an empty row owner.
     - Every bench run, since ``u_part0``'s west neighbour is always empty: all 11 pass at both levels.
   * - 23
     - The plan's 45 um west column leaves ``llr_ingress`` a 10 um strip beside the pin edges of its two 64x256 macros, and the 25 um east column stretches the egress (about 2,200 um2 with its 64-lane rotator) into paths 230 um long.
     - serious
     - The west column is 84 um and the east column 60 um, which makes the engine about 857 x 268 um, and each engine memory keeps a 3.24 um band free of cells along its pin edge. The column was 70 um until the engine's first detailed route left 17,243 of its 26,295 markers beside the input memories' pins (run e21). The two input memories stand apart, at the foot and the head of the column, since stacked they met their 1,024 signals between their pin groups (run e26).
     - Engine placement runs e04 to e14 (run record r06): every cell legal, WNS -20.7 ps at SS at global placement. Engine trials with the 84 um column (run record r12): every cell legal at placement and 11 overflows at global route against 66 in run e20 (x20); placed routability-driven, 6,140 detailed-route violations after two passes against 30,316 in run e21 (x23). Rebuilt on the partition's p20 views (run record r15): no global-route overflow, and 3,532 violations after ten detailed-route passes (e26), 3,300 of them in 6 by 20 um between the stacked memories' pin groups; a 10.8 um band left 8,352 global-route overflows (e30); with the memories apart, placement WNS -145.5 ps and no overflow at the first global route (e33, e35). The engine has not been routed in detail with the memories apart.
   * - 24
     - ``window_ctrl``'s flush and the core reset reach the egress across the whole engine and then fan out to its synchronous resets: -797 ps at placement.
     - serious
     - The egress keeps a copy of the flush register, loaded from its next value, and registers the core reset once more, so it enters and leaves reset one cycle after the other units.
     - Bench runs +test=core_reset, bist and bist_traffic: pass at both levels. Engine placement run e14: WNS -20.7 ps at SS on the path into the egress's flush copy, within the stage's goal of -44 ps.
