Power-up assertions and the partition's port-register clocks
===========================================================

Run p19's sign-off left the partition's gate-level simulation failing
from a random power-up state and its port registers' clocks spread wider
than sign-off's 5% of the period. This pass rebuilt the partition from
its synthesis on a new machine (run p20, commit 38fcbc3 and later) with
both changed.

Gate-level simulation from a random power-up state (g01)
--------------------------------------------------------

Sign-off's gatesim starts each bench run from random values in every
register, memory and uninitialised bench variable. In run p19 all 22 runs
failed from their second seed, on the synthesized netlist as on the final
one. The same bench on the RTL in Verilator with random power-up values
(``+verilator+rand+reset+2``, seeds 1 to 5) shows the cause: every
failing run stops at 0 ns, in design assertions that read registers
before any reset has acted.

.. code-block:: text

   workload rr2 s2: [0.0 ns] window_ctrl.sv:206: partition pass counts disagree
   workload rr2 s4: [0.0 ns] llr_ingress.sv:501: shift announced with no position queued

No run failed after reset, so the RTL's reset is complete for what the
bench observes; the assertions judged the power-up state, which sign-off
says not to judge. The bench now turns the design's assertions off at
0 ns and on once ``power_on`` has held both resets for 12 fabric cycles.
All 66 runs (11 tests, five random seeds and all ones) then pass on the
RTL, as does sign-off's bench item, which starts from zeros, and sign-off's gatesim on the partition's synthesized
netlist passes all 11 runs from each of its four starts (three random
seeds and all ones, 44 runs). The RTL is unchanged.

Port-register clocks (p20a)
---------------------------

Sign-off holds the registers on port paths within 44.4 ps of their mean
clock arrival at every corner; p19 had 71.0 ps at SS. An own report of
the tree stage's database (placement parasitics, the same tree as p19's)
put the port registers at -36.0 to +70.4 ps about their mean at SS, with
31 of 4,510 outside 40 ps. The late ones were link port registers behind
the answer and output clock gates, each a line of about 388 registers
along a link edge, and of those the ones behind the slow-pin buffers that
the stage added in p19: a buffer behind a leaf made its registers 30 to
40 ps later than their neighbours.

Two changes to the tree stage (``flow/macro_clock.tcl``):

* a register whose clock pin sees more than 50 ps at SS now gets a twin of
  its leaf buffer, fed from the same net, instead of a buffer behind the
  leaf, so it keeps its level of the tree;
* each clock gate whose port registers' mean lies more than 12 ps from the
  mean of all port registers is fed from a tap buffer on the tree net
  whose arrival brings it back (13 gates moved).

.. code-block:: text

   before  port registers -36.0 to +70.4 ps about their mean at SS
   p20a    FIGURE cts port_clock_ps mean 380.4 low -22.5 high 24.1 registers 4510
   p20a    own report at FF: -17.2 to +21.2 ps
   p20a    FIGURE cts wns_ps -0.2 tns_ps -0.2 hold_SS_ps -8.8 hold_FF_ps -20.4

Global route (p20b)
-------------------

.. code-block:: text

   p19   FIGURE grt overflow 197   wns_ps -82.7
   p20b  FIGURE grt overflow 293   wns_ps -72.3 hold_FF_ps -38.6

170 of the 293 overflows lie over the west check memory's north edge
(x 0 to 40 um, y 40 to 50 um), where the input buffers of the link pins
beside that memory reach logic north of it; horizontal routes over the
memory have M6 only. The detailed route's allowance was raised to 300.

The worst paths at global route run from ``west_in_data`` pins into the
``coupled_sum`` registers, behind hold buffers that the repair put on the
shared input net (a BUFx2 driving three loads at 195 ps of slew): the
link inputs' minimum budget of 0% asks hold delay of every input path,
and the setup path pays for it. Two readings for the next pass:

