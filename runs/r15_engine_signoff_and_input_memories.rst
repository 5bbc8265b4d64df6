The engine's first whole sign-off, the own checks on the finished levels, and the input memories
================================================================================================

This pass ran the whole sign-off on the engine of run e27 (p20's views),
the own scripts on the finished levels (engine e27 with four copies of
partition p20c), and two engine trials on the routing hot spot beside the
input memories. The build folder had survived from the previous pass.

Engine sign-off of e27 (s05)
----------------------------

``signoff run signoff/ldpc_engine.toml -j 8 --record`` on the engine's
finish of run e27 took 3 h 17 min (the routing check alone about 2 h in
tiles). It ends ``SIGNOFF FAIL``: 21 checks pass, among them equivalence,
RTL match, bench, coverage, mutants, gate-level simulation (22 of 22),
crossings, grid, placement, macros, parasitics, corners, power (608.9
mW), constrained, exceptions and sdc. It fails:

.. code-block:: text

   slack       func SS setup -595.9 ps, u_part3/scan_out[47] into the return flop
               u_test_clock_unit/scan_out[47] (falling edge), 805 of 10,602 endpoints
               func SS hold -37.7 ps, scan_in[62] into u_mbist_ctrl/drain_q[0]/SI
               func FF setup -234.6 ps, entry lockup latch of chain 40 into u_part0/scan_in[40]
               func FF hold -51.3 ps, llr_last into u_llr_ingress/beat_q[0]
               shift SS setup -80.5 ps (return flop), hold -278.8 ps from the fabric
               reset synchronizer's first stage into u_mbist_ctrl/fail_map[4]/SI;
               output hold in shift -60.3 ps on ahb_hrdata[5]
   electrical  41 pins over 320 ps at SS, worst 2.237 ns at the D pin of chain 40's
               entry lockup latch; clk_test meets logic with no port buffer
   clocks      port registers up to 459.8 ps from their mean at SS in func
               (u_reset_sync/u_core_core/q, 115 of 345 over 44.4 ps), and in shift and
               capture (150 of 927 over 250 ps); clock slew 89.3 ps against 60 ps at TT
               (47 pins, decision_egress)
   ir          1.90% VDD at the decision memory (807.5, 48.5) and 1.97% VSS at an
               llr_ingress leaf clock buffer between the stacked input memories
               (19.0, 85.3), against 1.8%
   drc         the router's violations beside the input memories (M4 to M7 spacing,
               V4 to V6), and 4,894 markers of M4.W.3 on the M4 enclosures of the
               partition's own VIA45 arrays over its check memories, which the
               partition's own sign-off (p20s) does not report
   lvs         56 shorts, all in the routing hot spot (u_llr_ingress read data)
   routing     the detailed route's 3,532 violations
   levels      the partition's sign-off (p20s) fails

Own checks on the finished levels
---------------------------------

Flat timing (f02, ``make flat-timing``, engine e27 with p20c in each
copy; every loaded driver annotated):

.. code-block:: text

   func SS     setup -595.5 ps (partition check registers through scan_out into the
               return flops)  hold -2.2 ps
   func FF     setup -260.5 ps (entry lockup latch of chain 40 into u_part0)  hold -49.3 ps
   shift SS    setup -3,435 ps, hold -3,632 ps (scan_en into the partitions' clock gates
               and scan flops)
   shift FF    setup -277.7 ps, hold -1,741.6 ps
   capture SS  setup +1,218.7 ps, hold -278.8 ps

The first run (f01, engine e22 with p17f) had func setup -871.3 ps and
hold -131.0 ps at SS.

Memory BIST on the final netlists (b01, ``scripts/bist_netlist_sim.sh``
on e27 with four copies of p20c): passes, 68 macros; the runs with a
stuck bit in every 64x64 and 64x28 macro and in every 64x256 macro set
the fail bits of every macro (BIST_FAIL0 and 1 = 3fff3fff, BIST_FAIL2 =
c). 12 minutes on 3 threads.

Scan shift of the partition's final netlist p20c, one load, capture and
unload with SS and with FF cell delays (t01, t02; delays from the
placement estimate of the final database, as the script writes them): see
the runs table. The untimed shift inside the partition's shift IR run
(i01) compares with 0 mismatches.

The engine's scan simulation was not run: the placement of this pass
rewrote the engine's chain file, so e27's chain order is no longer in the
build folder.

Engine routing hot spot (e28 to e30)
------------------------------------

