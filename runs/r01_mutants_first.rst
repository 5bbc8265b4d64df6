Mutants on the first passing bench
==================================

The first run of the mutant check on both levels, on the RTL of commit
6aa16f7 and the bench of the same commit, with ``-j 3``:

.. code-block:: text

   ldpc_engine  FAIL  mutants  all: 66.667 % (at least 85), 20 of 30 caught
                               control: passed
   ldpc_part    FAIL  mutants  all: 76.667 % (at least 85), 23 of 30 caught
                               control: passed

The engine run took 1,230 s and the partition run 426 s.

Cause
-----

Of the 17 survivors in the two draws over all modules, 11 sit in the
datapath: a single bit of one lane's check-node compare, of a record
register, of the shift stream or of the egress's saturation. The decoder
corrects such a small disturbance, so at an SNR where most positions decode
the decisions do not change. Four sit in logic that only the test modes use
(the clock muxes, the delay line and the test-mode reset path), which a
functional bench never selects. One is the clear of the sticky BIST fail
bits, which no run sees set because every macro model is good, and one is a
clock gate's test enable.

Fix
---

The bench gets runs that make these observable instead of changing the
design: a long run at low SNR where many positions fail to decode and every
message matters, a functional run in capture mode on ``clk_test``, a BIST run
with a stuck bit in the macro models (set from a bench package), and a
fabric reset during a core register write. With those runs, on the RTL of
about 07:30 (the partition's timing changes were in progress, so the draws
moved a little), the same check gave:

.. code-block:: text

   ldpc_engine  mutants  all: 28 of 30 caught   control: 18 of 20 caught
   ldpc_part    mutants  all: 28 of 30 caught   control: 20 of 20 caught

The bench's 11 runs take 7.05 s of simulation together. The clean-clone CI
run on commit 37b8206, with the RTL of that commit, drew again:

.. code-block:: text

   ldpc_engine  mutants  all: 28 of 30 caught   control: 19 of 20 caught
   ldpc_part    mutants  all: 28 of 30 caught   control: 18 of 20 caught

Survivors left: two engine mutants act only in shift mode (a delay cell and
the shift decode), where the RTL's partition scan outputs are constant; one
moves ``u_part3``'s outgoing record address, which the egress discards; one
holds an add-busy flag while no add runs; a partition mutant clips a coupled
v2c at -23 instead of -31, which no stream from 4.0 to 6.0 dB showed; and a
lane clock gate forced on costs only power. Three engine catches rest on one
to five differing positions of the noisy stream, so a similar mutant is
likely, not certain, to be caught.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - ``ldpc_engine``
     - all
     - 20 of 30
     - 28 of 30
   * - ``ldpc_engine``
     - control
     - 17 of 20
     - 18 of 20
   * - ``ldpc_part``
     - all
     - 23 of 30
     - 28 of 30
   * - ``ldpc_part``
     - control
     - 18 of 20
     - 20 of 20
