Sign-off items on the pending list, and the engine laid out again (p27, x71 to x73, e44)
========================================================================================

The pending list
----------------

``signoff/pending`` carried the engine's misses in rows of the project's
own keys (``ldpc_engine_layout`` and others), which sign-off does not
match against its items, so ``make signoff`` ended in SIGNOFF FAIL on
items that the list did not cover. The engine's misses now stand in rows
keyed ``ldpc_engine:CHECK:ITEM``, each with its figure, so that a run
whose every failure is listed ends in SIGNOFF OPEN; the rows are written
from the sign-off run of the layout that ``make`` builds now (e44s). The
project's own rows (``flat_timing``, ``sdc_port_latency`` and the others)
stay for the checks that sign-off does not make.

``make signoff`` also runs the project's own checks after the two
sign-off runs. Flat timing fails on every engine so far; it is now run
through a step that goes on when its failure (status 1) has its row in
``signoff/pending``, as sign-off's OPEN verdict does, and stops when the
row is missing or the check could not run (any other status).
``make checks-fail`` sees that step stop on both bad inputs.

The partition rebuilt
---------------------

The build folder was gone on this machine. The partition was rebuilt
from synthesis at 14 threads (p27) and gave p26's figures at every stage,
in 2 h 51 min against p26's 1 h 45 min; its sign-off (p27s) passes with
28 checks and p26t's figures.

The engine's changes
--------------------

Each comes from a miss of e43s:

- **Memory straps.** The engine's memories took their M4 power pins from
  the core's M5 straps, 0.12 um wide at 5.4 um, and a decision memory
  dropped 1.905% on VDD against 1.8%. They now have straps of their own,
  0.12 um at 2.7 um: 3,088 vias onto their pins against 1,528 (scratch run
  x72). The partition's straps, 0.312 um wide, were tried first: their
  five-cut V4 arrays take the pins' full 96 nm of M4, an even multiple of
  M4's 24 nm, which is what rule M4.W.3 flags; the partition has 4,482 of
  them over its memories, and these are the 4,364 M4.W.3 markers that
  e43s read over ``u_part0``'s check memories. The narrow straps take vias
  with 24 nm of M4.
- **Hold cells on data crossings.** e43s read hold -214.9 ps on 36
  endpoints in shift: functional paths from ``clk_fabric`` registers into
  ``clk_core`` registers, which in the test modes hang from one clock. The
  global route now gives each data pin that a flop of the other tree
  reaches through logic (68 pins: the AHB core read-data and read-data
  registers, the request and acknowledge synchronizers, ``count_clear``
  and ``bist_request``) hold cells as it does the scan crossings, while
  its func setup slack stays over 100 ps.
- **Trim.** The partition's trim stage (flavour swaps on extracted wires,
  a buffer on a net slowed by its wire) now runs on the engine's closure
  ECO too, for its 13 pins over the transition limit (all scan inputs in
  ``decision_egress``) and its func hold at FF.
