Start at the egress register and read rings of five
===================================================

This record follows *Commitments, early starts and the start wait*. It holds
the mends of four more defects: the idle cycle behind a one-beat TLP, the idle
cycles between and inside stored TLPs at full rate, the missing Nak for a TLP
cut right after its STP token, and the partition's utilization under 58%. It
also holds the bench cases that show them, and the start of one run of both
levels on the RTL that holds them.

The mends
---------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - unit and rule
     - cause
     - mend, and the bench check
   * - ``ct_ctrl``, ``buf_ctrl``, egress stage; one beat per cycle against
       the one more TLP after a grant falls (Interface specification,
       Requests and grants)
     - A start slot came back only with the registered take of the last beat
       (``bc_release``), and an early start reached the pins two cycles after
       the take, so the TLP behind a one-beat TLP could not follow it. Stored
       one-beat TLPs of all classes left 18 beats in 29 cycles on port 0.
     - A TLP starts when its first beat enters the egress beat register, on
       its registered grant and with at most two TLPs in flight, counting a
       take at the same edge, which comes straight from ``xb_ready``.
       ``ct_ctrl`` sends TLPs ahead with two sent and not freed. A send whose
       grant falls before its start is dropped on both sides of the boundary
       in the same cycle, with its queue state put back; a failed TLP sent
       once is kept and leaves nullified, so ``ct_ctrl`` decides every
       discard (``bc_discard``). ``bc_start_early``, ``bc_last_shown`` and
       ``bc_release`` are gone, ``bc_started`` is new. New case in run
       egress: 24 one-beat TLPs of all classes, then 9 one-beat TLPs each
       between TLPs of 2 to 6 beats, stored and then granted, under a new
       monitor check that fails any idle cycle while a fully received TLP
       waits. On the RTL of commit 0c32244 it failed with 24 idle cycles on
       each port; it passes.
   * - ``buf_ctrl``, idle cycles between and inside stored TLPs at full rate
     - At one beat a cycle each way, writes and reads alternate, and the class
       on egress cannot make up a read given to another class. A TLP that
       waited for four beats at its start left idle cycles between TLPs, and
       one whose next beat had moved from its half-word register into the
       SRAM at its start left a gap inside it.
     - Read rings of five beats a half (three before). A TLP starts with four
       beats of its class held (three right behind a TLP of its class), or
       all of its own, or every beat of its class that the SRAM holds. The
       read order brings the class on egress, the next sent TLP's class and
       every other class to four beats, then the class on egress to six, then
       fills the class holding the fewest. Run workload reads 999 (989
       before).
   * - ``frame_parser``, ``seq_check``; a TLP cut short is Nak'd
       (Specification, Data Link Layer)
     - A cut counted as the running TLP's only once a beat of it was marked,
       so a block cutting a TLP right after its STP token in DW3 gave a
       Receiver Error outside a TLP and no Nak.
     - The cut counts from the STP token on, and ``seq_check`` clears its held
       sequence match at every last beat, so the cut's last beat reaches the
       Data Link actions and the error record and is not forwarded. New cases
       in run errors (ports 0, 2 and 3, the STP token in DW3 and DW2, each
       kind of cutting block) failed with a missing Nak on each port and pass.
   * - partition outline, 58% utilization (Requirements, Floorplan)
     - The outline was held at the least die area of 8,900 um2 after the
       mends made the partition smaller, so it routed at 56.6%.
     - With the least die area at 8,400 um2, the width follows the routed
       cells at 58% again: 75.600 x 115.02 um (8,695.5 um2). The strip keeps
       153 x 976.16 um, with a top channel of 41.38 um.

The interface specification's row on an APB transfer answered before a core
reset now states what the bridge does: it ends with the core's answer, which
has surely come 23 ns after the take edge, a read returning the data from
before the reset and a write being cleared by it.

Workload figures
----------------

