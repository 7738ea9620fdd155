Clock slew at the gate copies and the routed data slews
=======================================================

This record follows *Repair margins at the partition pins and the ECO's
allocator*. It holds the rebuild of the top from its tree stage with the hold
uncertainty kept during the repairs, the causes of two of that record's sign-off
misses (the clock slew behind the clock-gate copies at TT and the data slews at
SS) with their fixes, and the ECO stage's second session, which routes the
partition's ECO to no violation.

What changed, and why
---------------------

- ``flow/repair_margins.tcl`` (committed with the previous record): the clock
  pins that get the repair margins keep the SDC's 10 ps hold uncertainty. Before,
  the setup-only uncertainty that the margins set took the hold uncertainty off
  13,905 clock pins during every hold repair.
- ``flow/cts_rx_strip.tcl``, gate copies over a wide area. The sign-off run of
  the previous record read a clock slew of 82.2 ps at TT against 60 ps at 498 of
  33,488 clock pins. Read on that run's layout and TT parasitics, every pin over
  the limit hangs on one of 53 copies of a clock gate (``ICGx4_ASAP7_75t_L``,
  16 registers each), whose registers spread over 41 to 89 um of half-perimeter
  (``g_east[0].u_buf_ctrl.g_ring[1].g_slot[1].u_upper_gate.u_icg_split5``:
  registers from x = 92 to 145 um and y = 921 to 957 um, 21.1 fF of wire and
  6.1 fF of pins). ``split_clock_gates`` takes a gate's registers in bands from
  south to north, so where the registers spread across the slot, as the ring
  buffers' do, a band spans the slot's width. Worst clock slew of the 1,808
  copies by the half-perimeter of their registers:

  .. code-block:: text

     span (um)   copies   worst slew at TT (ps)   copies over 60 ps
      0 - 20        49          34.5                     0
     20 - 30       308          57.1                     0
     30 - 40       875          60.9                     1
     40 - 50       522          69.3                    21
     50 - 60        25          67.8                     4
     60 - 80        24          80.8                    22
     80 - 200        5          82.2                     5

  Each copy whose registers span more than 36 um is now cut in two at the
  median of its longer side, the half taking a new copy of the gate at its
  registers' centroid on the same clock, enable and test-enable nets; the copies
  left at 36 um or less read at most 58.2 ps on that layout. The cut runs right
  after ``split_clock_gates``, so the gate trees and the leaf balance see it.
