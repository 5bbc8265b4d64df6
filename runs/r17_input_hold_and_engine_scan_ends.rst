Input-port hold cells in the partition, and the engine's scan ends (p22, e37)
=============================================================================

The build folder was gone again on a new machine, so the partition was
built from synthesis once more (``make THREADS=12``, global route and
detailed route at 14 threads). Its placement and tree (p22a, p22b) came
out exactly as p21a and p21b.

Partition: delay cells on input ports' first registers
------------------------------------------------------

After the global route's hold repair of p21c, the only hold misses were
service inputs into their first registers (run record r16): ``rst_n``
into ``pipeline_rst_n`` at -39.1 ps at SS, whose register is clocked 76 ps
after the mean arrival that the port delays count from, and ``bist_en``,
``ctl_decode`` and ``ctl_shift`` at -6 to -12 ps. ``repair_timing -hold``
leaves them. The global-route stage (``flow/global_route.tcl``,
``mend_input_hold``) now puts an ``HB2xp67`` delay cell on the register's
own D pin for every endpoint within 10 ps of a hold miss whose path starts
at an input port, where that endpoint has at least 50 ps of setup slack
at SS, in up to four rounds.

Two tries stopped before the third ran (runs x40, x41): a timing query,
and then the legalizer's moves, inside ``global_route -start_incremental``
made the parasitics estimator reroute the new nets without leave to
overflow (GRT-0232), and the next query stopped on EST-0104. The cells are
now inserted before the incremental route opens and only the legalizer
runs inside it, as the stage does after its own repairs.

.. code-block:: text

   p21c  FIGURE grt wns_ps -56.8 tns_ps -236.5 hold_SS_ps -39.1 hold_FF_ps -25.5   190 overflows
   p22c  FIGURE input_hold_cells 39
   p22c  FIGURE grt wns_ps -61.1 tns_ps -523.9 hold_SS_ps 8.0 hold_FF_ps -9.8      183 overflows

Among the 39 cells, in two rounds (34 and 5): six behind ``rst_n`` (``pipeline_rst_n``
at -37.5 ps before), two behind ``bist_en`` (``u_mbist/test_read`` at
-12.3 ps), seven behind ``ctl_shift`` into ``u_sequencer`` (-5.8 to
+3.8 ps), six behind ``bist_addr`` and ``bist_write``, four link-input
registers of ``u_west`` and 14 first scan flops behind ``scan_in``, these
last within the 10 ps margin but not missing. The one endpoint left is ``ctl_decode`` into
``u_sequencer/shift_active``, -9.8 ps at FF: its setup slack is 23.9 ps, so
a delay cell would move the miss to setup. Setup is 4.3 ps worse than
p21c's at the worst endpoint (``west_in_data[13]`` into
``u_west/west_out_data[12]``, not touched by the cells) and its TNS is
-523.9 ps against -236.5 ps; the repair's own path choices differ between
the two runs, and the link-input paths still set the figure. Fourteen pins
are over the 320 ps transition limit, all on ``u_west``'s link input nets
(worst 440 ps).

Engine: the scan chains' ends
-----------------------------

On the engine's sign-off run s05, the top segments of chains 33, 38 and 40
ended on ``decision_egress`` flops about 580 um from their entry latches
(2.2 ns of transition), and the return flops took ``u_part3``'s
``scan_out`` pins across the die in a half cycle (-595.9 ps in func at SS),
since the latches stayed where the scan stage's rough placement left them
and the return flops were placed by their fan-out. The engine's placement
now reads ``flow/ldpc_engine/scan_ends.tcl``, which no partition stage
reads: each lockup latch is held beside the partition ``scan_in`` pin that
it drives and each return flop beside the ``u_part3`` ``scan_out`` pin that
it reads, through global placement; each top segment is ordered from its
``scan_in`` port out and back towards its entry latch, ending on its flop
nearest that latch that may end a segment.

Both engine runs used early views of the placed partition p22a
(``PART_VIEW_SOURCE=3_2_place``), 4 threads:

.. code-block:: text

   e33   FIGURE place wns_ps -145.5                          (p20's views, run record r15)
   e37a  FIGURE scan_ends latches 256 return_flops 64
   e37a  FIGURE place wns_ps -97.8 tns_ps -15530.7           scan_out ports -85.4 ps
   e37b  FIGURE scan_ends segment_end_to_latch_um before 660.8 after 660.8 over_100um before 59 after 58
   e37b  FIGURE place wns_ps -39.7 tns_ps -1208.7            43,103 cells

With the return flops beside ``u_part3``, the half-cycle paths into them
left the list of misses, but the paths from them to the ``scan_out``
ports in the middle of the south edge missed by 85 ps (e37a). The
``scan_out`` ports now stand under ``u_part3`` (``flow/pin_place.tcl``),
and e37b's misses are all inside ``decision_egress``.

The reordering changes little: 43 of the 64 top segments hold only flops
of the east column (``decision_egress``), so they return 630 to 830 um to
their entry latch beside ``u_part0`` whatever their order. That leg is
set by the chain order that the specification gives (top segment first,
then ``u_part0``); it is a buffered wire in the south strip, and whether
the repair buffers it within the transition limit is judged at the
engine's global route, which has not been run on this change.

A tree on these early views (run x42) is meaningless: the views of an
untreed partition give 7.75 ns of insertion delay at SS, and the stage
stopped on DPL-0033 with four macro tap buffers unplaced. The engine's
tree needs the routed partition's views.

The input-port delay cells and the engine's scan ends stay. The partition
went on to its detailed route from p22c.

Detailed route, finish and sign-off's timing group (p22d, p22e, p22t)
-------------------------------------------------------------------

The detailed route (14 threads) ended with no violation after nine passes
(47,703, 11,709, 10,303, 1,052, 184, 56, 9, 9, 0), 99.7 minutes of
routing at 36.7 GB; the finishing stage filled, extracted and wrote the
GDS, the hand-off files and the views, one corner a session.

``signoff run signoff/ldpc_part.toml --only timing`` on the finished
partition (run p22t; a partial run, not a sign-off):

.. code-block:: text

   parasitics  pass
   corners     pass
   slack       setup func SS -63.8 ps, west_in_data[65] to u_west/west_out_data[60]
               (63 of 28,341 endpoints, -0.774 ns in all; p20s -126.3 ps, 859, -16.6 ns)
               hold FF -3.3 ps in every mode, u_west/g_slot[3].low[35] to
               u_west/coupled_sum[50]/SI (5 endpoints; p20s -32.0 ps on bist_en)
   electrical  32 pins over the 320 ps transition limit at SS, 14 at TT, 15 at FF,
               worst u_west/_13049_/A1 399 ps (p20s 84, 30, 27; worst 626 ps)
   clocks      port registers: 2 of 4,636 over 5% of the period from their mean at SS
               in func (49.1 ps against 44.4 ps, u_west/coupled_sum[98]); clock slew
               113.8 ps against 60 ps at TT on 2 pins (u_west/west_out_data[364]/CLK)
   sdc, constrained, exceptions  pass

The group took 36 minutes at ``-j 12``. The rest of the sign-off (the
function, logic, layout, decks and project groups) was not run on p22 in
this pass.

Decision
--------

p22 stands as the partition's layout to sign off: against p20s its setup
miss is halved and confined to 63 link-input and register endpoints, the
service inputs' hold misses are gone, and the transition misses fell from
84 to 32 pins. What is left is on ``u_west``'s link inputs and a few of
its clock pins; the closure ECO on the routed database is the next step,
then the whole sign-off run and the engine on p22's views.