Run workload (the committed case, seed 2 of the model's generator) and a
scratch set of cases from seeds 2 to 81 of the generator (not committed).
Idle cycles are those of the monitor's window with a fully received TLP
waiting, summed over the eight ports (640 windows of 3,100 cycles for 80
seeds); gaps are idle cycles inside stored TLPs, which fail the run.

.. list-table::
   :header-rows: 1

   * - RTL
     - run workload
     - seeds: figure
     - seeds: idle cycles
     - seeds: gaps
   * - commit 0c32244, rings of three, start wait of four
     - 989
     - 987 to 994 (seeds 2 to 81, earlier record)
     - 
     - 6 on 6 seeds
   * - rings of five, start by length, order to six (commit 0d6e8d1)
     - 999
     - 996 to 1000 (80 seeds)
     - 217
     - 1 (seed 57)
   * - and the three-beat start behind the same class, every class to four
       first (this RTL, commit ad95a73)
     - 999
     - 998 to 1000 (80 seeds)
     - 109
     - 1 (seed 57)
   * - scratch: start wait of three for every TLP
     - 999
     - 999 to 1000 (80 seeds)
     - 40
     - 2 (seeds 57 and 60)
   * - scratch: start wait of two for every TLP
     - 1000
     - 999 to 1000 (seeds 2 to 41)
     - 11
     - 1 (seed 25)

With the rules of commit 0d6e8d1, seeds 2 to 41 gave for each ring depth:
three 993 to 997 (2,240 idle cycles, a gap on one seed and three stalls under
random grants), four 996 to 999 (296, one gap and one stall), five 996 to 1000
(100, none), eight 999 to 1000 (20, none). Seed 49 also fails its own window
on the faster RTL, since port 3 runs out of fully received TLPs in 4 cycles of
it.

The idle cycles left fall between TLPs, mostly after a short TLP of another
class, where the next class holds fewer than four beats after a stretch at full
rate both ways. The gap of seed 57 is a TLP's last beat that waited in its
half-word register until its class's next beat arrived, went into a parked word
and a forced write, and had left every register copy before its read could
land. A scratch variant that took the beat from the SRAM command register by
address corrupted data and was dropped. The goal of 1000 stays pending (design
review, R43).

Synthesis
---------

.. code-block:: text

   make synth-rx_port    25,204 cells, 3,977.8 um2 (24,941 and 3,954.3 um2 on commit 0c32244)
   make synth-rx_strip   123,795 cells, 21,500 um2, 46,305 flops, 312 clock gates (100,424 cells on 0c32244), commit 0d6e8d1

The rings of five add 12,288 data flops to the top, over the planned 92,000
cells and within the limit of 184,000. The partition's area grew by 0.6%, so
its routed cells should still fill about 58% of the new outline.

Function checks
---------------

signoff's function checks of the strip (``--only
lock,design,bench,mutants,coverage``, -j 6) on the RTL of this record: design
14 of 14, bench 21 of 21, coverage 3 of 3 (lines and branches), mutants passed
with four survivors. Survivor 29 is the known one of the header limit at link
down. Two got directed cases in run egress, which fail on scratch copies of the
RTL with each mutant and pass on the RTL: ``arriving_started`` inverted in the
discard (port 4) and the empty completion queue misread in the record of a
send (port 7). The fourth, bit 5 of port 6's read distance after a discard,
can only delay a beat near the arrival by one cycle, which no check can tell
from a cut-through gap (design review, Surviving mutants). The scratch mutants
were made in the module, so every port held them.

