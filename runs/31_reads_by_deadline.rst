Reads by deadline and the take in the fetch state
=================================================

This record follows *Start at the egress register and read rings of five*. It
holds the last mends of the idle cycles between and inside stored TLPs at full
rate, which bring the workload figure to the goal of 1000, two restructures of
the paths from ``xb_ready`` that missed setup at that record's clock tree, and
the start of one run of both levels on the result.

The mends
---------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - unit and rule
     - cause
     - mend, and the bench check
   * - ``buf_ctrl``, an idle cycle inside a stored TLP (Interface
       specification, egress)
     - On seed 57 of the workload generator, a 28-beat posted TLP's last beat
       waited in its half-word register, went into a parked word and a forced
       write, and the next word of its class was parked again. That marked the
       written word as no longer the newest while the SRAM command register
       still held it, and the read issued after the write landed one cycle
       after the beat was due.
     - The SRAM command register's word stays a beat source behind a parked
       word of its class until the next write (``written_behind``, 3 flops).
       Run workload's port 2 now carries the stream that seed 57 gives it. On
       commit b276047 the run failed ("idle cycle inside class 2 TLP 67 of 28
       beats after beat 27"); it passes. Commit f00b13a.
   * - ``buf_ctrl``, idle cycles between stored TLPs: the start wait
       (Requirements, one beat per core cycle per port)
     - At full rate both ways a class that has just finished on egress holds
       three beats, and a TLP of it after a TLP of another class waited for a
       fourth. A short TLP whose last word was being written also failed the
       all-beats test in the cycle it reached the head.
     - A queued TLP also starts on three beats of its class, or with the
       class's newest word still on the SRAM command register, when its first
       read is sure: no parked word that the arriving beat forces out and no
       word completing while one is parked. The read decision reads urgently
       for such a head in the start cycle. The arriving beat's test joins the
       start in its last gates. Two cases close run egress, under the
       back-to-back check: a one-beat read whose word completes just before
       its start fails on commit b276047 on port 4, and a completion that
       holds three beats while posted writes arrive and leave at full rate
       fails there on ports 2 and 6. Both pass. Commits f00b13a, a4fcd0e.
   * - ``buf_ctrl``, ``ct_ctrl``, idle cycles between stored TLPs: the read
       order (Requirements, one beat per core cycle per port)
     - With the start wait mended, 7 of the 8 idle cycles left on the scratch
       seeds came from fixed read levels: the class on egress read urgently
       while it already held every beat its TLP still needed, which parked a
       word and made the next slot a write just before the next class's
       start. The eighth was a TLP sent with no TLP queued and two in flight.
       ``buf_ctrl`` learnt the next TLP's class only from its send.
     - ``ct_ctrl`` registers its oldest eligible TLP while it waits for a send
       slot (``bc_next_valid``, ``bc_next_class``, new partition outputs).
       ``buf_ctrl`` keeps a registered deadline for every class, formed a cycle
       ahead from the two queued TLPs, the TLP on ``bc_start`` or the next
       pick and the class's held beats, and the readable class with the
       earliest deadline reads, a queued head waiting for its beats first.
       With no TLP queued, the next pick's class reads first below four beats,
       and a send of it may start on three as a queued head does. Run
       workload now applies the back-to-back check through its window: on
       commit 99502ea it fails at port 3, cycle 3487; it passes. Commit
       8bed6c9.
   * - ``buf_ctrl``, setup from ``xb_ready`` into the fetch state (design
       review, R45)
     - A take that fetches a beat from a register copy or the bypass entered
       the select of one beat fetched, which chose among the candidate fetch
       pointers, distances, limits and flags, nine gates behind the take.
     - The fetch state selects on the read decision alone, and the take, which
       fetches only in a cycle without a read, selects last. Every bench
       run's output is the same line for line. Commit 99502ea.
   * - ``buf_ctrl``, setup from ``xb_ready`` into the egress beat register's
       clock gate (R45)
     - The gate's enable was the start with the same-edge take (``fire``),
       and a gate samples its enable ahead of the leaf clock. At the clock
       tree of commit 99502ea, repair began at -187.3 ps with the gate copies'
       enables worst.
     - The gate opens on ``fire_early``, which holds whenever ``fire`` can. A
       beat loaded without ``fire`` follows an egress register that is empty
       or taken at that edge, so ``eg_valid`` is low behind it. Every bench
       run's output is the same line for line, and ``make xcheck`` passes.
       Commit 9f3a27b.

Workload figures
----------------

Run workload and the scratch set of seeds 2 to 81 of the generator (640 port
windows of 3,100 cycles, not committed), counted as in the record before:

.. list-table::
   :header-rows: 1

   * - RTL
     - run workload
     - seeds: figure
     - seeds at 1000
     - seeds: idle cycles
     - seeds: gaps
   * - commit b276047
     - 999
     - 998 to 1000
     - 25
     - 109
     - 1 (seed 57)
   * - commits f00b13a to 99502ea, sure start
     - 999
     - 999 to 1000
     - 74
     - 8
     - 0
   * - commit 8bed6c9, reads by deadline
     - 1000
     - 1000
     - 80
     - 0
     - 0

A scratch variant of the deadline order without ``bc_next`` left 25 idle
cycles on the set, and one ranking reads by need alone left 18. Seed 49's
window still runs short of fully received TLPs on port 3 and is not counted.
The sure start's test of the SRAM slot is covered by no bench run at commit
8bed6c9, and the two egress cases of the sure start rest on cycle timing that
was not worked out again for the new read order (design review, R41 and R43).

``buf_ctrl`` synthesized alone with Yosys in generic gates (no ABC) has 37
levels into the SRAM write data (41 at commit 99502ea), 49 into ``held`` and
``fetch_ptr`` (59), and 2 from ``eg_return`` to the egress register. The new
deadline registers end the longest path, 53 levels from ``sent``, and
``bc_start`` reaches them through 41.

With the merged RTL (commit 4af8a99) run workload reads 1000, every bench run
passes in 29.4 s of CPU, and ``make xcheck`` passes (74,554 checks, 0
unknown).

The runs
--------

Three clones ran the top's stages in build folders of their own, with the
partition's stages standing from the run of the record before where its RTL
was unchanged:

.. code-block:: text

   r31   commit 99502ea   make THREADS=14 global-route-rx_strip   15:06 UTC, stopped in the clock tree at 16:31 UTC
   r32   commit 9f3a27b   make THREADS=14 global-route-rx_strip   16:16 UTC, stopped in placement at 16:32 UTC
   r33   commit 4af8a99   both levels, the partition first            from 16:32 UTC

On commit 99502ea (r31):

.. code-block:: text

   synthesis    125,992 cells, 21,907.6 um2
   floorplan    effective utilization 0.788
   placement    repair from -293.5 ps (4,620 endpoints, ideal clocks) to +20.0 ps
                tns max 0.0   wns max 0.0   worst slack max 11.8
   clock tree   repair began at -187.3 ps on 3,515 endpoints (with the repair margins),
                the worst at g_east[6].u_buf_ctrl.u_egress_gate.u_icg_split1/ENA

Commit 9f3a27b mends that enable, and r32 was stopped when the read order
changed. The partition's RTL changes with ``bc_next``, so r33 built both
levels, the partition first:

.. code-block:: text

   build-rx_port           make THREADS=14 final-rx_port gds-rx_port abstract-rx_port   16:32 to 17:15 UTC, 2,568 s, 14.2 GB
   signoff-rx_port         signoff run signoff/rx_port.toml -j 4 --record               17:15 to 17:52 UTC, 2,233 s, 7.7 GB
   scan-shift-rx_port      make THREADS=2 scan-shift-rx_port                           133 s
   handoff-rx_port         make THREADS=2 handoff-rx_port                              375 s
   global-route-rx_strip   make THREADS=14 global-route-rx_strip                        from 17:15 UTC, stopped in the clock tree at 18:05 UTC

The partition
-------------

.. code-block:: text

   placement                 wns max 0.0   worst slack max 10.5
   detailed route            21 min 45 s   router violations 0
   final at SS               worst slack max 23.6   worst slack min 27.7
   final at TT               worst slack max 188.0  worst slack min 14.9
   final at FF               worst slack max 207.3  worst slack min 2.1

Sign-off (``signoff run signoff/rx_port.toml -j 4 --record``):

.. code-block:: text

   SIGNOFF PASS rx_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   setup +23.6 ps SS, hold +2.1 ps FF; 25,261 cells synthesized, 5,034.9 um2 in 8,592.9 um2 of core
   die 75.600 x 115.02 um (8,695.5 um2); wire 186,916 um; drc, lvs, routing clean
   power 10.45 mW; IR drop 0.43% VDD, 0.41% VSS; mutants 93.3% (28 of 30), control 95% (19 of 20); gatesim 16 of 16
   bench_egress_beats_per_kcycle 1000

The draws left three survivors. Two are listed in the design review (bit 1 of
``tx_ack_seq`` forced to 0 between requests, and FIFO row 5 also written at
write pointer 4). The third, ``link_up`` inverted in ``ct_ctrl``'s
flow-control turn, is new to the list and has not been examined yet. Scan
shift passes on both chains (1,311 and 5,712 flops), and the hand-off views
were written and read back with every read-back passing. The partition's
utilization by ``scripts/check_cells.tcl`` was not run on this route.

The top
-------

Synthesis gave 145,703 cells (24,112.7 um2), 19,711 more than on commit
99502ea for the deadline registers and their arithmetic, within the limit of
184,000. The floorplan reads an effective utilization of 0.803. Placement's
repair began at -240.6 ps (4,092 endpoints, the worst at port 7's SRAM write
data) and ended at -116.9 ps with 1,773 endpoints failing, the worst at the
deadline registers:

.. code-block:: text

   placement   tns max -46,248.3   wns max -122.6   worst slack max -122.6   (ideal clocks)
   port 3's start_valid[0] -> subtracters and adders of the queued TLPs' beats -> due[0][4]   -122.6 ps

The path runs through about 25 cells of chained 7-bit arithmetic (the queued
TLPs' remaining beats, their sums and the compares with the held beats) from
the start queue to the deadline. Since the placement missed setup by far more
than the later stages recover, the clock tree was stopped at 18:05 UTC. The
deadline must be formed in fewer levels before the top is placed again.

Open after this part
--------------------

- The deadline path of the read order (above; design review, R43).
- The top's layout on the RTL that mends it, its sign-off, scan shift, own
  checks and hand-off views; the partition's sign-off stands for any change
  that leaves its RTL alone.
- The partition's third surviving mutant (``link_up`` in the flow-control
  turn) and its utilization on this route.
- The start's weaknesses (R44).
