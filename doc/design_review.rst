Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. Every finding below was shown with
a failing case and the plan was changed. A later reading of the changed plan
found the cases in the second table, which were fixed the same way.

The last column names the bench run that holds each test, or the run of the
flow that is to measure it. In the first full pass (runs 09 and 10) the
placed-latency script reads 8 cycles on all eight ports (R2), the insertion
script reads 961 ps of core_clk against 595 ps at the top's clock-tree stage
(R10, open), the routed partition runs at 65.5% (R11, open), the partition's
IR drop is 0.33% while the top's is not run yet (R12), and the flat skew over
the strip is 258 ps against 100 ps (R13, open). The four-state simulation
passes.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back 64-bit writes with one DW of data are 7 DW on the wire but
       two beats each, so four of them give eight beats from seven words and
       the one-beat-a-cycle stages fall behind.
     - high
     - ``align_buf``, an elastic buffer of 16 aligned beats, bypassed when
       empty and sized from the credited TLPs.
     - bench run basic, port 5
   * - R2
     - The latency count left out the wait for the second word of the first
       beat and the grant round trip.
     - high
     - ``tlp_align`` looks one word ahead into stage 2, the crossbar grants a
       class ahead of its TLPs, and the ninth cycle stays as margin.
     - bench run basic, port 0 (latency at every STP position and length
       residue), and the placed-latency script on all eight instances
   * - R3
     - Three classes can complete SRAM words in three cycles against one and a
       half write slots, so a one-word register per class loses a beat by the
       seventh cycle.
     - high
     - Writes take priority over reads. A word is written in the cycle its
       upper beat arrives, from the beat and a half-word register per class.
       When a class running short of beats needs the read in that cycle, the
       word is parked and written in the next free cycle, at the latest when
       its class's next beat arrives.
     - bench run basic, port 3
   * - R4
     - An MWr waiting ungranted in the SRAM was passed by a later MRd through
       its own queue or through the bypass.
     - high
     - Order kept by the queue positions that each descriptor records at
       arrival (a 7-bit arrival tag first, which read the order reversed once
       64 TLPs lay between two waiting ones). Non-posted and completion TLPs
       wait for older posted TLPs, posted TLPs may pass, and the bypass
       respects the same rule.
     - bench run basic, port 7 (read behind a waiting write) and port 1
       (write passing a blocked read); bench run egress (63 to 128 TLPs
       between the two)
   * - R5
     - An Ack followed by an UpdateFC fills one word, and a single DLLP output
       loses the second.
     - medium
     - Two DLLP slots per cycle on ``tx_``, and the east pin count raised to
       278 per port.
     - bench run basic, port 2
   * - R6
     - Clearing the FIFO write pointer from 6 to 0 on ``rx_rst_n`` alone
       changes two Gray bits at once, and the core can capture 1 or 7.
     - high
     - Pointers are reset only when both sides are in reset. ``rx_rst_n``
       stops writes and holds the pointer, and writing resumes after the core
       side has drained and acknowledged.
     - bench run rxreset, port 3 (rx reset at eight word offsets)
   * - R7
     - Resetting the core's APB toggle to 0 repeats the last transfer and
       answers the next with stale data, and leaving it unreset loses writes
       made during the reset.
     - high
     - The core toggle follows the APB toggle during a core reset, and the APB
       side holds PREADY low during it and ends a transfer that the reset
       cleared with PSLVERR.
     - bench runs resets (``core_rst_n`` alone with an access right after it)
       and apb
   * - R8
     - With eight posted credits in use, P0 fails after its egress began and
       keeps its descriptor, P1 to P7 are dropped as out of sequence, and the
       replay of P0 to P7 needs nine descriptors and P0's beats twice.
     - high
     - One descriptor and one maximum TLP of beats per class beyond the
       advertised credits. A nullified copy returns no credit, and a TLP that
       fails before its egress begins is discarded.
     - bench run dll, port 4
   * - R9
     - One-beat TLPs of three classes granted in turn use half of each SRAM
       word read, so egress falls to 500 beats per 1,000 cycles.
     - high
     - Per-class read rings of two lower and two upper beats, so both halves
       of every word read are used. A class holding fewer than two beats
       reads first.
     - bench run workload (throughput figure) and bench run basic, port 3
   * - R10
     - The trunk is 714 um per tap, not 620 um, and the kit has no MUX2 cell,
       so the ``core_clk`` insertion margin was overstated.
     - medium
     - LVT trunk repeaters, a partition tree budget of 180 ps, and the budget
       recomputed (489 ps with derate against 595 ps). The 989.1 um strip of
       the scan-sized partition raises it to 564 ps.
     - insertion-delay script at the first clock tree, at both levels and
       flat
   * - R11
     - At 760 um the 6:1 ratio leaves 2.7 um of width, while scan, the tree
       and repair add 8% to 24% of cell area.
     - medium
     - The partition keeps its width and grows in height, and the outline is
       set from routed area. The top channel can give up 5 um.
     - floorplan check in CI, and the routed utilization at the first full
       pass
   * - R12
     - With one feed point per bump, the SRAM column at 2.15 W/mm2 reads up to
       3.6% at the top against its 2.25% share.
     - medium
     - Each bump feeds the M9 straps under its 16 um pad, and the M8 and M9
       straps are sized for the SRAM column.
     - sign-off IR check at both levels, with the feed points given
   * - R13
     - The north cap had no clock tap, so its registers ran about 370 ps ahead
       of every balanced tap.
     - medium
     - The north cap is a leaf of port 0's tap.
     - flat timing and the skew script, with ``err_agg``'s output register in
       the port-register check
   * - W1
     - SRAM input hold at FF. The 50 ps clock lead at SS shrinks to about
       28 ps, which leaves -8 to +13 ps of slack. Watched, not shown failing.
     - watch
     - None yet. The lead is measured from the first tree on.
     - sign-off hold timing at FF

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - After one port's link goes down and retrains, the partner restarts at
       sequence 0, but nothing cleared NEXT_RCV_SEQ, so its first TLPs were
       dropped as duplicates.
     - high
     - A per-port ``phy_link_up`` input. Link down clears the Data Link state
       and restarts the credits after the TLP in progress has ended, while
       ``rx_rst_n`` alone keeps them.
     - bench run resets, port 6 (and port 5 for the TLP before link down)
   * - R15
     - A read could pass an older posted write on a grant that its class
       already held, since the rule was checked only at the request.
     - high
     - The ordering rule applies at the start as well as at the request.
     - bench run basic, port 7
   * - R16
     - Discarding a failed stored TLP moved the write pointer back into a word
       that also holds the last beat of the good TLP before it, and corrupted
       that beat.
     - high
     - ``buf_ctrl`` saves the preceding TLP's last beat and restores it when a
       TLP is discarded.
     - bench run dll, port 5
   * - R17
     - In sustained traffic of 4k + 1 DW TLPs, returned credits are spent
       again and ``align_buf`` overflows.
     - high
     - Header credit returns are held back while ``ab_fill`` is at or above a
       threshold derived from the depth.
     - bench run basic, port 6
   * - R18
     - At power-up the APB toggles, each reset to the other's synchronized
       level, could copy each other and never agree.
     - high
     - While both resets are asserted the APB toggle is forced to 0 and the
       core toggle follows it.
     - every bench run (both resets start asserted), bench run apb (only
       ``apb_rst_n`` released), bench run resets (a short core reset inside
       the APB reset after one transfer), and the four-state simulation
   * - R19
     - A blocked read held the bypass for every later TLP, so granted writes
       behind it missed the 9-cycle limit.
     - medium
     - The bypass looks only at older TLPs of the same class and at the
       ordering rules.
     - bench run basic, port 1