CI on commit a1674f5 (``.ci/run`` with CI=true and an empty HOME, beside the
run below): 7 passed, 0 failed. The partition's draw there had one new
survivor, ``tail_good`` held at 0 in the descriptor's completion, which only
delays a complete TLP stored behind a nullified one of its class. Run dll's
port 5 case of a stored cut-through write that fails its LCRC now drops the
posted grant before the good replay's last beat and checks that the replay
follows the nullified copy back to back once the grant returns. A scratch
copy of the RTL with the mutant fails it ("idle cycle while a fully received
TLP waits and every beat must follow the last (between TLPs)"), and the RTL
passes. The bench takes about 30 s
of CPU over its eight runs.

The run
-------

A clone of the repository in a build folder of its own
(/var/cache/celosia/r30), with ``THREADS=8`` for the flow and ``-j 6`` for the
partition's sign-off, beside CI and the end of the earlier record's run. The
partition was built at commit a1674f5, whose partition files are those of every
later commit of this record, and the clone moved on to commit ad95a73 before
the top's synthesis began:

.. code-block:: text

   build-rx_port           make THREADS=8 final-rx_port gds-rx_port abstract-rx_port   09:06 to 10:21 UTC, 4,504 s, 12.1 GB
   signoff-rx_port         signoff run signoff/rx_port.toml -j 6 --record               10:21 to 10:55 UTC, 2,040 s, 7.7 GB
   global-route-rx_strip   make THREADS=8 global-route-rx_strip                          from 10:21 UTC, beside the sign-off

The partition
-------------

.. code-block:: text

   synthesis                 25,204 cells, 3,977.8 um2
   placement                 wns max 0.0   worst slack max 13.0
   detailed route            46 min 37 s   router violations 0   wire 185,562 um
   final at SS               worst slack max 29.2   worst slack min 21.8
   final at TT               worst slack max 188.4  worst slack min 14.6
   final at FF               worst slack max 210.5  worst slack min 1.6

Sign-off (``signoff run signoff/rx_port.toml -j 6 --record``):

.. code-block:: text

   SIGNOFF PASS rx_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   setup +29.2 ps SS, hold +1.6 ps FF; 30,021 cells placed, 5,017.3 um2 in 8,592.9 um2 of core (58.9% in its figure)
   die 75.600 x 115.02 um (8,695.5 um2); wire 185,562 um; drc, lvs, routing clean
   power 10.46 mW; IR drop 0.46% (3.25 mV); mutants 90.0%, control 95.0%; gatesim 16 of 16
   bench_egress_beats_per_kcycle 999

``scripts/check_cells.tcl`` on the routed partition alone (its database given
for both levels, of which only the partition's lines count): partition
utilization 58.4% routed against 58% within one point, PASS, where the core of
75.06 um would hold the cells at 58% in 75.56 um. The own checks of the strip
run on the routed top.

Scan shift (``make THREADS=4 scan-shift-rx_port``, 141 s): chains 0 and 1
(1,311 and 5,709 flops) pass. Hand-off views (``make THREADS=1
handoff-rx_port``, 378 s): 23 read-backs pass and 2 are notes (shift-mode
timing, not compared), none fails.

The top
-------

The top's stages began on commit ad95a73 at 10:21 UTC with 8 threads. Its
synthesis gave 123,842 cells (21,500.6 um2); the floorplan reads an effective
utilization of 78.5%, and global placement's least feasible density 0.67.
Placement's timing repair began at -445.5 ps (5,139 endpoints, ideal clocks)
and ended at -237.8 ps, -247.6 ps in the stage's report, with 4,818 endpoints
failing:

.. code-block:: text

   xb_ready_4 (450 ps input delay) -> start -> take -> adders of port 4's read counts    -444.2 ps before repair
   port 4's start_valid[0] -> read order -> park and write select -> sram_wdata[121]     -247.1 ps after repair

The first path is the start on a take at the same edge (design review, R45):
the take reached the whole start decision and then the adders of the read
counts. Commit ef2a8bd forms the start without the take, which joins it in one
gate, and forms the read counts for both outcomes of the take, which then
selects. The second path is the read decision, from the start queue through
the class's start wait and the read order to the park choice and the lower
half of the SRAM write data. Commit f59300b forms two of its stages from
registers ahead of it: the start wait's test of a TLP's own beats, made with
two bits for the queued TLP's length, and the write data's lower half for each
of the two writes. After each commit the bench's output was the same line for
line as before, and the 80 seeds gave the same logs.

The top's stages were stopped in the clock tree at 11:14 UTC, began again on
commit ef2a8bd with 14 threads and were stopped in its placement's repair at
11:37 UTC, and began again on commit f59300b at 11:38 UTC (``make THREADS=14
global-route-rx_strip``). On commit f59300b synthesis gave 126,904 cells
(21,941.5 um2; the read counts formed for both outcomes of the take add about
3,000 cells), and placement's timing repair began at -313.3 ps (4,461 endpoints,
the worst at port 5's SRAM write data) and ended at +18.8 ps with 2 endpoints
inside the repair's margin of 20 ps:

.. code-block:: text

   placement   wns max 0.0   worst slack max 7.9   (ideal clocks)   241 buffers inserted, 2,747 cells resized (2,246 by threshold voltage)

The clock tree began at 12:18 UTC and was interrupted at about 12:20 UTC. It
began again from the standing placement at 12:54 UTC (``make THREADS=14
global-route-rx_strip`` on commit b276047, whose flow inputs are those of
commit f59300b) and ended at 14:50 UTC. Its timing repair, with the repair
margins of the flow (15 ps more setup uncertainty at 12,641 partition-fed
register clock pins, 80 ps at the partitions' clock pins and 30 ps at 2,576
clock-gate pins), began at -135.0 ps on 3,237 endpoints and ended at -41.6 ps
on 1,431. Hold repair inserted 6,661 buffers:

.. code-block:: text

   clock tree   tns max -140.3   wns max -27.0   worst slack min 9.3   120,807 um2, 81% utilization

The stage's database, read alone at SS with the estimated parasitics of
placement and propagated clocks (a scratch script with the steps of
``flow/report.tcl``), gave -40.6 ps, a TNS of -1,322.8 ps and 213 failing
endpoints, every one in ``buf_ctrl``. The worst paths start at ``xb_ready``
and run through the take at the same edge into the fetch state:

.. code-block:: text

   xb_ready_2 (450 ps) -> eg_return -> fire -> take -> one-beat fetch select -> early_next[0]       -40.6 ps
   xb_ready_2 (450 ps) -> eg_return -> fire -> take -> one-beat fetch select -> fetch_ptr[0][5]     -29.7 ps
   xb_ready_3 (450 ps) -> eg_return -> fire -> take -> one-beat fetch select -> fetch_to_limit[0][4] -24.1 ps

The input's launch counts 566.8 ps of clock latency and the capture flop
491.9 ps, and fire reached the fetch select of each class at about 1,203 ps,
from where nine more gates led to the register. A take that fetches a beat,
from a register copy or the bypass, entered the select of one beat fetched,
which then chose among the candidate pointers, distances and flags. Since the
RTL changed again (the next record), global routing was stopped at 15:04 UTC
in its overflow iterations, and this RTL was not routed.

Open after this part
--------------------

- The run of both levels, its sign-off at both levels, scan shift, own checks
  and hand-off views, now on the RTL of the next record.
- The top's timing at the clock tree: the take at the same edge into the fetch
  state (above).
- The throughput goal (signoff/pending; design review, R43).
- The top's timing: the read decision's path into the SRAM write data (R45).
- The start's weaknesses: a grant of one cycle starts no TLP, and the stall
  check restarts at every grant fall (R44).
