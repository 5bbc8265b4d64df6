The engine's GDS streamed anew, and the sign-off of e44 on its pending rows (x75, g01, e44u, f07, i03, t09 to t11, b04, m02)
============================================================================================================================

The engine's GDS
----------------

The finishing stage streamed the engine's GDS with the flow's
``def2stream.py``, reading the kit's cell layouts and then the
partition's GDS into one layout. KLayout adds the shapes of a cell that
it reads to the cell of the same name that it already holds, and the
partition's GDS carries its own copies of the kit's cells, so every
standard cell that the partition uses was drawn twice in the engine's
GDS (``SDFHx1_ASAP7_75t_L`` with 598 shapes against the kit's 299, read
from e44h's GDS in scratch run x75). Sign-off's DRC and LVS then found
``ldpc_part`` not drawn as in its library (items ``gds/cells``) and LVS
traced nothing.

The engine's GDS is now a stage of its own (``flow/stream_gds.py``,
run from ``flow/backend.mk``): the DEF's cells are emptied and marked as
still to be drawn, the kit's cells are read into them, and the
partition's GDS is read with KLayout's ``SkipNewCell`` resolution, so
that its standard cells give way to the kit's (no longer empty) while
``ldpc_part`` and the memories (still empty) take its content. Its via
cells whose names the engine's DEF also uses (10) are renamed apart
first. The stage then compares ``ldpc_part`` and each of the 224 cells
below it, shapes by layer and instances by cell and placement, with the
partition's GDS, and fails on a difference; on e44 none differs.
``make engine-gds-fail`` gives it a partition GDS whose
``SDFHx1_ASAP7_75t_L`` has one shape more, and the stage fails on that
cell (layer 20/0, 7 shapes against 8). The partition's GDS is still
streamed by the finishing stage as before.

The layout stages now run at a fixed thread count a level (14 for the
partition, 10 for the engine; ``PART_FLOW_THREADS`` and
``ENGINE_FLOW_THREADS``), the counts that p27 and e44 were built with, so
that a clean ``make`` builds the layouts that ``signoff/pending``
describes; ``THREADS`` and ``FLOW_THREADS`` no longer change them.

DRC and LVS on the new GDS (g01)
--------------------------------

``signoff run --only drc,lvs`` on e44 with the new GDS (-j 6; DRC
4,051 s, LVS 1,132 s):

- LVS traces the engine: one short, ``west_going_data[1753]`` to
  ``west_going_data[1824]``, the short that the routing check reports at
  ``u_part3``'s east edge; every other item passes.
- DRC: 4,594 M4.W.3 markers, as e44s (the partition's memory straps);
  ``gds/cells`` and the 50 M6.AUX.3 markers of e44s no longer fail.

The pending rows ``lvs:gds/cells``, ``lvs:run``, ``drc:gds/cells`` and
``drc:rule/M6.AUX.3`` were removed, since sign-off fails a row under
which nothing fails, and ``lvs:shorts`` added.

The whole sign-off (e44u)
-------------------------

``signoff run signoff/ldpc_engine.toml -j 12 --record`` on e44 with the
new GDS and the rows above, beside the own checks below (2 h 18 min):
**SIGNOFF OPEN**, 22 checks passing. Open, each item under its row:
routing (2 Short markers and 1 short at ``u_part3``'s east edge), IR
(VSS 1.8141%), DRC (M4.W.3), LVS (1 short), slack, clocks and electrical.
The timing, clock, transition and IR figures are e44s's; the figures
that ``--record`` wrote to ``runs/signoff.csv`` are unchanged. No limit
was eased and no check removed. Excerpt of its report (the verdict and
the failing items of routing, IR, DRC and LVS)::

    SIGNOFF OPEN ldpc_engine (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    routing rules/Short/M6: 2: inst:u_part3 and west_going_data[1753] at 796.978 128.528 um, west_going_data[1753] and west_going_data[1824] at 797.044 128.528 um
    routing shorts: 1 shorts: west_going_data[1753] to west_going_data[1824] on M6 at 796.944 128.528 um
    ir drop/VSS: 1.8141 % (at most 1.8), 12.7 mV at u_part2 (539.136, 140.913)
    drc rule/M4.W.3: 4594 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    lvs shorts: 1 shorts: west_going_data[1753] to west_going_data[1824]

The project's own checks of ``make signoff`` (f07, i03, t09 to t11, b04, m02)
----------------------------------------------------------------------------

Run with make on the same build, beside the sign-off runs:

- ``make flat-timing-open`` (f07): f06's figures; fails in every mode and
  goes on as the open row ``flat_timing``.
- ``make shift-ir`` (i03): partition 0.124% (VDD) and 0.143% (VSS)
  against 0.75%; engine with four partitions 0.874% and 1.031% in
  146.6 mW against 2.25%; pass (estimates: typical-only memory models).
- ``make scan-sim-part`` (t10): 0 mismatches over 118,957 bits; pass.
- ``make scan-sim-engine``: the first run (t09), beside the sign-off and
  shift IR's simulation, stopped at the script's 4,800 s limit; run
  again (t11) beside the clean-clone CI it passed, 0 mismatches over
  276,184 bits, in 4,273 s of simulation. Unloaded it took 2,591 s on
  e42 (t07). ``make signoff`` runs it after the sign-off runs, one step
  at a time; run beside other heavy work it can miss its limit.
- ``make bist-netlist`` (b04): passes at both levels; every stuck-bit
  case sets the fail bits.
- ``make vt-mix`` (m02): SLVT 22.9% of the engine with four partitions
  against 32%; pass.

So every step of ``make signoff`` has run on the present build: the
partition's sign-off (p27s, SIGNOFF PASS, on the same partition layout),
the engine's (e44u, SIGNOFF OPEN) and the own checks above, which pass
or, for flat timing, fail on their row. They were run one by one and
side by side, not as one ``make signoff``.
