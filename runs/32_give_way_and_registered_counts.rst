Give-way after a drop, registered counts and the partition's ECO
================================================================

This record follows *Reads by deadline and the take in the fetch state*. It
holds a mend of the start order under toggling grants, a test that kills the
last unexamined mutant of the flow-control turn, a restructure of the read
deadlines that missed setup at the top's placement, and the run of both levels
on the result, in which the partition's final stage now reads the scripted
ECO's database.

The mends
---------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - unit and rule
     - cause
     - mend, and the bench check
   * - ``ct_ctrl``, a class granted all along held back by another class's
       toggling grant (Requirements, one beat per core cycle per port;
       Interface specification, Requests and grants)
     - The port chose the oldest eligible head of a granted class one cycle
       before its start. With a completion stored ahead of posted TLPs, the
       posted grant high at every edge and the completion's grant high at
       every other edge, the completion was chosen whenever its grant was
       high and dropped at the next edge, so no posted TLP was ever chosen.
     - A class whose sent TLP was put back by a drop on its falling grant
       gives way, until it sends again, to every class with an eligible TLP
       whose grant was registered high at the last two edges, unless its own
       grant was high at both as well (``dropped_class``, ``gnt_last``). A
       new last case of run egress stores one TLP of one class and six of
       another on every port, grants the second at every edge and toggles the
       first: on commit 5654dcf it fails on all eight ports ("idle cycle
       while a fully received TLP waits", cycle 3663), and it passes. A first
       form without the exception for grants that rise together failed the
       egress case of the read dropped on a fallen grant (the completion
       chosen ahead of the older read). Commit 7542feb.
   * - ``buf_ctrl``, setup into the read deadlines (design review, R43)
     - Each deadline subtracted the beats sent from the first queued TLP's
       length and added the queued lengths in a chain of 7-bit arithmetic
       behind the start queue, 26 cells from ``start_valid`` to ``due``.
     - The beats that the queued TLPs still have to send are counted in
       registers beside the start queue (``head_left``, ``queue_left``,
       ``other_left``, 35 flops a port), their next values formed for every
       outcome and selected by the drop, the take and the last beat. ``due``
       and ``due_near`` are unchanged in every cycle: a scratch copy that ran
       the old logic beside the new found no mismatch on the eight bench runs
       and on seeds 2 to 13 of the workload generator, and found 2,121 on a
       copy with one threshold off by one, where every bench run still
       passed. Commit a5dc194.

The flow-control turn
---------------------

The partition's mutation test of the record before left ``link_up`` inverted
in ``ct_ctrl``'s flow-control turn unexamined. Under it the turn moves only
while the link is down, so UpdateFC requests go in a fixed order once it is
up. Frees alone never leave two classes pending at once, so the order matters
at the restart after link down, when all three classes are pending, and at the
release of credits held back for ``align_buf``. The Interface specification
now says that the classes with a change pending take turns, so that a class
waits at most two cycles, and that the three restart requests come in
consecutive cycles. The egress monitor fails a request that comes later, and
a new last case of run egress streams one-beat TLPs of one class across the
restart. On a scratch copy of the RTL with the mutant, run egress fails on 7
of 8 ports; the RTL passes every run, and the mutation test of the partition
(``signoff run signoff/rx_port.toml --only mutants``) scores 93.3% in the
draw of all mutants and 100% in the control draw, with survivor 98 killed.

With every change merged (commit 0c1afdc), every bench run passes and run
workload reads 1000, ``make xcheck`` passes (74,554 checks, 0 unknown), and
``signoff run signoff/rx_port.toml --only lock,design,bench,mutants,coverage``
passes 5 of 5 (on commit 7542feb).

The runs
--------

Both levels ran in one build folder (r34), the partition from a clone of
7542feb and then of the flow commits after it, the top from a clone of
0c1afdc and after:

.. code-block:: text

   build-rx_port     make THREADS=10 final-rx_port gds-rx_port abstract-rx_port   19:57 to 20:56 UTC, 3,524 s, 13.1 GB
   signoff-rx_port   signoff run signoff/rx_port.toml -j 6 --record               FAIL (slack), 1,370 s
   eco-rx_port       make THREADS=6 eco-rx_port (hold margin 15 ps)               21:22 to 22:13 UTC
   final-rx_port     make THREADS=10 final-rx_port gds-rx_port abstract-rx_port   387 s
   signoff-rx_port   signoff run signoff/rx_port.toml -j 6 --record               PASS, 26 passed
   eco-rx_port       make THREADS=8 eco-rx_port (hold margin 12 ps, a740d6d)     22:32 to 23:19 UTC, 2,815 s, 13.7 GB
   final-rx_port     make THREADS=12 final-rx_port gds-rx_port abstract-rx_port   483 s
   signoff-rx_port   signoff run signoff/rx_port.toml -j 6 --record               PASS, 26 passed, 1,418 s, 7.8 GB
   scan-shift-rx_port  make THREADS=2 scan-shift-rx_port                          2 of 2 chains
   handoff-rx_port   make THREADS=2 handoff-rx_port                               1,468 s, every read-back passing
   place-rx_strip    make THREADS=8 place-rx_strip                               23:27 to 23:56 UTC
   global-route-rx_strip  make THREADS=14 global-route-rx_strip                  from 23:56 UTC

The partition
-------------

The first route met setup through the clock tree (+21.9 ps with the tree,
+20.9 ps after the global route's repair) and routed with 0 violations, but
its final database missed setup at SS by 13.5 ps on 4 endpoints, in sign-off
as in the flow's final report:

.. code-block:: text

   FAIL slack: setup/func/SS -0.013522 ns, bc_gnt[1] to u_ct_ctrl.unstarted[2][2]; 4 of 14324 endpoints miss, by 0.03471 ns in all
   bc_gnt[1] (in, 0.4361) -> hold8791 -> hold7268 -> hold8792 -> input6 (0.5542) -> choice logic -> unstarted[2][2]/D (1.1073)

``gnt_last`` takes ``bc_gnt`` straight into a flop, the only such path from
that input, and the hold repair put three buffers (85 ps) on the input's stem,
ahead of the choice logic as well. The partition of the record before had no
buffer there. Rather than a new route, the scripted ECO stage repaired the
routed database: in its own view setup went from -4.6 ps to +22.0 ps at SS and
hold from +1.4 ps to +13.4 ps at FF, and its second routing session ended
with 0 violations. Sign-off then passed (26 passed, setup +12.6 ps, hold
+13.4 ps), but the ECO's 423 hold buffers, added at the flow's 15 ps margin,
took the routed utilization to 59.02% (5,071.2 um2 of cells in 8,592.9 um2),
which fails 58% within one point (``scripts/check_cells.tcl``). At a 12 ps
margin, which still covers the 11 ps by which flat timing and sign-off have
read block hold worse than the block alone, the ECO added 111 hold buffers:

.. list-table::
   :header-rows: 1

   * - database
     - setup SS (ps)
     - hold FF (ps)
     - hold buffers
     - cell area (um2)
     - utilization
   * - routed
     - -13.5
     - +3.3
     - 3,217
     - 5,039.8
     - 58.65%
   * - ECO at 15 ps
     - +12.6
     - +13.4
     - 3,640
     - 5,071.2
     - 59.02%
   * - ECO at 12 ps
     - +11.9
     - +10.9
     - 3,328
     - 5,048.5
     - 58.75%

The routed and 15 ps rows' slacks are sign-off's, the 12 ps row's the flow's
final report (worst slack max 11.9 at SS, worst slack min 10.9 at FF, 35.8 at
SS and 21.4 at TT); the utilization of the last row is
``scripts/check_cells.tcl`` on its final database (PASS, 58.8%).

Sign-off of the database of the 12 ps ECO (``signoff run signoff/rx_port.toml
-j 6 --record``, commit a740d6d):

.. code-block:: text

   SIGNOFF PASS rx_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   setup +11.9 ps SS, hold +10.9 ps FF; 25,353 cells synthesized, 5,048.5 um2 in 8,592.9 um2 of core
   die 75.600 x 115.02 um (8,695.5 um2); wire 187,798 um; drc, lvs, routing clean
   power 10.51 mW; IR drop 0.37% VDD, 0.39% VSS; mutants 93.3% (28 of 30), control 100% (20 of 20); gatesim 16 of 16
   bench_egress_beats_per_kcycle 1000

The two survivors are those listed in the design review (bit 1 of
``tx_ack_seq`` forced to 0 between requests, and FIFO row 5 also written at
write pointer 4). Scan shift passes on both chains (1,311 and 5,718 flops),
and the hand-off views were written and read back with every read-back
passing (func SS setup 10.971 ps from the views against 11.900 ps at
sign-off, within the 2 ps allowed; func FF hold 10.942 ps from both).

The top
-------

The top's placement on commit 0c1afdc with the partition's views of the first
route (before its ECO) met setup but for two endpoints with ideal clocks: wns
-1.2 ps, tns -1.7 ps, the worst at port 7's SRAM write data from
``park_owner`` and at port 4's deadline registers (-0.5 ps), against -122.6 ps
on commit 4af8a99. The placement was made again on the views of the
partition's final database.

On the partition's final views the top synthesized to 157,864 cells
(25,394.4 um2; 12,161 more than on commit 4af8a99, for the registered counts
and the sums formed side by side, within the limit of 184,000), the floorplan
reads an effective utilization of 0.812, and placement met setup with ideal
clocks:

.. code-block:: text

   placement   tns max 0.0   wns max 0.0   worst slack max 10.5   (ideal clocks)
   repair      5,277 buffers, 7 cells resized, 803 nets repaired, +0.6% area
   worst       scan_out[7] from tx_ack_seq_7[1] +10.5 ps; port 1's back_over_three[2] from bc_class[0] +11.3 ps

The clock tree and global route started at 23:56 UTC on 14 threads and had
not ended when this record was written.

``make picture`` rendered the partition's final database to
``pictures/rx_port_final.png`` and the top's placed database to
``pictures/rx_strip_placed.png`` (scripts/layout_picture.py, both from r34).

Open after this part
--------------------

- The top's clock tree, routes, final stage and GDS on this RTL, its
  sign-off, scan shift, own checks and hand-off views; the tool rows are to
  be tried again at its sign-off.
- The sure start's test of the SRAM slot, which no bench run catches (design
  review, R43).
