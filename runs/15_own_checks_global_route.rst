Own checks with the top at global route
========================================

The project's own checks read the strip flat: the top's netlist written from
its global-routed database (``12_top_second_pass.rst``), with parasitics
estimated from its global routes and clock wires on the tree's layer (M7),
and the routed partition's netlist with its extracted parasitics in all eight
places. The views were written by ``scripts/write_views.tcl`` (commit
bc32ad9). The cell, cut-through, clock-insertion and capture-skew checks were
run by ``make checks CHECK_STAGE=global_routed`` with the partition's final
views, and each flat timing session by ``scripts/check_flat_timing.tcl``
called directly in its own session (mode and corner alone), with the same
views.

The partition was the first build of the third pass (commit eff912d, shift
hold repaired on every port, ``13_partition_shift_hold.rst``). The capture
skew of the build that was kept is given at the end.

Figures
-------

.. code-block:: text

   PASS slvt_share: strip, 8 partitions 3.0% of 404972 cells against 28%      (first build)
   FAIL partition_utilization: 60.2% routed against 58%, the outline needs 19 more rows
   PASS cut_through: port 0 8 core cycles from the FIFO read register to xb_data_0 against 9   (each port)
   PASS rx_clk_insertion: port 0 199.9 ps against 350 ps at SS                               (each port)
   PASS rx_clk_skew: port 0 69.6 ps against 80 ps at SS                                      (each port)
   FAIL core_clk_insertion: 829.8 ps against 595 ps at SS
   FAIL core_clk_skew: 156.1 ps against 100 ps at SS
   core_clk    33403     673.7     829.8     156.1  top
   core_clk     5743     700.4     743.1      42.8  u_port_5        (partitions 700.4 to 772.0)
   core_clk        8     673.7     706.6  SRAM clock pins, the latest -33.0 ps ahead of the earliest register

With the clock wires now estimated on M7 rather than at the kit's default
resistance, the strip's core_clk insertion reads 829.8 ps where the tree
stage's views read 1,001.9 ps, and its skew 156.1 ps where they read 168.5 ps.
The top's own registers spread from 673.7 to 829.8 ps.

Flat timing:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - worst paths
   * - func SS
     - -24.1 ps
     - -45.8 ps
     - setup: ``u_reg_chain.down_target`` into ``u_aer.header_log`` of ports 1, 4 and 5 (-24.1, -21.1, -11.5 ps); hold: ``bc_data`` of port 4's partition into ``g_east[4].u_buf_ctrl.park_beat``
   * - func FF
     - +235.4 ps
     - -38.0 ps
     - hold at the top, partitions +2.1 ps
   * - shift SS
     - +943.5 ps
     - -470.6 ps
     - the top's own -1.3 ps; in every partition the D pins of the ``rx_clk`` to ``core_clk`` synchronizers (port 0 -470.6 ps, ports 3 to 7 -122 to -143 ps)
   * - shift FF
     - +970.3 ps
     - -333.3 ps
     - as at SS

Each session also failed ``flat_parasitics``: 555 drivers of the top's
estimated views carry no parasitics.

In functional mode the misses are on the partition boundary: the top's
repair timed these paths against the partition's timing model, and read
setup +2.2 ps and hold +9.6 ps at FF on the same global routes. In shift mode
``scan_clk`` reaches each partition's ``core_clk`` flops through the top's
trunk and leaves, several hundred ps after it reaches the partition's
``rx_clk`` test mux, so the functional D paths from ``rx_clk`` flops to the
``core_clk`` synchronizers miss hold. In that mode every flop's scan enable is
held at 1 and those D pins capture nothing, the same case as the APB bridge's
words (specification, Test), but the flat session has no exception for them,
and whether any scan-input path of a partition misses as well was not
separated in this run.

Capture skew
------------

With the first build of the third pass, the capture spread was 30.2 ps a
lane at SS and 14.5 ps at FF on every instance, against 40 ps; the shift-mode
repair had put a buffer on 110 of the 145 paths from the PHY pins. The build
that was kept leaves those paths alone (commit 21328cf). Read again with its
views, under the same top views, every instance is back within a few ps:

.. code-block:: text

   PASS capture_skew: port 0 lanes spread at most 3.6 ps against 40 ps at SS   (each port)
   PASS capture_skew: port 0 four lanes spread 5.6 ps against 60 ps at SS
   PASS capture_skew: port 0 lanes spread at most 3.2 ps against 40 ps at FF
   PASS capture_skew: port 0 four lanes spread 5.5 ps against 60 ps at FF
   FAIL partition_utilization: 60.1% routed against 58%, the outline needs 18 more rows
   PASS slvt_share: strip, 8 partitions 3.0% of 404092 cells against 28%

The flat timing sessions were not repeated with the kept build's views.

Scan shift of the strip
-----------------------

``make scan-shift-rx_strip THREADS=8`` shifted every chain of the strip's
stitched netlist with the partition's netlist in all eight places (the
partition's chains are not changed by the third pass), after an earlier run
on a loaded machine had stopped during Verilator's build:

.. code-block:: text

   PASS chain 0: 11239 flops, 3 lockup latches, inverting, 129 bits after the fill match
   PASS chain 1: 11240 flops, 2 lockup latches, not inverting, 128 bits after the fill match
   ...
   PASS chain 7: 11240 flops, 2 lockup latches, not inverting, 128 bits after the fill match
   scan shift rx_strip: 8 chains over 11368 cycles, 0 failed