* The port delays count from the mean clock arrival of all registers
  (``at_mean_arrival``), 414 ps at SS on this database, while the port
  registers now centre on their own mean of 380 ps. The link inputs thus
  lose about 34 ps of their budget; the taps should aim the port
  registers at the mean of all registers, which also keeps them within
  sign-off's spread.
* The flow reads the SDC before the global route's parasitics, so the
  reference register of the port delays is chosen on unloaded wires. On
  p20b it changes the reference by 3.3 ps and the WNS from -81.7 to
  -78.4 ps (own check): not worth a change.

Detailed route and finish (p20c)
--------------------------------

.. code-block:: text

   p20c  violations by pass: 48993 11731 10268 1058 297 106 29 8 8 0
   p20c  127 minutes on 12 threads, 35.4 GB peak
   p20c  FIGURE final wns_ps -217.6 tns_ps -20460.4 hold_SS_ps -11.8 hold_FF_ps -25.5

Pin access took 8 minutes and the first three passes 32, 36 and 29
minutes, the first beside the clean-clone make test (p19 needed 74 minutes
for all twelve); the markers of the third pass stood in the core north of
the west check memory (x 40 to 80 um, y 110 to 160 um), mostly M2 and M3
end-of-line keep-out. The fourth pass brought them from 10,268 to 1,058.

An own report of the finished database at SS alone on its SPEF, with the
scan enable free as in the flow, reads WNS -133.0 ps (TNS -19.9 ns). The
worst paths run from ``west_in_data`` pins into ``coupled_sum`` and
``west_out_data`` registers:

.. code-block:: text

   west_in_data[79] (in)                               740.0
   input8199/Y (BUFx4f, 10 loads, 64.9 fF, 266.7 ps)   795.5
   u_west/_12606_/A  wire 172.8 ps, slew 551.4 ps      968.3
   ... four MAJx2 and an XNOR2
   u_west/coupled_sum[109]/D                          1340.5   slack -133.0

The input buffer of a link pin drives its lanes' subtract and add across
about 100 um of wire. The west edge is walled by memories: the check
memory (x 6.9 to 40.2 um, y 2.2 to 49.0 um) and the posterior memories
(x 6.9 to 15.3 um from y 51.8 um up), so a link pin's net reaches its
logic through the 6.9 um strip or over a memory, where the detailed
route detours. The global route's repair saw shorter wires. This, not
the port registers' clocks, is what keeps the link inputs from their
budget; the next pass has to bring the link logic to its pins (memories
off the link edges, or a buffer for each input beside its pin with the
net over the memory on M5 and M6) before the closure ECO can finish it.

Sign-off (p20s)
---------------

``signoff run signoff/ldpc_part.toml -j 14 --record`` on the finished
database, 66 minutes:

.. code-block:: text

   FAIL  electrical   1 of 19   slew/func/SS: 84 pins over; worst u_west/g_quarter[2].units[79]/D 0.6258 ns
                                capacitance/func/SS: u_rotator/_16083_/Y 23.56 fF (at most 23.04)
   FAIL  slack       43 of 54   setup/func/SS: -0.12633 ns, west_in_data[79] to u_west/coupled_sum[109]/D; 859 of 28341
                                output_setup/func/SS: -0.031995 ns, u_west/west_out_data[29] to west_out_data[29]
                                hold/func/FF: -0.032045 ns, bist_en to u_mbist/test_read/D; 9 of 28341
   FAIL  clocks      12 of 15   slew/func/TT: 83.693 ps (at most 60), u_west/west_out_data[330]/CLK; 1 of 13343
   PASS  gatesim     22 of 22   PASS  ir   2 of 2 (0.47% VDD, 0.39% VSS)   PASS  drc, lvs, routing, equiv, rtl
   SIGNOFF FAIL ldpc_part (not signed off): 24 passed; failed: slack, clocks, electrical

Against p19 the port-register spread and the gate-level simulation now
pass; setup is as far off (-126.3 against -127.6 ps) with more endpoints
(859 against 633), since the link inputs' nets are the cause and this
pass did not touch them. The run wrote the partition's figures to
``runs/signoff.csv``.
