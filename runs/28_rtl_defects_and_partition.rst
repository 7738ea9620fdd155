RTL defects and the partition rebuilt on them
=============================================

This record follows *Clean rebuild of both levels*. It holds eight defects of the
RTL of commit 6393480, each shown with legal input, the bench checks that fail
on them, the mends, and a rebuild of the partition on the mended RTL from a clean
checkout. Six of the eight are mended. Two, both in ``buf_ctrl``, are mended in
part, and the bench runs that show the rest fail and stand in signoff/pending.
The top was not laid out again, so the top's figures in the README are still
those of the clean rebuild of commit 08fc8a6 on the earlier RTL.

The defects
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - unit and rule
     - cause
     - mend, and the bench check that failed before it
   * - ``ct_ctrl``, Specification, Ordering
     - A 7-bit arrival tag, advanced at every first beat that passed the gate,
       was compared modulo 128, so from 64 TLPs between two waiting ones
       their order read reversed in ``blocked`` and in the pick.
     - The order comes from the queue positions that each descriptor records
       at arrival, and one flag orders the non-posted and completion heads.
       Run egress: 63, 64, 127 and 128 discarded TLPs between a waiting write
       and a read, 62 to 128 departed TLPs, an arriving read against a
       waiting completion ("xb_req[2] high while the older posted TLP 0
       (arrival 2) waits" before the mend).
   * - ``buf_ctrl``, Interface specification, Requests and grants (one more
       TLP of the class after the grant falls)
     - A started TLP gave back its start slot when its last beat was loaded
       into the beat select register, while up to three beats still waited in
       the egress stage with ``xb_ready`` low.
     - **In part.** A new partition input ``bc_release`` gives back the slot
       at that load only when ``xb_ready`` is high, else when the crossbar
       takes the last beat; ``bc_free_valid`` still returns the credits when
       the last beat leaves the buffer. The report's case passes on every port
       (run egress). A TLP that counted as gone while ``xb_ready`` was high
       can still be stuck behind the TLP in flight when ``xb_ready`` falls
       next, and runs basic, dll (in signoff's build) and workload still find
       a second TLP after the grant fell ("class 0 TLP (header 40000012)
       starts as TLP 2 since xb_gnt[0] was last high at cycle 929").
   * - ``buf_ctrl``, Requests and grants (first beat within 3 cycles of the
       grant's last edge)
     - The fetch of a TLP still arriving stopped at its first beat, and an even
       beat in the half-word register was no source while a read of its class
       was on the SRAM pins.
     - The first three or four beats of an arriving TLP are fetched ahead and
       dropped again if it is discarded, and the half-word register, the
       newest written word and the parked word are egress sources. Run egress,
       cases A and B ("first beat 6 edges after xb_gnt[0] was last high"
       before the mend).
   * - ``buf_ctrl``, the workload goal of 1000 beats per 1,000 cycles
     - A word completed while another was parked took the SRAM at once, and
       the next beat of the parked word's class then forced the parked write,
       so the class on egress got no read for two cycles.
     - **In part.** The early fetch ends on a word boundary, the parked word is
       a source, and a word completed by a TLP's last beat takes the park.
       Idle cycles inside stored TLPs over six seeds of the mix fell from 200
       to 63 on a scratch bench; run workload, now on the mix of 80% 4k+1 DW
       TLPs, still shows three and reads 999 ("idle cycle inside class 0 TLP
       80 of 18 beats after beat 3, its last word captured 93 cycles before").
   * - ``tlp_align``, Specification, Pipeline
     - A beat whose LCRC lay in a word not yet read waited in the pending
       register until that word reached stage 2, one cycle after it was in the
       FIFO read register as the look-ahead.
     - The pending beat completes from the look-ahead word. Run basic, ports 0
       and 7: an MRd with a 64-bit address and its STP token in DW3, with one
       gearbox gap, against a 32-bit MRd as reference ("first beat 14 core
       cycles from PHY capture, reference tag 57 12, at most 1 more allowed"
       before the mend).
   * - ``frame_parser``, Specification, Priority and the error record
     - A block that cut a TLP short also raised the Receiver Error outside a
       TLP, so ``err_cor`` pulsed twice.
     - The cut of a running TLP withholds the error outside a TLP. Run errors,
       ports 0, 2 and 3: a 100-DW TLP cut by sync headers 01, 00 and 11
       ("message 1 from port 0 of severity 0, expected port 2 severity 0"
       before the mend).
   * - ``rx_fifo``, Specification, Resets
     - After a 4-cycle core reset the read side compared against the stale
       write pointer before the cleared one had crossed.
     - The read side leaves reset three core cycles after the partition's
       ``core_rst_n``. Run resets: three 4-cycle core resets that reach ports
       5, 1 and 3 just after an ``rx_clk`` edge ("port 5: DLLP 800141f234cb on
       slot 0, expected 90014167d7d0" before the mend).
   * - ``apb_bridge``, Interface specification, Where requests meet
     - The APB side sees the core reset through two synchronizers, took a
       transfer after ``core_rst_n`` fell, and ended it with PSLVERR.
     - The ending follows the core's answer, and a transfer sent within three
       ``apb_clk`` edges before the bridge saw the reset is sent again after
       it. Run resets: a write begun 0.7 ns into core resets of 10, 20 and 40
       cycles ("PSLVERR 1, expected 0" before the mend).

Scratch benches of each unit, outside the repository, swept the cases beyond the
bench's: for ``rx_fifo`` 37,800 reset trials with late-resolving synchronizer
flops (15,723 failed before, none after); for ``apb_bridge`` 155,584 setups
against the reset's fall over reset lengths of 4 to 160 ns (none failed after);
for ``ct_ctrl`` 300,000 random cycles at each ``DESC_ENTRIES`` from 6 to 12 (349
mismatches at 8 before, none after).

The partition's outline
-----------------------

The mended partition is smaller: its scan netlist holds 4,454.6 um2 of cells
against 4,534.1 um2 at commit 6393480 (floorplan logs of both on this machine).
58% utilization would need a 75.59 um outline, whose 8,695 um2 lie under the
specification's least die area of 8,900 um2, so the outline takes the least width
of that area, 77.382 um. The routed partition holds 4,975.2 um2 in its
76.84 x 114.48 um core, 56.6% against 58% within one point: the two limits cannot
both be met without cells that serve no function, and the utilization stands in
signoff/pending.

Partition rebuild
-----------------

The partition was built from a clean checkout at commit 3aa3dfb, 14 threads,
and the later commits of this record changed no stage input of it: the partition's
synthesis ran again at commit 49b1261 and the stages after it stood.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
     - result
   * - synthesis to GDS, abstract and views
     - 2,905 s
     - 14.0 GB
     - 24,824 cells synthesized (25,433 before), 29,525 routed (30,305);
       router violations 0 after 24 min 33 s
   * - sign-off, first run (7 jobs)
     - 1,167 s
     -
     - SIGNOFF FAIL: gatesim, power and ir failed on the bench runs of the
       open mends before their rows stood in signoff/pending
   * - sign-off, second run (7 jobs), with those rows
     - 1,518 s
     - 7.7 GB
     - SIGNOFF OPEN (20 passed; open: bench, coverage, mutants, gatesim,
       power, ir)
   * - scan shift
     - 115 s
     -
     - 2 of 2 chains (1,311 and 5,695 flops)

The flow's own final report reads setup +17.6 ps at SS (+29.5 ps before), hold
+6.1 ps at TT and +1.0 ps at FF (+3.3 ps before), with no negative slack.

The second sign-off run, at commit 7ddf7dc:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 206 s
   PASS  lvs          7 of 7 items passed, 236 s
   PASS  crossings    6 of 6 items passed, 337 s
   PASS  equiv        5 of 5 items passed, 564 s
   OPEN  bench        10 of 13 items passed, 723 s
   OPEN  coverage     1 of 2 items passed, 1009 s
   OPEN  power        0 of 1 items passed, 1252 s
   OPEN  ir           0 of 1 items passed, 1252 s
   OPEN  mutants      0 of 1 items passed, 1314 s
   OPEN  gatesim      10 of 16 items passed, 1329 s
   PASS  drc          3 of 3 items passed, 1330 s
   SIGNOFF OPEN rx_port (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, power, ir

Sign-off reads setup +17.6 ps at SS and hold +1.0 ps at FF (runs/signoff.csv),
4,975.24 um2 of cells in a die of 8,900.48 um2, and 183,388 um of wire. Every open
item is a bench run of the two open mends or a check that reads those runs: the
coverage and mutant checks need every run to pass without a mutant, and power and
IR drop take their activity from run workload on the final netlist. Their last
figures are those of *Clean rebuild of both levels*, on the RTL before the mends.

Not run
-------

The top was not laid out on the mended RTL, and with it neither the flat checks,
the scan shift of the strip, the own checks at the final stage nor the hand-off
views. The partition's utilization was read off its final database with the
same cell filter as scripts/check_cells.tcl, which itself runs only with the top. The figures of
the top in the README are those of *Clean rebuild of both levels*, on the RTL
before these mends.
