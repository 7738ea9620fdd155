Sure start and the take in the fetch state
==========================================

This record follows *Start at the egress register and read rings of five*. It
holds two more mends of the idle cycles between and inside stored TLPs at full
rate, a restructure of the path from ``xb_ready`` that missed setup at that
record's clock tree, and the start of the top's run on the result.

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
       beats after beat 27"); it passes.
   * - ``buf_ctrl``, idle cycles between stored TLPs (Requirements, one beat
       per core cycle per port)
     - At full rate both ways a class that has just finished on egress holds
       three beats, and a TLP of it after a TLP of another class waited for a
       fourth. A short TLP whose last word was being written also failed the
       all-beats test in the cycle it reached the head.
     - A queued TLP also starts on three beats of its class, or with the
       class's newest word still on the SRAM command register, when its first
       read is sure: fewer than two TLPs in flight, no parked word that the
       arriving beat forces out and no word completing while one is parked.
       The read decision is unchanged and reads urgently for such a head in
       the start cycle. The arriving beat's test joins the start in its last
       gates. Two cases close run egress, under the back-to-back check: a
       one-beat read whose word completes just before its start fails on
       commit b276047 on port 4, and a completion that holds three beats while
       posted writes arrive and leave at full rate fails there on ports 2 and
       6. Both pass.
   * - ``buf_ctrl``, setup from ``xb_ready`` (design review, R45)
     - A take that fetches a beat from a register copy or the bypass entered
       the select of one beat fetched, which chose among the candidate fetch
       pointers, distances, limits and flags, nine gates behind the take.
     - The fetch state selects on the read decision alone, and the take, which
       fetches only in a cycle without a read, selects last. Every bench
       run's output is the same line for line.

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
   * - commits f00b13a, a4fcd0e and 99502ea
     - 999
     - 999 to 1000
     - 74
     - 8
     - 0

Of the 8 idle cycles left, 5 come where the class to start holds three beats
but the SRAM slot of that cycle must be a write, 2 where a short TLP of another
class took the reads that the next class needed, and 1 behind a TLP sent with
an empty start queue. The committed run's idle cycle, on port 3, is of the
second kind. A three-beat start without the test of the SRAM slot left a gap
inside a stored TLP on seed 60, and no bench run catches that test's removal
(design review, R43). Seed 49's window still runs short of fully received TLPs
on port 3. The goal of 1000 stays pending.

``buf_ctrl`` synthesized alone with Yosys in generic gates keeps 41 levels into
the SRAM write data and 59 overall, and ``eg_return`` now reaches the egress
register through 2 (8 before).

The bench takes 33 s of CPU over its eight runs on a quiet machine, and up to
46 s beside the layout run.

The run
-------

A clone at commit 99502ea in a build folder of its own
(/var/cache/celosia/r31), with the partition's stages standing from the run of
the record before (its inputs are unchanged since commit a1674f5), began
``make THREADS=14 global-route-rx_strip`` at 15:06 UTC:

.. code-block:: text

   synthesis    125,992 cells, 21,907.6 um2
   floorplan    effective utilization 0.788
   placement    repair from -293.5 ps (4,620 endpoints, ideal clocks) to +20.0 ps
                tns max 0.0   wns max 0.0   worst slack max 11.8

The clock tree began at 15:42 UTC.

Open after this part
--------------------

- The top's clock tree, routes, final, sign-off, scan shift, own checks and
  hand-off views on this RTL, and the partition's sign-off again on it.
- The throughput goal (signoff/pending; design review, R43).
- The start's weaknesses (R44).
