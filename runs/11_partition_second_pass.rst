Partition second pass
=====================

``make THREADS=8 gds-rx_port abstract-rx_port final-rx_port`` rebuilt
``rx_port`` from synthesis to GDS and its routed views, and ``signoff run
signoff/rx_port.toml -j 6`` judged it, on the flow of the commit that adds
this record. The pass followed the misses of ``09_partition_routed.rst``.

Causes and fixes
----------------

``rtl`` had failed with 976 registers' next states unmatched. Synthesis had
inferred the register arrays as memories, and the generic memory passes
merged each one into a single wide word: ``u_ct_ctrl.held_hdr`` (three words
of 5 bits) came out as one 15-bit register ``held_hdr[0]``, so the comparison
paired ``held_hdr[0][5]`` with nothing and every register fed by the
mismatched ones failed with it. The arrays are now mapped to flops one element
at a time right after elaboration (``flow/synth.tcl``), and the flops keep
names such as ``held_hdr[1][3]``.

``gatesim`` had failed from every random start. The testbench read shared
state at time 0 before the process that sets it had run (the APB thread's
first wait on ``flags``, the end-of-run flag of the monitors and the clock
period), so the random start values of those variables decided the run. The
state now takes its start values in its declarations. Before the change, 23
of 35 RTL runs (7 tests, seeds 1 to 3 and all ones) failed; after it all 35
pass, and seeds 4 to 10 as well.

``clocks`` had failed on the capture flops, 59.9 ps ahead of the ``rx_clk``
mean at SS against 50 ps. The capture branch now starts on a BUFx3 rather
than a BUFx12f, which moves them about 24 ps later, and each data bit gets an
HB1xp67 after its HB4xp67, which hold at the PHY pins then needs (15.0 ps of
hold slack at SS with one cell, measured on the routed database of the
previous pass).

``electrical`` had failed on 32 clock-gate test-enable pins, whose routed
slew came out 18% above the estimate that repair had met with a 10% margin.
Design-rule repair now keeps 25%. Hold repair keeps 15 ps rather than 8,
since sign-off had read 11 ps less than the flow.

The outline is 132.30 um tall, for the first pass's routed cells at 58% of
the core.

Figures
-------

.. code-block:: text

   25433 4.02E+03 cells                                   (synthesis)
   worst slack max 14.7                                   (placement, SS)
   290 capture delay cells: HB4xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R on each flop
   [INFO RSZ-0032] Inserted 6288 hold buffers.            (tree, 15 ps margin)
   Design area 5385 um^2 61% utilization.                 (global route, no overflow)
   [INFO DRT-0199]   Number of violations = 0.            (42.5 min on 8 threads)
   router violations 0, antenna: 0 net and 0 pin violations

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (``09_partition_routed.rst``)
     - second pass
   * - outline
     - 68.04 x 116.64 um
     - 68.04 x 132.30 um
   * - placed cells, cell area
     - 31,032, 5,137 um2
     - 33,867, 5,342 um2
   * - utilization (sign-off)
     - 66.0%
     - 60.6%
   * - setup, func SS
     - +26.6 ps
     - +24.4 ps
   * - hold, FF (worst mode)
     - -3.2 ps, 1 endpoint
     - -3.2 ps in shift, 2 endpoints (func +3.3 ps)
   * - capture flops to the rx_clk mean, SS
     - 59.9 ps
     - 42.6 ps
   * - capture spread a lane, SS / FF
     - 7.4 / 4.0 ps (worst lane)
     - 3.9 / 3.3 ps
   * - IR drop, VSS
     - 0.33%
     - 0.43%

The sign-off run ended:

.. code-block:: text

   SIGNOFF FAIL rx_port (not signed off): 21 passed; failed: gatesim, rtl,
   clocks, electrical; open: slack, record

Gatesim, rtl, clocks and electrical failed only because their rows in
the pending list had nothing left to cover: every item of the four checks
passed, and the rows are removed with this record. The one miss is hold in
shift mode at FF, 3.2 ps on two paths from the register-request inputs
(``reg_req_wdata[8]`` to ``u_port_regs.ack_timer[8]``). The flow repairs hold
with the functional constraints only. A scripted ECO that put one delay
buffer ahead of each of the 13 endpoints within 5 ps was tried on the routed
database, but its incremental global route left the detailed router with
over 400,000 violations after the first passes, and it was stopped and not
kept. Cutting hold on those inputs in the shift constraints, on the grounds
that every scan enable is held at 1 there, was rejected by sign-off's
``constrained`` check (28 ports timed for setup with hold cut), since a clocked
port keeps its hold check, and it was not kept either. The miss stays in the
pending list. The ``record`` check waits for a
run with ``--record``.

Not done in this pass: the partition's outline at 58% of the cells as routed
now, which would take about 18 more rows (4.9 um) at the new cell area.