Synthesis of the top
--------------------

Synthesis of the top showed a fault in the plan's size estimate. It was
fixed as far as the design allows, and the size limit stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - The fixes of R3 and R9 need at least about 17 beat registers of 128
       bits per port, about 17,400 flops for eight ports, which the estimate
       of 13,000 cells for the top's own logic cannot hold even before their
       muxes. Synthesis with the plan's ``buf_ctrl`` gave 156,090 to
       191,176 cells.
     - high
     - Write priority with a parked word and per-class read rings (R3, R9),
       and a clock gate on every beat register in place of its enable mux,
       which bring the top's own logic to 76,522 cells (91,819 once the SRAM
       command is registered). The strip widens from 124 to 140 um (7.1:1),
       so the top channel holds these cells at 54% of its rows. The sign-off
       size limit of 39,000 cells stays open.
     - synthesis and placement of the top (make place-rx_strip)

Review of the revision after the first full pass
------------------------------------------------

The revision of size, outline, ``core_clk`` tree, hold and scan, routing and
boundary timing was reviewed once more from the requirements and the plan
alone. Three findings held and changed the plan. A fourth, that the ``tx_``
and ``xb_`` output budgets fail against about 510 ps of insertion, counted the
budget from the top pin, whereas the port budgets count from the mean register
arrival, so it did not hold. What it does leave is R24.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - The revised budget stopped at the mean. The first pass spent 410 ps
       between the test mux and the latest register beside its 420 ps trunk,
       and cutting only the partition tree would have left port 7 near 620 to
       640 ps even with a 230 ps trunk. Padding the early registers brings in
       none of the late ones.
     - high
     - The budget counts to the latest register (mux and root 50, trunk 250,
       tap 30, partition tree or top leaf 180 ps), and the top leaf is
       shortened at its slowest branch with gate copies near the leaf root.
     - scripts/check_clock_insertion.tcl on the routed strip read flat, with
       the stages of the latest register of every port and the north cap
   * - R22
     - An SRAM clock pin 50 ps ahead of its port's registers, with 30 ps
       between taps and 50 ps within a leaf, spans 130 ps against 100 ps, and
       no sink is exempt.
     - medium
     - Skew over every ``core_clk`` sink with the SRAM pins included, split as
       25 ps between taps, 35 ps within a leaf or partition and an SRAM lead
       of at most 40 ps. SRAM input hold at FF gets delay cells.
     - scripts/check_clock_insertion.tcl with the SRAM clock pins among the
       sinks, and SRAM input hold at FF in the flat session
   * - R23
     - At 82 um of width a partition of 8,900 um2 is 108.5 um tall, and the
       strip 158 x 920 um, 5.8:1.
     - medium
     - The partition's height is set for the strip's ratio (115.02 um) and its
       width follows its area at 58%. The strip's ratio is a sign-off goal.
     - floorplan check in CI (partition height, die area, the strip's ratio
       and area), and the sign-off goals at both levels
   * - R24
     - The sign-off holds every register on a port path within 30 ps of the
       mean arrival, which a leaf with gated and free branches 85 ps apart
       breaks.
     - medium
     - The ``xb_``, ``tx_`` and ``apb_p`` registers sit on branches at the
       mean arrival.
     - the sign-off's clocks item at the top