- ``flow/global_route_rx_strip.tcl``, data slew margin. The same run read 22 data
  pins at SS over 0.32 ns (0.321 to 0.340 ns), all but one the loads of two
  fanout buffers (``fanout20344`` and ``fanout20280``, BUFx2 driving 24 inputs
  over about 60 um, 33.6 to 40.2 fF), where global route's estimate had met the
  limit with its 10% margin. Global route's ``repair_design`` now takes a 25%
  slew margin (the partition's margin for the same overshoot), and keeps 10% for
  the load.
- ``flow/global_route_rx_strip.tcl``, second pass: the design rules are repaired
  again ahead of the second hold pass. In the first global route of this record
  the output port ``xb_req_1[0]`` read 327 ps at SS after the first repairs and
  route, driven by its port buffer (BUFx2) 65 um away.
- ``flow/eco.tcl`` and ``flow/eco_route.tcl``: the ECO stage runs in two
  sessions (below).

ECO stage: a second session for the route
-----------------------------------------

In the previous record the ECO stage ran to its end on the partition for the
first time and left 333 router violations, 294 of them between a kept wire and a
rerouted or new net, unchanged from the 5th to the 64th iteration; clearing the
named nets' wires and routing again in the same session gave the same 333. This
record's test: the ECO stage's failed database (``make`` settings as there,
``ECO_OUTPUT`` in a folder of its own, 4 threads: 21 min 23 s, 12.4 GB peak,
333 violations again) was routed by ``detailed_route`` in a new session that read
it with every wire. Its iterations read 7, 7, 7, 3, 3 and 0 violations; routing
took 10 min 46 s and the session 14 min 26 s, 11.1 GB peak.

The stage now runs so: ``flow/eco.tcl`` repairs, legalizes and routes the
touched nets as before, counts its violations and writes its database with the
list of nets that may stay without a wire and the kept wires' signatures;
``flow/eco_route.tcl`` routes that database again in a session of its own, then
judges router violations, unrouted nets and antennas, writes ``eco.odb`` only
when none is left, extracts, and reports the slack. ``make THREADS=4
eco-rx_port`` on the signed-off partition (commit d050c1c, ``eco.log``):

.. code-block:: text

   eco slack before: setup SS 29.5 ps, setup FF 207.1 ps, hold SS 34.3 ps, hold FF 3.3 ps
   [INFO RSZ-0038] Inserted 13 buffers in 9 nets.
   [INFO RSZ-0032] Inserted 461 hold buffers.
   eco nets touched by the repair: 882, without a wire before routing: 882 of 30943
   eco net u_align_buf.odd_in\[75\] routed again for DRT-1231 on u_align_buf.g_entry\[9\].entry_data\[75\]$_DFF_P_/D
   eco net net4585 routed again for DRT-1231 on u_frame_parser.fp_word\[34\]$_DFF_P_/SE
   router violations 333
   eco nets rerouted: 884 of 30943 in 3 detailed routes
   eco nets changed by the router outside the rerouted ones: 63 of 30059
   eco first route written with 333 router violations
   router violations 0
   eco nets changed by the second route among those that kept their wires: 65 of 30059
   eco nets without a wire after routing: 0
   eco slack after: setup SS 29.8 ps, setup FF 207.1 ps, hold SS 34.1 ps, hold FF 13.1 ps
   42:17.75 elapsed, 12.4 GB peak resident (second session's route: 11 min 48 s)

The hold repair ran at the stage's default margin, so FF hold rose from 3.3 to
13.1 ps. The ECO's database was not filled, streamed or signed off: the final
stage still reads ``routed.odb`` at both levels, and the ECO joins ``make
signoff`` in a later rebuild, since the partition's final views feed every stage
of the top. The top's ECO (its first session's route grew to 25.3 GB at 40% of
the first iteration in the previous record) was not run again.

The top from its tree stage
---------------------------

Each run below was started by ``make THREADS=14 global-route-rx_strip`` from the
previous record's placed database, which stands (its inputs are unchanged).

Tree stage with the hold uncertainty kept (commit ef4a56c, the top's tree stage
alone by ``make THREADS=14 cts-rx_strip``, 11 min 46 s, 3.1 GB peak;
``cts.log``):

.. code-block:: text

   repair margin: 15.0 ps more setup uncertainty at 12089 partition-fed register clock pins
   repair margin: 80.0 ps more setup uncertainty at 8 partition core_clk pins
   repair margin: 30.0 ps more setup uncertainty at 1808 clock-gate pins
   setup: 2604 endpoints, 103 buffers inserted, 23 removed, 1123 resized (891 by VT)
   hold: 5280 endpoints, WNS -38.5 to +10.0 ps, 1796 hold buffers
   worst slack max 33.0   worst slack min 9.5   Design area 114771 um^2 77% utilization

With the SDC's hold uncertainty kept, the hold repair found 5,280 endpoints
where the previous record's found 2,518, and the tree stage's database holds
5,647 hold buffers by ``make hold-buffers`` (shift 3,151 = 2.92% of 107,743
instances, functional 1,885, SRAM 611), against 3,157 (shift 367) in the
previous record. The previous record's shift figure came from the hold repair
that saw no hold uncertainty at the margin pins, and this one replaces it.

Three global routes followed, the first two of which are superseded:

.. list-table::
   :header-rows: 1

   * - run
     - gate copies cut
     - outcome
   * - 1: commit d08e7b4, on the tree database above
     - 1,075, ahead of the first global route (``split_wide_gate_copies`` in the
       stage's layer setting), legalized with at most 8.1 um of displacement
     - 28 min 3 s, 5.8 GB; overflow 0; setup +31.7 ps, hold +10.0 ps; 7,099 hold
       buffers (shift 4,377 = 3.96% of 110,639, functional 2,111, SRAM 611);
       one slew miss in the estimate, the output port ``xb_req_1[0]`` at
       327 ps at SS
   * - 2: commit 65e09b7, the cut moved to the tree stage
     - 1,076, before the gate trees are built and balanced
     - tree stage: 7,227 hold endpoints, 7,410 hold buffers (shift 5,080 =
       4.57%, functional 1,914, SRAM 416); the first global route kept its
       overflow through 100 extra iterations, in which it took the non-default
       rule off ``clock_delay_94_net23895`` and then off the trunk net
       ``clock_trunk_pair_6_net``; stopped
   * - 3: commit d5bd09d, the cut after the tree again, and the design rules
       repaired again ahead of the second hold pass
     - 1,075, as in run 1
     - below

The cut after the tree moves the registers of the cut copies a few ps ahead of
their neighbours in the chains (a copy that drives 8 registers switches faster
than one that drives 16), which is why the shift paths' hold buffers rise from
3,151 to 4,377. Cut before the trees, the copies took more hold buffers still
and the route did not converge, so the cut stays after the tree.

Run 3 (``make THREADS=14 global-route-rx_strip``, tree stage and global route,
53 min 27 s with the tree stage beside the partition's ECO run, 5.9 GB peak;
``global_route.log``, ``global_routed.SS.timing`` and ``global_routed.FF.timing``):

.. code-block:: text

   gate copies cut for a span over 36.0 um: 1075 new copies
   after global route:   worst slack max -22.1   worst slack min -26.6   tns max -39.0
   test-enable tree: 60 nets repaired against 200 ps; 51 buffers in 29 nets
   design rules at a 25% slew margin: 294 buffers in 201 nets, 86 resized
   setup: 888 endpoints, WNS to +20.0 ps with the margins (43 buffers, 471 resized, 419 by VT)
   hold: 1426 endpoints, WNS -26.6 to +10.0 ps, 1445 hold buffers
   second pass: test-enable tree 111 nets, no design-rule buffer; 7 hold endpoints, 7 hold buffers
   after the second pass: worst slack max 31.7   worst slack min 10.0   Design area 115344 um^2 78% utilization
   max slew: xb_req_1[0] 327.11 ps against 320.00 (in the estimate, after both passes)
   overflow 0 on every layer; M3 at 45.1%, M7 at 3.4%
   timing of global_routed at SS   wns max 0.0   worst slack max 31.7    worst slack min 23.7
   timing of global_routed at FF   wns max 0.0   worst slack max 247.0   worst slack min 10.0

The second pass's design-rule repair did not take the port: its figures are run
1's to the digit. On the previous record's routed strip, where the same port
buffer stands at the same place (the placement is unchanged), the extracted slew
at ``xb_req_1[0]`` read 165.0 ps at SS, so global route's estimate of that net is
pessimistic and the route was started.

Hold buffers of run 3's database by cause (``scripts/count_hold_buffers.tcl``,
the script of ``make hold-buffers``, run directly so that make did not weigh the
top's stages while the route ran):

.. code-block:: text

   global_routed:  7099 hold buffers in 110639 instances (6.42%): shift 4377 (3.96%), functional 2111, sram 611

Detailed route and final stage
------------------------------

``make signoff PERIOD=2 THREADS=14`` at commit 0866154, the top's detailed route
alone on the machine (14 threads, jemalloc):

.. code-block:: text

   STEP detail-route-rx_strip: make THREADS=14 detail-route-rx_strip
     passed in 2772 s
       router violations 0
       2772.42 s elapsed, 21372216 kB peak resident
   violations by iteration: 54567, 9978, 8112, 203, 5, 3, 3, 0
   STEP build-rx_strip: make THREADS=14 final-rx_strip gds-rx_strip
     passed in 775 s
       774.83 s elapsed, 4333276 kB peak resident   (521,745 fillers)

Flow report of the final database, one corner a session (``final.SS.timing``,
``final.TT.timing``, ``final.FF.timing``):

.. code-block:: text

   SS   wns max 0.0   worst slack max 10.3    worst slack min 17.6
   TT   wns max 0.0   worst slack max 163.8   worst slack min 5.3
   FF   wns max 0.0   worst slack max 240.1   worst slack min -7.2
   FF worst hold: u_egress_0.xb_data[61] (clock 346.2 ps) to
     g_east[0].u_buf_ctrl.g_ring[0].g_slot[1].upper_beat[85]/SI (clock 424.7 ps), -7.2 ps

Own checks (``make THREADS=3 checks CHECK_STAGE=final``, side by side with the
sign-off run, 2,960 s, 7.0 GB peak):

.. code-block:: text

   PASS slvt_share: rx_port 3.5% of 30305 cells against 28%
   PASS slvt_share: rx_strip own 4.2% of 110623 cells against 28%
   PASS slvt_share: strip, 8 partitions 3.7% of 353063 cells against 28%
   PASS partition_utilization: 57.1% routed against 58% within 1 point
   PASS phy_port_joins: 1176 of 1176 ports drawn on their partition's pin with no wire between
   PASS phy_port_buffers: 1176 of 1176 ports meet one buffer (rx_clk: its test mux) inside the partition
   PASS shift_exceptions_all: 2 exceptions on register pins proved      (rx_port: lines 52 and 59)
   PASS shift_exceptions_all: 3 exceptions on register pins proved      (rx_strip: lines 70, 73 and 74)
   PASS cut_through: ports 0 to 7, 8 core cycles against 9, 0 of 8 stages miss setup at SS
   PASS rx_clk_insertion and rx_clk_skew: every port 199.6 ps against 350, 70.5 ps against 80
   FAIL core_clk_insertion: 621.1 ps against 595 ps at SS
   FAIL core_clk_skew: 125.3 ps against 100 ps at SS, SRAM clock pins included
   PASS capture_skew: every port 4.3 ps a lane and 5.3 ps a port at SS, 3.3 and 4.6 ps at FF
   PASS flat_timing: func SS setup WNS 5.8 ps, hold WNS 17.6 ps
   PASS flat_timing: func FF setup WNS 227.3 ps
   FAIL flat_timing: func FF hold WNS -7.2 ps TNS -31.0 ps
   PASS flat_timing: shift SS setup WNS 949.4 ps, hold WNS 30.0 ps
   PASS flat_timing: shift FF setup WNS 973.0 ps, hold WNS 6.4 ps
   SRAM output hold: +119.9 ps at FF, +83.1 ps at SS; SRAM output setup +537.1 ps at FF, +433.2 ps at SS

The shift sessions now end with a verdict (the previous record's stopped on the
SRAM-output report). Scan shift (``make THREADS=3 scan-shift-rx_strip``, on the
stitched netlist, whose stage stands): 8 of 8 chains over 12,075 cycles, 6 s with
the simulation model already built.

core_clk insertion, branch by branch (``clock_insertion_SS.log``): every branch
but one ends at 595.4 ps or earlier (the partitions 584.4 to 595.4 ps, the top's
other gate trees and leaves 538.0 to 587.6 ps). The one is port 0's gate tree
``gates_0_1``: tree mean 133.1 ps against 99 to 120 ps for the others, latest
621.1 ps at ``g_east[0].u_buf_ctrl.g_ring[1].g_slot[1].upper_beat[90]``. Its clock
path at SS:

.. code-block:: text

   clock_tap_0_gates/Y (BUFx24_ASAP7_75t_SL)                     396.6
   clock_gates_0_1/Y (BUFx12f_ASAP7_75t_L)                       436.3
   clkbuf_0_clock_gates_0_1_net/Y (BUFx12f_ASAP7_75t_SL)         455.6
   clkbuf_2_1__f_clock_gates_0_1_net/Y (BUFx12f_ASAP7_75t_SL)    499.6   56 loads, 134.9 fF, slew 142.0 ps
   ...u_upper_gate.u_icg_split5_w0_w0/GCLK (ICGx4_ASAP7_75t_L)   618.6   (119.0 ps through the gate)
   ...upper_beat[90]$_DFF_P_/CLK                                  621.1

On the previous record's route the same leaf net (then
``clknet_2_1__leaf_clock_gates_0_1_net``) drove 15 gate copies with 25.5 to
36.5 fF. The wide copies of the ring slots of port 0 hung on that one leaf, and
each was cut up to twice, so the leaf took 41 more gate copies, each a clock pin
and a run of wire to its registers' centroid. The cut made after the tree keeps
every new copy on its original copy's leaf net, which no step rebuffers: the
next try gives a leaf whose load grows by the cut a clone of its buffer, on the
same input net and placed among the new copies, so that the leaf's delay is kept.
The FF hold miss lies on the same tree (``g_ring[0].g_slot[1].upper_beat[85]``,
clocked at 424.7 ps at FF against the egress register's 346.2 ps).

Sign-off of the rebuilt top
---------------------------

``signoff run signoff/rx_strip.toml -j 7 --record`` (signoff 1.6d), the step
``signoff-rx_strip`` of the same ``make signoff PERIOD=2`` run, started at 07:52
UTC beside the own checks and the scan shift:

.. code-block:: text

   SIGNOFF FAIL rx_strip (not signed off): 22 passed; failed: routing, drc, electrical;
     open: parasitics, slack, clocks, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - verdict
     - what it read
   * - lock, size, design, bench, structure, coverage, placement, crossings,
       equiv, grid, rtl, gatesim, lvs (7 of 7), macros, power, corners, mutants,
       ir, exceptions, constrained, sdc (32 of 32), levels
     - PASS
     - exceptions: the note names the shift constraints' lines 70, 73 and 74 as
       in need of the project's proof, which ``make check-shift-exceptions``
       gives (above)
   * - drc
     - 3 of 4 passed
     - the one failing line: "nothing fails under the pending row
       rx_strip:drc:rule/M4.S.1: remove the row" (the deck on 314 of 1,568
       windows, 5,278 s)
   * - routing
     - 6 of 7 passed
     - the one failing line: "nothing fails under the pending row
       rx_strip:routing:rules/*: remove the row" (5,853 s)
   * - electrical
     - 12 of 14 passed
     - slew met at every pin and corner: "nothing fails under the pending row
       rx_strip:electrical:slew/*: remove the row"; port_buffers 1,168 ports,
       under the tool row
   * - parasitics
     - OPEN
     - 1,176 nets, under the tool row (the PHY ports drawn on the partitions'
       pins)
   * - slack
     - OPEN
     - hold func FF and shift FF -7.179 ps, 8 of 73,378 endpoints, -30.96 ps
       in all (``u_egress_0.xb_data[61]`` to the scan input of
       ``g_east[0].u_buf_ctrl.g_ring[0].g_slot[1].upper_beat[85]``); setup met
       everywhere (+10.345 ps)
   * - clocks
     - OPEN
     - clock slew at TT 61.182 ps against 60 ps at 3 of 33,488 pins
       (``g_east[3].u_buf_ctrl.g_ring[1].g_slot[2].upper_beat[121]``); port
       skew met
   * - goals
     - OPEN
     - aspect_ratio: "this run measured no figure height_um", under the tool row

The run wrote its figures to runs/signoff.csv (setup 0.010345 ns, hold
-0.007179 ns, power 206.77 mW). The rows of signoff/pending for drc, routing and
the electrical slew are removed, as the tool asks; the tool rows (port_buffers,
parasitics, aspect_ratio) read the same on this route.

What the changes gained, against the previous record's route: data slew from 22
pins over (worst 0.340 ns) to none; clock slew at TT from 498 pins over (worst
82.2 ps) to 3 (61.2 ps); drc and routing clean; hold at TT from -0.9 ps to
+5.3 ps; FF hold endpoints from 104 to 8, but the worst from -4.7 to -7.2 ps; and
what they cost: core_clk insertion from 587.6 to 621.1 ps and skew from 95.0 to
125.3 ps, on one gate tree, and 4,377 shift-path hold buffers at global route.

Still open
----------

- Port 0's gate tree ``gates_0_1``: give each leaf whose load the cut raises a
  clone of its buffer for the new copies; that tree carries the core_clk
  insertion and skew misses and the FF hold endpoints.
- Clock slew at 3 pins: the copies spanning 30 to 36 um; a span of 32 um or the
  clone above, judged on the next route.
- Shift-path hold buffers against 2% (design review, R33).
- The ECO stage in ``make signoff``, and the top's ECO route memory.
- Release 1.0 and the top's hand-off views wait for a signed-off top.
