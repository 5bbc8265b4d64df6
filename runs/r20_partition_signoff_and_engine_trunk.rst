The partition signed off, the LLR pin registers and the engine's clock trunks (p25, x47, e40)
==============================================================================================

Partition: the mended trim and its sign-off
-------------------------------------------

The trim stage, which now applies its swaps without a router
(``flow/trim_apply.tcl``), ran through make on p23c's routed database
(p25a, 66 minutes on 14 threads, detailed route peak 39.3 GB). It split
the same two nets as p24a and routed them to 0 violations, and applied 47
swaps with no net left unwired before or after. The finished layout
(p25b) extracts 97,146 nets, p23's 97,144 and the two split nets, so no
wire was lost this time.

::

   FIGURE trim setup_round 1 wns_ps 2.4 undone 1
   FIGURE trim setup_round 3 wns_ps 10.0 undone 0
   FIGURE trim wns_ps 10.0 tns_ps 0.0 hold_SS_ps 8.4 hold_FF_ps 4.0 hold_tns_ps 0.0
   FIGURE trim applied_swaps 47 unwired_nets 0

Its whole sign-off run (p25s, about 62 minutes at ``-j 11``) ends in
``SIGNOFF PASS ldpc_part: 27 passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - p23s
     - p25s
   * - setup, func, SS
     - -25.2 ps
     - +3.1 ps
   * - hold, FF
     - -0.5 ps
     - +4.0 ps
   * - pins over 320 ps (SS, TT, FF)
     - 11, 4, 6
     - 0, 0, 0
   * - IR
     - 0.474%
     - 0.474%
   * - verdict
     - FAIL (25 pass)
     - PASS (27 pass)

Setup in sign-off is 6.9 ps below the stage's own reading on the same
extraction. The memories' paths and power rest on typical-only views, so
the slack through them and the IR drop are estimates.

Engine: LLR pins and clock trunks
---------------------------------

Run x46 showed that ``llr_valid`` and ``llr_last`` have no window between
setup at SS and hold at FF through ``llr_ingress``'s framing logic. The
pins are now registered ahead of that logic (commit ``c4c8e69``). The
registers load only while ``llr_ready`` is high, which now says that the
framing logic takes the held beat in that cycle, so one beat more than
before is taken when the second buffer fills and waits at the pins. The
engine bench, coverage, mutants, the four-state check and the memory
window check pass on it.

The engine's tree from each clock port had been built out to the copies
that the tree builder made of the clock multiplexers beside far groups of
registers. Once the copies were merged back, that tree still climbed the
channel between ``u_part1`` and ``u_part2`` to the top of the die and came
back down to the multiplexers in the south strip (about 260 ps at SS in
front of every register and partition). ``flow/engine_cts.tcl`` now takes
out the buffers between each port and its multiplexers after the merge,
and ``repair_clock_nets`` buffers the short way. A scratch tree on e38a's
placement (x47) and the rebuilt engine on p25's views (e40a to e40c) read:

.. list-table::
   :header-rows: 1

   * - Figure
     - e39a/e39b
     - x47
     - e40b/e40c
   * - engine mean clock arrival, SS
     - 1,124.7 ps
     - 800.3 ps
     - 806.5 ps
   * - engine mean clock arrival, FF
     - 625.8 ps
     - 431.5 ps
     - 430.2 ps
   * - setup after the tree's repair
     - -76.1 ps
     - -76.0 ps
     - -18.5 ps
   * - hold after the tree's repair, SS / FF
     - -13.8 / -51.1 ps
     - +12.8 / +10.0 ps
     - +10.8 / +10.0 ps
   * - setup at global route
     - -50.8 ps
     -
     - -24.0 ps
   * - llr inputs at global route, setup SS / hold FF
     - -40.0 / -52.4 ps
     -
     - +26.7 / +2.6 ps
   * - scan_out at global route, setup SS
     - -53.2 ps
     -
     - -18.3 ps

x47 still had the old ``llr_ingress``, so its setup is e39a's. On e40c the
worst path is ``u_decision_egress/cycle_q[2]`` into ``u_answer_gate``'s
enable. ``scan_out`` leaves from falling-edge return flops whose clock
arrives 825.5 ps late against the reference's 760.7 ps early, and the
flop's clock-to-output and the port buffer take another 148 ps.

Left open
---------

The engine's global route reports pins over the transition limit on
chain 35's entry latch D (1.72 ns, a top segment that returns from the
east column to its latch beside ``u_part0``), on the mode multiplexers'
select inverters (up to 545 ps, also on x47's tree) and on six leaf
clock buffers of the register tree (up to 365 ps). The detailed route
(e40d) ran ten passes in about 72 minutes on 12 threads (13,150, 2,884,
2,066, 278, 98, 44, 40, 36, 36, 36 violations). The 36 left all stand at
``u_part3``'s west edge on ``west_going_data`` nets: spacing to the
partition's own pins and obstructions on M4 and M6, and 7 shorts of 7 by
32 nm to VSS on M6 just outside its outline. ``u_part1``'s west edge, on a
channel of the same width, has none, and all four partitions are in R0.
The engine's VSS strap on M5 at x 632.58 to 632.70 um runs the die's full
height 0.18 um west of ``u_part3``'s outline, in its pins' access zone, while
the VDD strap beside it is cut at the partition (run x48). With straps every
5.4 um no other partition has one that close outside its edge.
The finished layout (e40e) reads -575.1 ps in the flow's report into
chain 35's entry lockup latch: a BUFx24 drives 176 fF of wire from the east
column to the latch beside ``u_part0``, with no repeater on it. The engine
finish takes the routed database without the closure ECO.

The load, capture and unload on p25's final netlist pass with SS and with
FF cell delays (runs t03 and t04: 0 mismatches over 27,233 bits each, and
no unknown bit after capture).