Surviving mutants
-----------------

Eleven mutants survived the bench in the sign-off's mutants item, the last four
in the draws on the RTL with the start at the egress register. Each got a
directed test where a legal stimulus can reach it. The other five stay as
listed misses with the reason below, and the design was not changed for any of
them.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Level
     - Mutant
     - Test, or why none can show it
   * - strip
     - ``align_buf`` full compare of port 4 moved down to a fill of 7
     - bench run dll, port 4: 48 delivered 5-DW writes replayed back to back
       take ``align_buf`` to about ten beats, which must pass without a cut.
       Killed.
   * - strip
     - ``cut_end_dw`` of port 5 saved without the end of the TLP
     - bench run dll, port 5: a cut-through write stored behind its first beat
       while ``xb_ready`` is low fails its LCRC and must leave nullified with
       its true end DW, once for each end DW of 1, 2 and 3. Killed.
   * - strip
     - bit 2 of the non-posted header count received on port 0 held at 0
     - bench run errors, port 0: non-posted TLPs leave until the count is 4,
       then 8 are held with the grant low and one more must overflow its
       header credits at a count of 12 and be dropped and reported. Killed.
   * - strip
     - ``arriving_started`` of port 4 inverted in the discard of a failed TLP
       never sent
     - bench run egress, every port: a TLP of 2 to 4 beats with a bad LCRC and
       its good replay stored on an ungranted class, which is then granted.
       The failed copy must never leave. Killed.
   * - strip
     - the empty completion queue of port 7 read as not empty in the record of
       a send, unless a completion arrives in that cycle
     - bench run egress, every port: a read arrives into empty non-posted and
       completion queues behind a stored write, is sent behind it, and is
       dropped when its grant falls after a completion arrived. With both
       classes granted at once, the read must start first. Killed.
   * - strip
     - bit 5 of port 6's read distance after a discard inverted in its
       compare with the small counts
     - None as a failure. The counts are formed again from the distance in
       the next cycle, so the mutant can only keep a beat that sits in a
       register copy near the arrival from leaving for one cycle after a
       discard of its class. Such a beat has just arrived, and the interface
       lets ``xb_valid_p`` fall inside a TLP whose next beat has not arrived
       yet, so no check can tell the delay from a cut-through gap.
   * - strip
     - bit 5 of the header limit of port 6 restarted at link down
     - None within the interface. The bit is the advertised header credits
       less the credited TLPs still stored, and those never exceed the
       advertised credits, since overflowing, duplicate, nullified and cut
       TLPs take none. The difference is never negative and its high bits are
       always 0. A ``phy_link_up_p`` pulse shorter than the port's 24-cycle
       link hold breaks this (R36), but the interface rules such a pulse out,
       so no test of it can pass on the unchanged design.
   * - partition
     - ``tail_good`` held at 0 where a TLP's last beat marks its descriptor
       complete
     - bench run dll, port 5: a stored cut-through write with a bad LCRC,
       started with ``xb_ready`` low, and its good replay stored unsent after
       the posted grant falls. Once the grant returns and ``xb_ready`` rises,
       the replay must follow the nullified copy back to back. Killed.
   * - partition
     - bit 1 of ``tx_ack_seq`` forced to 0 between requests
     - None. The interface defines ``tx_ack_seq`` only with ``tx_ack`` or
       ``tx_nak``, every request loads it whole, and the top registers it
       unchanged.
   * - partition
     - FIFO row 5 also written at write pointer 4
     - None. The write overwrites an unread word only with seven words in the
       FIFO, and a legal ``rx_clk`` (300 ppm fast, no up-spread) keeps it at
       five or fewer (FIFO depth).
   * - partition
     - UpdateFC class turn held while the link is up
     - None. The classes are then served in a fixed order, which the interface
       leaves free, and no request is lost: a class could starve only if
       another class's limit changed in every cycle for long, and one-beat TLPs
       arrive at most two in three cycles.

