Bench resets and the shift-mode inputs
======================================

This record follows *Leaf buffers for the cut gate copies and the trunk's layers*.
That record's sign-off of the top ended with two misses: the final netlist's
simulation failed the tests dll, errors and rxreset from the random start seed3,
and hold in shift mode missed by 0.556 ps at FF at one endpoint (the input
``xb_ready_2`` to ``u_egress_2.out_tag[2]``). It holds the cause of each, the
bench checks and constraint change that answer them, and the runs that show them.
The route of the previous record stands: no stage of the flow changed, so the
layout picture is the previous one.

The seed3 failures
------------------

The three tests failed on their first APB write ("ERROR apb cycle 29: write
00000000 to 12c: PSLVERR 1, expected 0" in rxreset, the same at 2ac in dll and 000
in errors). A monitor bound into the flat final netlist in the gate-level
simulation from seed3 printed the APB bridge's state at each ``apb_clk`` edge:

.. code-block:: text

   APB1 t=8000   ... busy=1 herr=1
   APB3 t=28000  pready=1 pslverr=1

The cases of that record released ``apb_rst_n`` after one ``apb_clk`` edge. The
bridge takes ``apb_rst_n`` through a two-flop synchronizer, which a one-cycle pulse
did not pass, so the bridge kept the state that it powered up with: from seed3 a
transfer in flight with an error held, which it answered at 28 ns (the "cycle 29"
of the message counts core cycles) with PREADY and PSLVERR. The synthesized netlist
and the other starts power up with the bridge idle, and pass. The specification's
resets must be held for at least 4 cycles of their clock (Specification, Resets),
so the cases broke the interface, not the design.

With the power-up reset held for 5 ``apb_clk`` cycles the first transfer still
began at 18 ns, in the second cycle of the reset, before the synchronizer had
passed it, and the same three tests failed from seed3 in the same way. A transfer
begun while the APB side is still in its power-up state is now forbidden by the
interface specification ("Where requests meet") and the integration notes
(Resets), and listed as a weakness of the APB port in the design review (R37).

Bench checks
------------

Two checks in ``tb/rx_strip_tb.sv``, each seen to fail on the cases that break it:

- RESET LENGTH (commit 239ad95): each of ``core_rst_n``, ``apb_rst_n`` and
  ``rx_rst_n_p`` must be low for at least 4 rising edges of its own clock, or the
  test fails. On the earlier cases every test failed at cycle 10 with
  "apb_rst_n held low for 1 cycles ... fewer than 4", and the APB-reset test also
  at cycle 469 (3 cycles). The reference model now holds ``apb_rst_n`` for 50
  ``apb_clk`` cycles at power-up and the APB master for 4 in the APB-reset test.
- FIRST APB TRANSFER (commit 2aaba7b): a transfer with ``apb_psel`` set before
  ``apb_rst_n`` has been low for 4 ``apb_clk`` cycles after power-up fails the
  test. On the cases of commit 239ad95 it failed exactly dll, errors and rxreset,
  with "APB transfer started after 1 apb_clk cycles of the power-up reset, fewer
  than 4" at cycle 18, and no other test. The model waits 40 ``apb_clk`` cycles
  after power-up before its first transfer.

With the cases regenerated (``make cases``), ``make bench`` passed 7 of 7, and
``signoff run signoff/rx_strip.toml --only gatesim -j 14`` on the previous record's
final netlist (9 min 39 s) passed 14 of 15 lines: every test from seed1, seed2,
seed3 and the all-ones start, on the synthesized and the final netlist. The one
failing line was ``nothing fails under pending row rx_strip:gatesim:final/*: remove the row``; the row went.

Hold in shift mode at the functional inputs
-------------------------------------------

The endpoint that missed by 0.556 ps at FF is the D pin of a scan flop fed from
the input ``xb_ready_2``. In shift mode ``scan_en`` is 1 at every scan flop, which
loads SI; the kit's scan flop still checks D whatever SE is, so paths from the
``xb_`` and ``apb_p`` inputs, whose blocks shift their own chains at the same time,
were timed into flops that capture nothing from them.

- Commit 86ae9f3 took out only the hold of those paths. The sign-off run below
  failed its constrained item on it (port_hold: "74 ports are timed against a
  clock for setup, with hold cut ... apb_paddr[10] ...").
- Commit 6871a80 takes the paths from ``xb_*`` and ``apb_p*`` inputs to the scan
  flops' D pins out in full (the top's shift constraints, FUNCTIONAL INPUTS), as
  for the functional outputs. Their paths to every other pin, every SI path and
  every path from ``scan_in`` stay timed. ``scripts/check_shift_exceptions.tcl``
  proves it on the final database: 33,486 D pins, each of a scan flop whose SE is
  held at 1, 4 of 4 exceptions proved in the strip's shift constraints and 2 of 2
  in the partition's.

Sign-off at commit 2aaba7b
--------------------------

``make signoff THREADS=14`` at commit 2aaba7b with the stages standing (the flow's
inputs unchanged, so no stage was rebuilt), 104 min 31 s:

.. code-block:: text

   signoff-rx_port     SIGNOFF PASS, 27 passed               448 s, 7.8 GB peak
   scan-shift          both levels pass, 8 of 8 strip chains
   checks              every own check passes                1,983 s, 7.0 GB peak
   signoff-rx_strip    SIGNOFF FAIL, 25 passed; failed: constrained
                       open: parasitics, electrical, goals (tool rows)

The own checks read the same figures as the previous record: core_clk insertion
593.7 ps against 595, skew 94.7 ps; flat func SS setup +3.0 ps and hold +19.2 ps,
FF setup +232.2 ps and hold +1.0 ps; shift SS setup +949.4 ps and hold +31.4 ps,
FF +973.0 ps and +6.5 ps. In the top's sign-off, slack passed 36 of 36 (hold at
+0.971 ps, the func FF figure), gatesim 14 of 14, clocks 13 of 13, drc 3 of 3,
lvs 7 of 7 and routing 6 of 6. The constrained item failed on the hold-only
exception, fixed by commit 6871a80 as above.

The early sign-off of the synthesized top then failed its sdc item on the new
line ("constraints/rx_strip_shift.sdc:85: no valid objects specified for -to"),
since that netlist holds no scan flop yet. Commit b93709f makes the exception on
the same line only where the netlist has scan flop D pins, so on the final
database it is the same constraint; ``signoff run --early`` on the synthesized
top then passed sdc 32 of 32 and constrained 12 of 12.

The top's sign-off on these constraints is the step ``signoff-rx_strip`` of the
rebuild from a clean checkout (record *Clean rebuild of both levels*), since a
run of it on the standing databases was cut off with its machine.

Still open
----------

- The shift-path hold buffers (4.57% against 2%), the core_clk trunk (333.2 to
  339.5 ps against 330) and root stage (51.0 ps against 45), as in the previous
  record.
- The ECO stage is not in ``make signoff``; no violation was left for it.
- The tool rows of signoff/pending (parasitics, electrical port_buffers, goals
  aspect_ratio).
- The weaknesses R36 and R37 of the design review.
