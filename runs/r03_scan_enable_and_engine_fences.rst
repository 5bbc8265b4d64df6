Scan-enable tree and the engine's fences
========================================

Run p03 lost 1,510 ps in the partition because ``repair_design`` buffered
``scan_en`` as a chain. The engine's first placement (e01) was stopped after
its repair inserted 48,619 buffers. Both causes lay in the flow.

Partition
---------

``scan_en`` reaches 12,284 scan-enable pins and is timed in func, since the
flow SDC leaves it free. ``repair_design`` drove it through a daisy chain of
38 BUFx16; ``set_max_fanout 32`` still chained it (-624 ps in a trial). The
scan stage now builds a buffer tree by location for every non-clock net with
more than 256 sinks (leaves of at most 24 sinks on BUFx6f, branches of at
most 16 on BUFx12f), keeps it ``dont_touch`` through global placement and
releases it afterwards. The port buffers moved from BUFx2 to BUFx4f because
the long link inputs were slow.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Cells
     - Utilization
   * - p03, chain
     - -1,510.3 ps
     - -5.9 us
     - 90,356
     - 52.7%
   * - p04, tree and BUFx4f ports
     - -123.3 ps
     - -12.6 ns
     - 93,035
     - 53.2%

The scan-enable tree meets timing by 47.6 ps. p04's worst paths:

.. code-block:: text

   u_east/east_out_data[305] -> scan_out[0]        -123.3 ps  chain ends on a link flop 100 um from the pin
   west_in_data[304] -> u_west/west_out_data[300]   -89.1 ps  logic after the port inside a 302 ps budget
   u_west/west_out_data[*] -> west_out_data[*]      -87 to -70 ps  flop drives an inverter and the port

These need the chains restitched after placement, a func budget for
``scan_out`` that the specification does not yet fix, and output flops that
drive only their port.

Engine
------

Scan insertion rebuilds every flop, and the rebuilt flops belonged to no
fence, so all 3,192 engine scan flops were placed away from their units, and
repair buffers on nets inside the fences landed outside them. With the flops
returned to their fences and new cells joined to the fence of their
neighbours, the repair's buffers fell from 48,619 (15,758 nets) to 1,459
(639 nets).

Detailed placement then fails:

.. code-block:: text

   [ERROR DPL-0017] cannot place instance u_llr_ingress/carry_q\[39\]$_DFFE_PP_.
   Detailed placement failed on the following 915 instances (fences removed)

The west column is 45 um wide and its two 64x256 memories (MY, pins facing
east) take 33 um of it, so ``llr_ingress``'s 6,457 cells crowd into the 10 um
strip beside the memory pins. Without the fences and with a larger
displacement the legalizer placed them but left taps overlapping. The
column needs to be wider, or the memories turned so that the logic has room
in front of their pins; the engine has no placed database yet.