Of e26's 3,532 detailed-route markers, 3,300 lay in a spot of about 6 by
20 um (x 39 to 45 um, y 70 to 90 um): the first cells east of the 3.24 um
band beside the input memories' pin edges, between the lower memory's
upper pin group and the upper memory's lower one. The memories bring 512
signals each out on M4 (523 pins over 35 um of edge), and the read data
of both meet in the multiplexers between them.

A band of 10.8 um (e28) moved the cells east but not apart: the placement
still packed them at 73% in the bins beside the band near y 80 um, and
the global route (e30) left 8,352 overflows in the rows beside the lower
memory (x 40 to 90 um, y 40 to 80 um), against none in e25. The run was
stopped there.

The layer values were fitted in the same step (below), so e28 to e30's
timing is not comparable with e23 to e25's: tree WNS -163.7 ps, global
route -903.4 ps before repair and -226.4 ps after.

The band is 3.24 um again and the second input memory now stands at the
head of the west column, below the bus corner (y 168.48 um):

.. code-block:: text

   e33 placement   WNS -145.5 ps (TNS -3.8 ns); llr_ingress at up to 56% of 7 um bins,
                   between y 60 and 140 um, none beside the upper memory
   e34 tree        WNS -71.7 ps, hold -0.2 ps at FF, 522 hold buffers; memories 47.8 to
                   56.8 ps ahead of their registers
   e35 global      no overflow (congestion table 0 / 0 / 0); WNS -281.3 ps before repair
   route           and -37.6 ps after (TNS -2.87 ns), hold -11.2 ps at FF, 478 hold
                   buffers, 45,661 cells

The detailed route of e35 (e36, through make, 12 threads) was started at
the end of this pass and was still running when this record was written:

.. code-block:: text

   passes     1        2       3
   e36        13,205   3,326   2,324   (about 20 min a pass)
   e26        18,791   7,592   7,383   (ten passes ended at 3,532)

The first e35 printed "FIGURE grt overflow 8352": with no overflow the
router writes no congestion report, and the stage counted the report that
e30 had left. The stage now removes an earlier report before routing
(commit 628f6ec), and e35 was run again with it (same figures before
repair).

Wire values fitted to the extraction
------------------------------------

``scripts/fit_layer_rc.py`` reads a finished level's DEF (each net's
routed length on each layer, vias counted apart) and its SPEF (each
net's total capacitance and resistance) and fits the values per um by
least squares over the nets of at least 5 um:

.. code-block:: text

   partition p20c (32,550 nets)   C fF/um  (platform)   R ohm/um (platform)
   M2                             0.205    (0.185)      30.6     (46.2)
   M3                             0.184    (0.154)      31.3     (36.3)
   M4                             0.220    (0.189)      17.6     (20.3)
   M5                             0.215    (0.172)      18.3     (19.3)
   M6                             0.224    (0.176)      11.2     (11.9)
   vias 17.4 ohm each; total capacitance 1.21 times the platform's values on
   the same routes
   engine e27 (25,711 nets): total capacitance 1.06 times, M7 0.186 fF/um (0.147)

The denser partition couples more. The fits are committed as
``flow/ldpc_part/layer_rc.tcl`` and ``flow/ldpc_engine/layer_rc.tcl``
and read from the clock tree stage on; ``make layer-rc-fit`` rewrites
them. The partition has not been rebuilt with them.

Memory clock branches
---------------------

The engine's decision memories face u_part3 across a 3.1 um gap, and
the branch buffer beside each clock pin went to the first M5 strap
beyond the edge, which the engine has only west of the partition: 173 um
from the pins (e25), with the branch wire across the partition, 420 ps of
slew at the pins and the memories clocked 190 ps ahead of their
registers in the flow's final timing against the tree's 87.5 ps. Only
straps within 20 um now count (the partition's branch buffers all lie
within 5.4 um); e29's tree put the decision memories 48.4 and 58.6 ps
ahead of their registers.

Noticed
-------

- The top's scan segments for chains 33, 38 and 40 end on decision_egress
  flops in the east column (x about 800 um) while their entry lockup
  latches stand near u_part0 (x about 220 um): the restitch after
  placement chooses the end flops, but the latches stay where the first
  stitch placed them. The D nets cross the die through repair buffers in
  the channels and reach 2.2 ns of transition.
- The return flops on the falling edge of phase 0 take part3's last scan
  flops through its scan_out pins in every mode, and in func this half
  cycle misses by 596 ps at SS; their data matters only in shift.
- After the tree's repair the engine's registers' mean arrival moves about
  25 ps earlier while the partitions' pins stay, so the partitions end 22
  to 36 ps after the engine's mean at SS (e29, e34) against -3 to +8 ps
  before it.
