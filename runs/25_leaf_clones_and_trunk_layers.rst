Leaf buffers for the cut gate copies and the trunk's layers
===========================================================

This record follows *Clock slew at the gate copies and the routed data slews*.
It holds the fix of that record's core_clk and FF hold misses (one leaf of port
0's gate tree loaded with 56 cut gate copies), the cause and fix of a second
core_clk delay found on the way (two trunk nets that the incremental global route
moved from M7 to M5), and the top rebuilt from its global route through sign-off
with both fixes. The tree stage's database stands (its inputs are unchanged), so
every run below starts from it.

What changed, and why
---------------------

All in ``flow/global_route_rx_strip.tcl`` (commit 7113f19).

- Leaf buffers for the cut copies. The cut after the tree kept every new gate copy
  on the leaf net of the copy that it came from, and the wide copies of port 0's
  ring slots hung on one leaf, whose buffer took 56 copies (134.9 fF, 142 ps of
  slew; previous record). The copies that the cut adds now leave their leaf: for
  each leaf net they are taken in groups of at most 12 (``clock_gate_cluster_size``,
  the tree stage's own limit), from south to north, and each group hangs on a copy
  of the leaf's buffer, fed from the same net as that buffer and placed at the
  group's centroid. 1,075 cut copies took 167 such buffers.
- Copies still over 30 um. The previous route read 61.2 ps of clock slew at TT at
  three register clock pins behind copies spanning 30 to 36 um. Cutting at 30 um
  rather than 36 (1,699 new copies against 1,075) raised the latest gate-tree
  registers more than the leaf clones could take back (table below), so the cut
  stays at 36 um and the 619 copies that still span more than 30 um take
  ``ICGx5_ASAP7_75t_L`` in place of ``ICGx4_ASAP7_75t_L``.
- Trunk layers. Read on the previous record's route, ports 0 and 1 reached their
  taps at 394.1 and 391.7 ps at SS against 381.6 to 388.9 ps for ports 2 to 7,
  and partition 0's latest register arrived at 595.4 ps against 595. The trunk's
  net to ports 0 and 1 (``clock_trunk_pair_0_net``) ran 118 um on M5 and port 1's
  tap net 163 um on M5, where every other trunk net runs on M7 at the trunk's rule
  (wire delay from ``clock_trunk_pair_0`` to ``clock_tap_0`` 14.1 ps, slew 50.2 ps,
  against 6.5 ps and 30.4 ps from ``clock_trunk_pair_6`` to ``clock_tap_7``). A
  global route of the tree database alone, and the stage's first global route with
  the cut, put both nets on M6 and M7; the incremental route after the first
  design-rule repair put them on M5 (their guides: 131.7 um and 194.4 um on M5).
  The incremental route does not keep the clock nets' layer range for the nets that
  it routes again. The stage now routes every net in full after the repairs, checks
  the trunk nets (``clock_trunk_*``, ``clock_tap_*``, ``scan_trunk_*``,
  ``clock_partition_*``, ``clock_leaf_*``) for more than 20 um of guides below M6
  (a pin's access guides, one global-route cell long, left out), and after the
  second pass routes in full again if one is off, stopping the stage if that leaves
  one. The SRAM clock nets are left out of the check: all eight had 43 to 64 um
  below M6, alike at every port, where they reach the SRAM's pin on M4.
- The check was seen to fail on a bad input: on the previous record's global-routed
  database it names ``clock_trunk_pair_0_net`` (119.1 um) and ``clock_tap_1_net``
  (160.2 um), and no other trunk net.

Choosing the cut: the latest register of each branch
-----------------------------------------------------

``scripts/gate_tree_latency.tcl`` (new, run directly, one variant a session,
1 thread each, side by side with the sign-off run) reads the tree-stage database
and prints the latest core_clk arrival at SS of each of the top's 56 branches
before and after the stage's layer setting, on the placement estimate with the
platform's wire values everywhere. The figures compare the variants; the budget is
measured on the routed strip. The latest register before the cut is 997.1 ps
(``gates_2_4``).

.. code-block:: text

   variant (environment)                          new copies  leaf buffers  latest after        largest rise            gates_0_1 rise
   cut 36 um, no clones (CLONES=0 UPSIZE_SPAN=1000)   1075         0        1069.1 (gates_0_1)   82.2 ps (gates_0_1)     82.2 ps
   cut 36 um, clones (UPSIZE_SPAN=1000)               1075       167        1007.1 (gates_2_4)   15.5 ps (gates_1_4)     14.5 ps
   cut 30 um, clones (GATE_COPY_SPAN=30 UPSIZE_SPAN=1000)  1699  226        1015.7 (gates_2_4)   21.5 ps (gates_0_1)     21.5 ps
   cut 36 um, clones, ICGx5 over 30 um (the stage)    1075       167        1006.8 (gates_2_4)   15.0 ps (gates_1_4)     14.5 ps

The first variant is the previous record's route, whose routed latest register
(``gates_0_1``, 621.1 ps) arrived 33.5 ps after the top's next branch; its
estimate rises 82.2 ps there. The remaining rise with clones comes from the leaf buffers' shared
input net, which now drives up to five more buffers: at ``gates_2_4`` the tree's
root buffer drives 8 leaf buffers in place of 4. Giving those input nets' drivers
the next larger buffer (tried on the 30 um cut in a scratch session) moved the
latest register by 0.6 ps, and was not kept.

Global route
------------

``make THREADS=14 global-route-rx_strip`` at commit 7113f19, from the standing
tree-stage database: 40 min 58 s to the database, 43 min 34 s with the SS and FF
reports (peak memory not measured in this run; ``global_route.log``,
``global_routed.SS.timing``, ``global_routed.FF.timing``).

.. code-block:: text

   gate copies cut for a span over 36.0 um: 1075 new copies
   leaf buffers added for the cut gate copies: 167
   gate copies over 30.0 um given ICGx5_ASAP7_75t_L: 619
   first global route: overflow 0 after 5 extra iterations (1 min 27 s); M3 45.1%, M7 3.3%
   after global route:   worst slack max -40.9   worst slack min -12.8   tns max -121.9
   test-enable tree: 60 nets, 52 buffers in 29 nets
   design rules at a 25% slew margin: 291 buffers in 201 nets, 86 resized
   setup: 953 endpoints, 43 buffers, 19 removed, 641 resized (578 by VT)
   hold: 1985 endpoints, 1980 hold buffers
   after the first repairs:   worst slack max 32.2   worst slack min 9.0
   trunk nets checked for guides below M6-M7: 50, off their layers: 2
     off its layers: clock_tap_3_net 50.2 um
     off its layers: clock_tap_7_net 61.0 um
   after the full route:   worst slack max 28.3   worst slack min 7.4
   second pass: test-enable tree 112 nets; 8 buffers in 52 nets; 86 hold endpoints, 88 hold buffers
   trunk nets checked for guides below M6-M7: 50, off their layers: 1
     off its layers: clock_trunk_pair_6_net 26.2 um
   trunk nets checked for guides below M6-M7: 50, off their layers: 0     (after the second full route)
   after the second pass:   worst slack max 28.2   worst slack min 7.2   Design area 115460 um^2 78% utilization

The incremental routes took a trunk net off its layers again in both passes (other
nets than in the previous record), and each full route put them back. The full
routes cost the hold repair's margin: FF hold ends at +7.2 ps in the estimate
against the 10 ps margin, and the route was started with it.

Hold buffers of the global-routed database by cause
(``ODB=build/flow/rx_strip/global_routed.odb openroad -threads 1
scripts/count_hold_buffers.tcl``, the script of ``make hold-buffers``, run
directly so that make did not weigh the top's stages while the sign-off ran):

.. code-block:: text

   7715 hold buffers in 111428 instances of rx_strip (6.92%), taps and fill left out
     shift        5091  4.57%
     functional   2013  1.81%
     sram          611  0.55%

Against the previous record's 4,377 shift-path buffers (3.96%): the 619 copies
given the larger gate clock their registers earlier than their chain neighbours,
as the cut did before. Against 2% (design review, R33): a listed miss.

Detailed route and final stage
------------------------------

``make signoff PERIOD=2 THREADS=14`` at commit 7113f19, the top's detailed route
alone on the machine (14 threads, jemalloc):

.. code-block:: text

   STEP detail-route-rx_strip: make THREADS=14 detail-route-rx_strip
     passed in 2177 s
       router violations 0
       2177.60 s elapsed, 21412508 kB peak resident
   violations by iteration: 54301, 9550, 8095, 205, 8, 0
   STEP build-rx_strip: make THREADS=14 final-rx_strip gds-rx_strip
     passed in 713 s
       712.67 s elapsed, 4328176 kB peak resident

Flow report of the final database, one corner a session:

.. code-block:: text

   SS   wns max 0.0   worst slack max 7.8     worst slack min 19.2
   TT   wns max 0.0   worst slack max 174.3   worst slack min 13.0
   FF   wns max 0.0   worst slack max 246.3   worst slack min 1.0

Sign-off of the rebuilt top
---------------------------

``signoff run signoff/rx_strip.toml -j 7 --record`` (signoff 1.6d), the step
``signoff-rx_strip`` of the same ``make signoff PERIOD=2`` run, beside the own
checks and the scan shift (6,906 s, 21.6 GB peak):

.. code-block:: text

   SIGNOFF FAIL rx_strip (not signed off): 23 passed; failed: gatesim, clocks;
     open: parasitics, slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - verdict
     - what it read
   * - lock, size, bench, design, structure, coverage, crossings, equiv, rtl,
       placement, grid, lvs (7 of 7), power, macros, corners, ir, mutants,
       exceptions, constrained, drc (3 of 3), sdc (32 of 32), routing (6 of 6),
       levels
     - PASS
     - exceptions: the note names the shift constraints' lines 70, 73 and 74,
       which ``make check-shift-exceptions`` proves (below)
   * - clocks
     - 13 of 14 passed
     - clock slew at TT 52.3 ps at most against 60 ps, 0 of 33,488 pins over
       (61.2 ps at 3 pins before); port skew met at every corner (core_clk
       23.5 ps at SS against 50). The one failing line: "nothing fails under the
       pending row rx_strip:clocks: remove the row"; the row is removed
   * - gatesim
     - 11 of 14 passed
     - the synthesized netlist passes all 7 tests from seed1, seed2, seed3 and
       the all-ones start; the final netlist passes basic, resets, apb and
       workload from every start, and fails dll, errors and rxreset from seed3
       only, each first on the first APB write: "ERROR apb cycle 29: write
       00000000 to 12c: PSLVERR 1, expected 0" (rxreset), the same at 2ac (dll)
       and 000 (errors). The previous record's final netlist passed every test
       from every start. Cause not yet found; listed in signoff/pending
   * - slack
     - 35 of 36 passed
     - hold in shift mode at FF -0.556 ps at 1 of 72,212 endpoints (the input
       port ``xb_ready_2`` to ``u_egress_2.out_tag[2]``); func mode met at every
       corner: setup SS +7.842 ps, hold SS +19.2 ps, TT +13.0 ps, FF +0.971 ps
   * - electrical
     - 12 of 13 passed
     - port_buffers: 1,168 ports, under the tool row (slew and load met)
   * - parasitics
     - OPEN
     - 1,176 nets at each corner, under the tool row (the PHY ports drawn on
       the partitions' pins)
   * - goals
     - OPEN
     - aspect_ratio: "this run measured no figure height_um", under the tool row

The run wrote its figures to runs/signoff.csv (setup 0.007842 ns, hold
-0.000556 ns, power 207.94 mW, wire 1.3578e6 um). The tool rows read the same
on this route.

Own checks
----------

``make THREADS=3 checks CHECK_STAGE=final``, side by side with the sign-off run
(4,011 s, 7.0 GB peak), every check passed:

.. code-block:: text

   PASS slvt_share: rx_port 3.5% of 30305 cells against 28%
   PASS slvt_share: rx_strip own 4.5% of 111412 cells against 28%
   PASS slvt_share: strip, 8 partitions 3.8% of 353852 cells against 28%
   PASS partition_utilization: 57.1% routed against 58% within 1 point
   PASS phy_port_joins: 1176 of 1176 ports drawn on their partition's pin with no wire between
   PASS phy_port_buffers: 1176 of 1176 ports meet one buffer (rx_clk: its test mux) inside the partition
   PASS shift_exceptions_all: 2 exceptions on register pins proved      (rx_port: lines 52 and 59)
   PASS shift_exceptions_all: 3 exceptions on register pins proved      (rx_strip: lines 70, 73 and 74)
   PASS cut_through: ports 0 to 7, 8 core cycles against 9, 0 of 8 stages miss setup at SS
   PASS rx_clk_insertion and rx_clk_skew: every port 199.6 ps against 350, 70.5 ps against 80
   PASS core_clk_insertion: 593.7 ps against 595 ps at SS
   PASS core_clk_skew: 94.7 ps against 100 ps at SS, SRAM clock pins included
   PASS capture_skew: every port 4.3 ps a lane and 5.3 ps a port at SS, 3.3 and 4.6 ps at FF
   PASS flat_timing: func SS setup WNS 3.0 ps, hold WNS 19.2 ps
   PASS flat_timing: func FF setup WNS 232.2 ps, hold WNS 1.0 ps
   PASS flat_timing: shift SS setup WNS 949.4 ps, hold WNS 31.4 ps
   PASS flat_timing: shift FF setup WNS 973.0 ps, hold WNS 6.5 ps
   SRAM output hold: +135.1 ps at FF, +102.9 ps at SS; SRAM output setup +532.6 ps at FF, +421.2 ps at SS

Scan shift (``make THREADS=3 scan-shift-rx_strip``): 8 of 8 chains. Cross-check
(``make xcheck``): 74,536 checks over 820 core cycles, 0 unknown.

core_clk insertion by branch (``clock_insertion_SS.log``): the top's registers
now end at 573.7 ps (621.1 ps before); ``gates_0_1`` ends at 565.7 ps. The
latest register of the strip is partition 1's at 593.7 ps:

.. code-block:: text

   branch        root (ps)  trunk   tap   tree mean   tree   latest
   partition 0      51.0    338.9   25.6    158.6    175.8   591.3
   partition 1      51.0    338.4   28.0    159.0    176.2   593.7
   partition 2      51.0    339.5   27.0    158.8    176.0   593.5
   partition 7      51.0    333.6   25.4    158.6    175.7   585.9
   top gates_0_1    51.0    338.9   41.9    112.4    133.8   565.7
   SRAM clock pins 499.0 to 507.2 ps; strip 499.0 to 593.7 ps, skew 94.7 ps

The trunk to ports 0 and 1 now reads 338.9 and 338.4 ps (342.4 and 340.0 ps
before). The trunk still misses its 330 ps share of the budget by 3.2 to
9.5 ps, and the root stage (51.0 ps) its 45 ps; the margin to 595 ps is 1.3 ps.

Still open
----------

- Gate-level simulation of the final netlist from seed3: three tests answer the
  first APB write with PSLVERR (above); to be traced on the final netlist.
- Hold in shift mode at FF, -0.556 ps at one endpoint from the input port
  ``xb_ready_2``: the top's ECO stage, not yet in ``make signoff``.
- Shift-path hold buffers: 4.57% against 2% (design review, R33).
- The core_clk trunk (330 ps) and root (45 ps) shares, and the 1.3 ps margin to
  the 595 ps insertion budget.
- Tool rows: PHY ports' parasitics and port_buffers, aspect_ratio, and the
  partitions' shift-mode models (signoff 1.6d, tried again).
- Release 1.0 and the top's hand-off views wait for a signed-off top.