A directed test at ``DESC_ENTRIES`` = 8 (bench run errors, port 1) checks that
a completion taking exactly the last data credits is accepted and that one DW
more overflows. It passes with the RTL unchanged.

Review of the revised specification
-----------------------------------

The specification's revision of the floorplan, outline, clock budget, chain
order and shift-mode exceptions was read once more against the requirements
and its own budgets alone, before the top was built on it. Five findings held.
A sixth, that the partitions' origins lie off the 0.048 um grid, did not: each
origin is rounded down to the grid, as the floorplan table states, and the
partitions sit outside the top's rows.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - The skew split leaves no share for the balancing step. Leaf roots are
       padded in BUFx2 steps of about 25 ps, so one leaf's mean can sit a step
       from another's, and with 35 ps within each leaf and a 40 ps SRAM lead
       the span reaches about 100 ps before OCV.
     - medium
     - The tree stage balances the roots in two passes of BUFx2 delay
       buffers in three threshold voltages and a last step by the root
       buffer's threshold voltage, which puts the roots' means within about
       10 ps of each other.
     - scripts/check_clock_insertion.tcl, SRAM clock pins among the sinks.
       Closed on the rebuilt strip: with the SRAM lead cut to 10 ps the SRAM
       clock pins arrive at 493.2 to 503.9 ps and the partitions' latest
       register at 589.1 ps, a skew of 95.9 ps against 100 (run record
       *Rebuild with the shorter SRAM lead and the hold cells*; 122.5 ps with
       the 40 ps lead).
   * - R26
     - In shift mode the partition's ``rx_clk`` rows feed the FIFO read
       register, 144 D pins a port, while the partition's ``core_clk`` comes
       through the top's trunk hundreds of ps later, so flat shift timing
       would miss hold there as on the synchronizers.
     - high
     - The read register's D pins take the synchronizers' shift-mode
       exception (they met shift hold by 28.2 ps in the partition alone).
     - the flat shift sessions of scripts/check_flat_timing.tcl
   * - R27
     - SRAM output hold at FF is not stated: the 40 ps lead shrinks to about
       22 ps, and the read rings take the SRAM's output with no mux between,
       so its minimum clock-to-output must cover the lead, the register's
       hold time and the uncertainty.
     - medium
     - The check is the flat session's hold at FF on the SRAM outputs.
     - scripts/check_flat_timing.tcl, which prints the worst setup and hold
       through the SRAM output pins. Closed on the strip rebuilt with the
       repair margins: the worst hold through the SRAM outputs reads +140.0 ps
       at FF and +103.6 ps at SS, read flat (run record *Repair margins at the
       partition pins and the ECO's allocator*).
   * - R28
     - The trunk's 250 ps rested on an expected 0.25 ps per um. The only
       measured rate was 0.40.
     - medium
     - Measured (runs/16_revised_outline.rst): the kit's extraction gives M7
       one resistance at every width, and the best rule reads 0.354 ps per um,
       about 320 ps for 902.7 um. The trunk's budget is missed by about 70 ps,
       and the total of 595 ps leaves 245 ps for mux, tap and tree.
     - scripts/measure_trunk.tcl, and the insertion script's stages
   * - R29
     - The floorplan table and the outline's arithmetic still carried the
       first build's 81.054 um partition and 156 um strip after the outline
       moved to 78.138 um.
     - low
     - Both sections now give the 78.138 um partition and the 153 um strip,
       whose parts add up to its width.
     - floorplan check in CI

Review of the revision after the top's clock tree
-------------------------------------------------

The revision of the ``core_clk`` budget on the measured trunk, the top's
density, the chain order, the shift-mode ports and the run time was read once
more against the requirements and the plan alone, looking for failures against
the budgets and between the parts of the plan. Five findings held. One of them
(R32) showed that a planned change rested on a misread figure, so the change
was dropped. A sixth finding showed no fault (R35).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R30
     - The trunk's 320 ps (R28) assumed pieces of 200 um with one load each.
       The trunk as built runs 3 x 162, 3 x 119 and 1 x 59.5 um, and the
       buffers at its branching points drive two pieces, which the measured
       table puts at 338 ps or more, so 50 + 338 + 30 + 180 = 598 ps against
       595 ps.
     - high
     - The trunk is budgeted at 330 ps on the extracted trunk as built, with
       SLVT repeaters and stage lengths from the measured table, and the pin,
       test mux and root buffer at 45 ps, 585 ps in all.
     - scripts/check_clock_insertion.tcl, its per-stage breakdown on the
       routed, extracted strip read flat. With the top's clock nets that
       clock no register on M6 and M7, the routed trunk reads 323.7 to
       333.5 ps, the root stage 52.0 ps and the latest register 588.5 ps
       (run record *Trunk on M7 and the routed top's ECO*); on M5 at the default width the trunk had
       read 426.9 to 451.4 ps.
   * - R31
     - The partition's latest register is 17.6 ps after its mean. With the
       top's free registers brought within 20 ps of the latest gated one at
       180 ps, the partitions' mean would have to sit near 170 ps to meet the
       leaves', which puts their latest register at 177 to 197 ps.
     - medium
     - Every branch has its registers' mean at most 163 ps and its latest at
       most 180 ps from its tap, so the partitions and the top's leaves meet
       at one mean. A partition whose gap stays at 17.6 ps keeps its mean at
       162.4 ps or less, or narrows its gated-to-free gap.
     - the same breakdown, with the mean and latest arrival of every branch.
       On the routed strip the partitions' branches read 158.6 to 159.1 ps
       for their mean and 175.8 to 176.3 ps for their latest register, within
       both limits; with the trunk on M7 they read 158.6 to 159.0 ps and
       175.7 to 176.2 ps and set the strip's latest register at 588.5 ps.
   * - R32
     - The top's 76% was read as the density of its channel, and the strip
       was to be widened. The figure is all cell area over the die, macros
       included, and the top's own 20,490 um2 fill about half of the channel.
       A 160 um strip would read 73.5% by the same measure, use most of the
       6:1 margin and let the partition's locked area band break 6:1.
     - medium
     - The outline stays at 153 x 976.16 um, and the overflow is treated as
       routing demand. The congestion report put it at the north end: cells
       of port 0's slot had spilled into the cap above partition 0, whose
       wires crossed the cap sideways. The cap above the partition column is
       now a keep-out. Chain wire was not the cause: tiles of 5 um with 11 to
       12 mm a port overflowed as much.
     - global route's congestion report and picture (run record *Top stitch,
       clock tree and north cap*); the gate-ordered top then routed globally
       without overflow at 25.3% usage.
   * - R33
     - The trigger of 3% of the top's instances for hold buffers could not be
       met by any stitch. The delay cells on the SRAM inputs at FF, counted
       with the hold buffers, already take about 2%, and gate order over whole
       slots still gave 4.3%.
     - medium
     - Hold buffers are counted by cause (shift paths, functional paths, delay
       cells on the SRAM inputs). Shift-path buffers stay below 2% of the
       top's instances, and the stitch is chosen on overflow and chain wire
       first.
     - ``make hold-buffers`` at each stage in the runs table. Open: the
       shift-path buffers read 3.21% at the tree stage in gate order and
       3.46% from global route on, 15.8% in tiles of 5 um, and the
       serpentine left 24,032 inputs short. With the hold uncertainty kept
       during the repairs, gate order reads 2.92% at the tree stage and,
       with the wide clock-gate copies cut after the tree, 3.96% at global
       route (record *Clock slew at the gate copies and the routed data
       slews*).
   * - R34
     - The rebuild does not fit one working period. The partition's route and
       the top's global and detailed routes take about five hours, which
       leaves too little for synthesis, placement, the trees, sign-off and the
       ECO, and a route started mid-period cannot run alone beside the
       partition's sign-off.
     - medium
     - ``make signoff`` is checkpointed by stage and runs in two periods, the
       second opening with the top's detailed route alone. The ECO on a routed
       database joins it only once it is shown on the partition not to
       re-route every net.
     - the ``make signoff`` record with each stage's time and peak memory.
       The first period ran from a clean checkout, the partition to its
       sign-off in 63 and 26 minutes and the top to global route in 75
       minutes from its floorplan. The second opened with the top's detailed
       route alone (1 h 30 min on 14 threads, 21.2 GB) and its final stage
       (22 min), and ran the sign-off, the scan shift and the own checks side
       by side (run record *Top detailed route and sign-off*).
   * - R35
     - The shift-mode exception on the functional outputs (``xb_``, ``tx_``,
       ``apb_p``) was questioned. No failing case was shown.
     - none
     - None needed. Nothing captures these outputs in shift mode, and the
       exception holds while every block that receives them has its
       ``scan_en`` at 1 during shift, which is a condition on the chip.
     - the strip's shift constraints, whose exception gives that reason, and
       the integration notes, which state the condition. Open.
   * - R36
     - A ``phy_link_up_p`` pulse of 4 words, shorter than the 24-cycle hold
       between the cut and the clear of the Data Link state, brings the
       synchronized link back while the clear is pending. In a bench run with
       such a scratch stimulus on port 6, one TLP was counted after the clear,
       9 TLPs of class 0 were stored against 8 header credits, and sequence 0
       was accepted twice.
     - low
     - Not changed in the design. The specification and the integration notes
       require ``phy_link_up_p`` to stay low for at least 32 ``core_clk``
       cycles, far shorter than a retraining. No bench run drives a shorter
       pulse, and no assertion checks the requirement at the pin.
     - none. Open as a weakness of the link-down path.
   * - R37
     - At power-up the APB side of the bridge runs on the undefined state that
       it powered up with until ``apb_rst_n`` has passed its two-flop
       synchronizer. The final netlist's simulation from the random start
       seed3 answered a write begun in the second ``apb_clk`` cycle of the
       power-up reset with PREADY and PSLVERR, and the tests dll, errors and
       rxreset failed.
     - low
     - Not changed in the design. The specification, the interface
       specification and the integration notes forbid a transfer in the first
       4 ``apb_clk`` cycles of the power-up reset. The bench starts its first
       transfer after 4 cycles and fails one that starts earlier, and fails
       any reset held for fewer than 4 cycles of its clock. Gating PREADY with
       the reset pin would remove the case.
     - bench runs dll, errors and rxreset, whose earlier cases the two checks
       fail (run record *Bench resets and the shift-mode inputs*). Open as a
       weakness of the APB port at power-up.
   * - R38
     - A block with sync header 01, 00 or 11 that started right after an STP
       token in DW3 of a block's last word cut a TLP that had no beat marked
       yet. The cut was reported as a Receiver Error outside a TLP, with no
       Nak, where the specification gives a TLP cut short a Nak. Found on a
       scratch bench of ``rx_port``.
     - low
     - ``frame_parser`` counts the cut as the TLP's once its STP token is
       taken, and ``seq_check`` clears its held sequence match at every last
       beat. The cut's last beat then reaches the Data Link actions and the
       error record but is not forwarded, and NEXT_RCV_SEQ is not advanced.
     - bench run errors, ports 0, 2 and 3 (the STP token in DW3 and in DW2
       of a block's last word, cut by each kind of block, then replayed under
       the same number).
   * - R39
     - The APB side sends a transfer again after a core reset when the reset
       was seen within three ``apb_clk`` edges of the send and the answer is
       the reset's error. An access that the core had performed just before
       the reset is then performed a second time after it, and a register
       access that got a genuine error in that window is retried once before
       it ends with PSLVERR. A core reset of 4 ``core_clk`` cycles can end
       before the bridge's synchronizer sees it, and a transfer taken before
       its fall then keeps the error.
     - low
     - Not changed in the design. Every register that an access can reach is
       reset by ``core_rst_n``, and no register has a read side effect, so
       the second access leaves the state that the first would have, except
       that a second write-1-to-clear write also clears a status bit set in
       the few cycles between the release and the retry.
     - bench run resets (a write begun 0.7 ns into core resets of 10, 20 and
       40 cycles). Open as a weakness of the APB port at a core reset.
   * - R40
     - The FIFO's read side waits three ``core_clk`` cycles after a core
       reset for the cleared write pointer. Removing one or two of those
       cycles shows only when a synchronizer flop resolves late, which no
       bench run models, so such a change would pass the bench.
     - low
     - Not changed in the design. The three cycles cover both crossings
       with a late flop on each.
     - bench run resets (three 4-cycle core resets that reach ports 5, 1 and
       3 just after an ``rx_clk`` edge). Open as a weakness of the bench.
   * - R41
     - Four bench cases rest on fixed timing: the core resets of run resets on
       the ``rx_clk`` phases and the 1 ps rounding of their half-periods, the
       arriving-read case of run egress on a 5-cycle delay from capture to
       ``ct_ctrl``, and the two start cases at the end of run egress (R43) on
       the delay from capture to ``buf_ctrl`` and on the SRAM schedule. A
       change of those clocks, of the receive pipeline's length or of the
       read order moves a case off the cycle that it tests, and the run then
       passes without testing it.
     - low
     - Not changed. The cases must be worked out again after such a change.
       The read order changed at commit 8bed6c9 and the two start cases were
       not worked out again.
     - none. Open as a weakness of the bench.
   * - R42
     - A start slot came back only when the crossbar took the last beat of
       the TLP in flight, and a start sent early on that take reached the pins
       two cycles after it. A TLP of one beat between two others therefore
       left one idle cycle behind it.
     - medium
     - A TLP starts when its first beat enters the egress beat register, on
       its grant and with at most two TLPs in flight counting the take at the
       same edge, which comes straight from ``xb_ready``. One-beat TLPs leave
       back to back and the commitment after a grant falls holds. A TLP sent
       on a grant that falls before its start is dropped in the same cycle on
       both sides of the partition boundary.
     - bench run egress (one-beat TLPs of all classes, alone and between TLPs
       of 2 to 6 beats, with the back-to-back check), run egress's commitment
       cases.
   * - R43
     - With one beat a cycle arriving and leaving, the SRAM alternates writes
       and reads, and the class on egress gets one read in two cycles, so it
       cannot make up a read given to another class. A TLP that waits for its
       beats at its start then leaves idle cycles between TLPs, and one whose
       next beat the SRAM still has to deliver leaves a gap inside it.
     - medium
     - Read rings of five beats a half; a start wait of four beats of the
       class, or all of the TLP's own or every beat of its class that the SRAM
       holds, or three right behind a TLP of the same class, or three when the
       first read is sure (commit f00b13a). Since commit 8bed6c9 reads follow
       the egress stream: every class has a registered deadline, formed a
       cycle ahead from the two queued TLPs, the TLP on ``bc_start`` or
       ``ct_ctrl``'s next pick (new outputs ``bc_next_valid`` and
       ``bc_next_class``) and its held beats, and the readable class with the
       earliest deadline reads, a queued head waiting for its beats first.
       With no TLP queued the next pick's class reads first, and a send of it
       may start on three beats as a queued head does, also with two TLPs in
       flight. At commit 99502ea seven of the eight idle cycles left came
       from the class on egress reading urgently while it already held every
       beat its TLP still needed, which parked a word and made the next slot a
       write just before the next class's start, and one from a send with no
       TLP queued and two in flight. The committed workload run reads 1000
       (999 at 99502ea, port 3 at cycle 3488). Over 80 seeds of the workload
       generator (a scratch set, seeds 2 to 81 on every port, 640 port windows
       of 3,100 cycles) every seed reads 1000 with no idle cycle, against 999
       to 1000 with 74 seeds at 1000 and 8 idle cycles at 99502ea, and 998 to
       1000 with 109 idle cycles and the gap of seed 57 at commit b276047. No
       seed has an idle cycle inside a stored TLP at either of the last two
       commits. A scratch variant of the deadline order without ``bc_next``
       left 25 idle cycles on that set. On 40 of those seeds, with the order
       and start rules before commit b276047, rings of three read 993 to 997,
       of four 996 to 999 and of eight 999 to 1000. The word on the SRAM
       command register stays a beat source behind a parked word of its
       class. The gap of seed 57 came from that word: the TLP's last beat
       waited in its half-word register until its class's next beat arrived,
       went into a parked word and a forced write, and the read issued after
       the write landed a cycle after the beat was due. ``buf_ctrl``
       synthesized alone in generic gates (yosys, no ABC) has 37 levels into
       the SRAM write data (41 at 99502ea), 49 into ``held`` and
       ``fetch_ptr`` (59), and 2 from ``eg_return`` to the egress register
       (2). The longest path, 53 levels, now ends at the deadline registers,
       from ``sent``. ``bc_start`` reaches them through 41 levels (46 into
       the egress register, as before) and ``bc_next`` through 7. Mapped by
       ABC to generic gates, the write data takes 25 levels (24), ``held`` 39
       (43), ``eg_return`` to the egress register 5 (4) and the deadline
       registers 44 (43 for the longest path before), with 24,641 cells
       against 21,206. Neither the partition nor the top has been placed on
       this RTL.
     - bench run workload (figure, and the back-to-back check through its
       window, which fails on 99502ea at port 3, cycle 3487, and passes at
       8bed6c9), bench run egress (a read started on its word on the SRAM
       command register and a completion started on three beats, which fail
       on the RTL before commit f00b13a), the stored-TLP check of every run.
       Both egress cases rest on cycle timing as in R41. On scratch copies of
       commit fbbcd67, without the sure start runs workload and egress fail,
       without the start on the newest word runs workload and egress fail,
       and without the sure start's three beats run workload alone fails, so
       the second egress case no longer reaches its cycle under the read order
       of 8bed6c9. The sure start's test of the SRAM slot is covered by no
       test: tied high, every bench run passes and the scratch set still shows
       no idle cycle and no gap. The top's placement on commit 4af8a99 missed
       setup by 122.6 ps with ideal clocks, the worst from the start queue
       through the chained arithmetic of the queued TLPs' beats into the
       deadline registers (``due``). Since commit a5dc194 those beats are
       counted in registers beside the start queue, and ``buf_ctrl`` mapped
       by ABC to generic gates has 29 levels into the deadline registers (44
       before) and 39 in yosys's own gates (53), with 25,666 cells against
       24,358. The top's placement on a5dc194 meets setup with ideal clocks,
       worst slack +6.2 ps and no failing endpoint, its worst paths running
       from ``held`` into the deadline registers. Open until the top's clock
       tree and routing meet setup on this RTL.
   * - R45
     - ``xb_ready`` enters the start decision in ``buf_ctrl`` without a
       register, since the take at an edge frees a slot at the same edge. At
       the top's placement of the first RTL with that start, the path from
       ``xb_ready`` (450 ps input delay) through the start, the take and the
       adders of the read counts missed setup by 444 ps with ideal clocks.
       The start is now formed without the take, which joins it in one gate,
       and the read counts are formed for both outcomes of the take and only
       selected by it. The read decision itself, from the start queue through
       the read order to the park and write select of the SRAM write data,
       missed setup by 247.6 ps after the placement's repair on that RTL.
       With those mended, the top's clock tree (commit f59300b) missed setup
       by 40.6 ps at SS on 213 endpoints, all from ``xb_ready`` through the
       take into the fetch state (``early_next``, ``fetch_ptr``,
       ``fetch_to_limit``), where a take that fetches a beat from a register
       copy or the bypass entered the select of one beat fetched.
     - high
     - The path from ``xb_ready`` restructured, and two stages of the read
       decision formed ahead of it (the start wait's length test and the write
       data's lower half). The fetch state now selects on the read decision
       alone, and a take that fetches a beat, which comes only in a cycle
       without a read, selects last (commit 99502ea). The egress beat
       register's clock gate, whose enable the top's tree on that commit
       failed first (-187.3 ps before repair), opens on ``fire_early`` ahead of
       the take (commit 9f3a27b). Each change left every bench run's output
       unchanged line for line. The top's placement met
       setup on commit f59300b (+7.9 ps with ideal clocks, after repair from
       -313.3 ps) and on commit 99502ea (+11.8 ps, after repair from
       -293.5 ps).
     - the top's placement and clock tree (flow reports). Open until the top
       is signed off on this RTL.
   * - R46
     - No directed bench case reproduces a gap inside a stored 33-beat
       posted TLP behind a long run of one-beat TLPs, as reported for the RTL
       before the change of R43. A case of 2,000 one-beat TLP beats followed
       by 24 such TLPs, paced by the workload's credit model, showed no gap on
       that RTL either, so it was not kept.
     - low
     - Not changed. The stored-TLP check of every run fails such a gap
       wherever a run produces one.
     - none. Open as a weakness of the bench.
