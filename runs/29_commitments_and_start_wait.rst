Commitments, early starts and the start wait
============================================

This record follows *RTL defects and the partition rebuilt on them*. It holds
the rest of the two ``buf_ctrl`` mends that the earlier record left in part,
the bench checks that show them, and one run of both levels on the RTL that
holds them: the partition to its sign-off and hand-off views, and the top
through its layout and sign-off.

The mends
---------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - unit and rule
     - cause
     - mend, and the bench check
   * - ``buf_ctrl``, ``egress_stage``, Interface specification, Requests and
       grants (one more TLP of the class after the grant falls)
     - The start slot came back when the last beat was loaded into the beat
       select register while ``xb_ready`` was high. When ``xb_ready`` fell in
       the next two cycles, that TLP stayed on the pins with two more
       committed behind it.
     - The slot comes back only with the registered take of the last beat
       (``bc_release``), so at most two TLPs are started and not taken at any
       edge. Runs basic and dll, which failed on it ("class 0 TLP starts as
       TLP 2 since xb_gnt[0] was last high"), pass in the bench's build and in
       signoff's.
   * - ``ct_ctrl``, ``buf_ctrl``, the same rule against one beat per cycle
     - With the slot back only after the take, a start reached the pins three
       cycles after it, and a TLP of one or two beats between two others left
       two or one idle cycles. Run workload read 978, its non-posted TLPs
       being mostly two-beat reads.
     - While the last beat of the TLP in flight is on the pins (new partition
       input ``bc_last_shown``, a copy of ``xb_valid`` and ``xb_eop``),
       ``ct_ctrl`` sends the next start of a stored TLP at once, flagged by
       the new output ``bc_start_early``. It holds only if the release of the
       next cycle shows the take at the start's edge: ``buf_ctrl`` executes
       it and ``ct_ctrl`` enters it a cycle late, or both drop it. Two-beat
       TLPs leave back to back; a one-beat TLP between two others still
       leaves one idle cycle (design review, R42). In a scratch count of run
       basic 124 early starts were sent, 107 held and 17 dropped; in dll 57,
       53 and 4; in workload 2,565, 2,524 and 41.
   * - ``buf_ctrl``, idle cycles inside stored TLPs
     - At one beat a cycle each way, reads and writes of the SRAM alternate.
       Urgent reads of other classes took reads from the class on egress, and
       a TLP that left with three beats held, its first beat odd in its word,
       lost the read of its start cycle (a start still on ``bc_start`` is not
       yet on egress) and the next to a forced write of a parked word.
     - The class on egress holding fewer than four beats reads ahead of other
       classes short of three, in cycles with no word to write. While its
       class is granted, a TLP's first beat waits until four beats of its
       class are held or in flight, or at most four are stored; a TLP
       committed after its grant fell leaves at once. Run workload passes.

The egress monitor counted a one-beat TLP that was shown first at the edge
after the grant's last high edge and taken there as in flight, while a TLP open
at the last high edge and taken at the next counted as gone. Both leave at the
edge of the last start on the grant, so the monitor now counts neither (seed 52
of the workload generator showed the first case on port 1).

The partition's synthesis now reads only the files of its own hierarchy, so an
edit of the top's RTL leaves its stages standing. Its netlist from the shorter
list was byte for byte the one that the whole list gave at commit 3aa3dfb.

Workload figures
----------------

Run workload (the committed case, seed 2 of the model's generator) on each
state of the RTL, and over seeds 2 to 81 of the generator (a scratch set of
cases, not committed; the count is the monitor's idle cycles inside stored
TLPs over the eight ports):

.. list-table::
   :header-rows: 1

   * - RTL
     - run workload
     - 80 seeds: idle cycles inside stored TLPs
     - 80 seeds: figure
   * - slot back after the take (b4fe09c)
     - 978, one idle cycle inside a TLP
     - 87
     - 975.7 mean
   * - and the read priority of the class on egress (676beed)
     - 978, passes
     - 43
     - 975.7 mean
   * - early start and that read priority (415b18c)
     - 997, four idle cycles inside TLPs
     - 133
     - 997 to 999
   * - and the start wait for four beats (a323fa8)
     - 989, passes
     - 6, on 6 seeds
     - 987 to 994

A scratch variant with read rings of four beats a half read 992 to 998 with 2
idle cycles inside stored TLPs over the same seeds (design review, R43).

Function checks
---------------

signoff's function checks (``--only bench,coverage,mutants``, -j 3) at commit
a323fa8: every bench run passed at both levels, coverage passed, and mutants
passed at both levels with survivor 15 of the strip's draw new, bit 2 of port
0's non-posted header count held at 0. Bench run errors got a directed test for
it (port 0, a header Receiver Overflow at a count of 12), which fails with the
bit held at 0 in a scratch copy of the RTL and passes on the RTL, and the
strip's draw then caught it (29 of 30, 20 of 20 in control logic). CI
(``.ci/run`` on a clone of d9ac1b4 with CI=true and an empty HOME, beside the
run below): 7 passed, 0 failed in 32 min.

The run
-------

A clone of the repository in a build folder of its own, on 14 threads:

.. code-block:: text

   make THREADS=14 final-rx_port gds-rx_port abstract-rx_port   commit b8487e5   23:40 to 00:40 UTC, 3,523 s, 18.1 GB
   make signoff THREADS=14                                       commit d9ac1b4   from 00:40 UTC

The partition was built first, on commit b8487e5, whose partition files are
those of every later commit of this record; ``make signoff`` then found all its
stages standing. During the partition's build the bench work above ran beside
it, and the peak memory includes it. At 01:15 UTC the clone was moved on to
commit ecc4c4a, which adds documents, the model and the regenerated cases of
run errors; no flow stage reads them. The script was stopped after it had
started the top's global route, and the partition's sign-off and scan shift
were started by hand beside that stage, since the partition was done. The
second period runs the steps of ``make signoff PERIOD=2`` by hand, with the
top's sign-off alone on 14 threads and its scan shift and own checks after it.

The partition
-------------

.. code-block:: text

   synthesis                 24,941 cells (24,824 before the early start)
   placement                 wns max 0.0   worst slack max 16.3
   detailed route            31 min 27 s   router violations 0   wire 188,209 um
   final at SS               worst slack max 19.0   worst slack min 33.3
   final at TT               worst slack max 187.0  worst slack min 14.8
   final at FF               worst slack max 210.0  worst slack min 0.8

Sign-off (``signoff run signoff/rx_port.toml -j 4 --record``, 2,271 s, 7.8 GB
peak):

.. code-block:: text

   SIGNOFF PASS rx_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   setup +19.0 ps SS, hold +0.8 ps FF; 29,583 cells placed, 4,980.3 um2 in 8,796.9 um2 of core (57.1%)
   die 77.382 x 115.02 um (8,900.5 um2); wire 187,089 um; router violations 0; drc 0
   power 10.46 mW; IR drop 0.34%; lines and branches 100%; mutants 93.3%, control 95.0%
   gatesim 16 of 16; bench_egress_beats_per_kcycle 989

The three survivors of the partition's draw are the three listed in the design
review. Scan shift (``make THREADS=4 scan-shift-rx_port``, 130 s): chains 0
and 1 (1,311 and 5,698 flops) pass.

The top
-------

The top's stages from synthesis to global route took 9,520 s (6.3 GB peak),
with CI (00:42 to 01:14 and 02:02 to 02:35 UTC), the partition's sign-off and
its hand-off views beside them, so the stage times run long. From each stage
log's creation and last write:

.. code-block:: text

   synthesis, scan, floorplan, grid          185, 27, 30, 200 s    100,424 cells (99,716 on the RTL of commit 6884b65)
   global placement, stitch, placement       607, 25, 464 s        placement: wns max 0.0, worst slack max 11.9
   clock tree and its repair                 39 min                setup repair from -137.0 ps (margins included) to +20.1 ps, 421 hold buffers
   global route and its repair               87 min                0 overflow, 1,715,646 um; 769 and 73 hold buffers in two passes

   timing of global_routed at SS   wns max 0.0   worst slack max 23.4    worst slack min 27.3
   timing of global_routed at FF   wns max 0.0   worst slack max 266.6   worst slack min 10.0

``make hold-buffers LEVEL=rx_strip STAGE=global_routed``: 7,206 hold buffers in
123,156 instances (5.85%), 5,121 on shift paths (4.16%), 2,053 functional and 32
at the SRAM inputs, every one classified.

The top's detailed route began at 03:19 UTC, alone on 14 threads, and was
stopped with its session in the fourth iteration. It began again from the
saved global route at 07:03 UTC, on 14 threads at the lowest priority, with
the work of the next record beside it, and ended at 08:39 UTC:

.. code-block:: text

   detailed route    5,747 s, 22.6 GB peak (jemalloc)   violations after each iteration 60,733, 11,050, 9,629, 291, 5, 1, 1, 0
   final and GDS     1,530 s, 4.4 GB peak               499,655 fillers; 128,503 nets extracted

   timing of final at SS   wns max -12.9   worst slack max -12.9   worst slack min 19.3
   timing of final at TT   wns max 0.0     worst slack max 188.6   worst slack min 9.5
   timing of final at FF   wns max 0.0     worst slack max 259.5   worst slack min 0.5

One setup path fails at SS by 12.9 ps: port 2's ``bc_class[0]`` (308.8 ps
from the partition's clock pin in its timing model) through the class select
of ``buf_ctrl``'s first-beat save, where a hold buffer (HB4xp67, 83.3 ps) sits
on the path. The scripted ECO stage was not run on it, since the RTL changed
under this layout (record *Start at the egress register and read rings of
five*), and the run was not taken on to the top's hand-off views.

The top's sign-off on this layout (``signoff run signoff/rx_strip.toml -j 14
--record``, at the lowest priority beside the next record's work) began at
09:04 UTC. By 12:25 UTC it had passed size, design, bench, structure,
placement, coverage, crossings, equiv, rtl, mutants (the one known survivor,
the header limit at link down), gatesim (16 of 16), grid, lvs, corners,
macros, power, drc and ir, with lock, frozen, rebuilt and antenna not
applicable. Slack failed on the one path above (setup at SS, -12.9 ps, 1 of
74,450 endpoints), and electrical and parasitics stayed open on the tool rows
alone (signoff/pending). Its remaining items, the scan shift and the own checks
follow it in the same clone.

Open after this part
--------------------

- The rest of the top's sign-off on this layout, above. The RTL has changed
  since, and the next record lays both levels out again.
- The throughput goal (signoff/pending; design review, R43).
- The rest of the open items that the README lists.
