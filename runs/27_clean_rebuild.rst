Clean rebuild of both levels
============================

This record holds the rebuild of both levels from a clean checkout by
``make signoff``, in two working periods on 14 threads, with each step's time
and peak memory, the verdicts of both sign-off runs, the own checks, and the
hand-off views built from its databases. It follows *Bench resets and the
shift-mode inputs*; no design or flow input changed since the route of the record
*Leaf buffers for the cut gate copies and the trunk's layers*, and the rebuild
reproduced that route.

The run
-------

A clone of the repository at commit 6871a80 on a new machine, with its build
folder empty:

.. code-block:: text

   make signoff PERIOD=1 THREADS=14     19:21:34 to 21:18:56 UTC, 7,042 s
   make signoff PERIOD=2 THREADS=14     21:18:56 to 23:43:02 UTC, 8,646 s

At 20:05:51 UTC, during the top's global route, the clone was moved on to commit
08fc8a6. The two commits differ in the top's shift constraints (the early
sign-off's fix of the record *Bench resets and the shift-mode inputs*), two run
records and runs/signoff.csv; no flow stage of either level reads them (the
stages' input lists name only the functional constraints of the top), so every
stage kept its inputs, and every sign-off step and own check ran on the files of
commit 08fc8a6.

First period
------------

.. code-block:: text

   STEP build-rx_port            passed in 1617 s    14.2 GB peak   router violations 0
   STEP global-route-rx_strip    passed in 4931 s     6.1 GB peak
   STEP signoff-rx_port          passed in  440 s     7.8 GB peak   SIGNOFF PASS rx_port: 26 passed
   STEP scan-shift-rx_port       passed in   54 s     0.6 GB peak   chains 0 and 1 pass
   signoff: 4 passed, 0 failed

A full run of CI (21 min, 8 threads) ran beside the top's clock-tree and global
route stages from 20:06 to 20:27. Stage times, from each stage log's creation
and last write:

.. list-table::
   :header-rows: 1

   * - stage
     - rx_port
     - rx_strip
   * - synthesis, scan, floorplan, grid
     - 23, 7, 8, 19 s
     - 97, 14, 18, 105 s
   * - global placement, stitch, placement
     - 56, 7, 34 s
     - 234, 12, 187 s
   * - clock tree and its repair
     - 109 s
     - 17 min
   * - global route and its repair
     - 83 s (shift hold 37 s)
     - 50 min
   * - detailed route, final, GDS
     - 16 min 5 s, 50 s, 7 s
     - 35 min 25 s, 4 min 13 s, 40 s

The partition came out as in the earlier rebuilds: setup +29.5 ps at SS, hold
+3.3 ps at FF, router 0 violations, IR drop 0.30%, and runs/signoff.csv was
left unchanged by its ``--record``.

The top's global route
----------------------

The router's final report, the timing after the repair and the trunk's layers
read as in the record *Leaf buffers for the cut gate copies and the trunk's
layers*:

.. code-block:: text

   M2 31.63%   M3 45.11%   M4 32.81%   M5 19.27%   M6 14.58%   M7 3.34%   overflow 0 / 0 / 0
   before repair:  worst slack max -40.9   worst slack min -12.8
   Inserted 1980 hold buffers (first pass), 88 (second)
   after repair:   worst slack max 28.2    worst slack min 7.2
   Design area 115460 um^2 78% utilization
   trunk nets checked for guides below M6-M7: 50, off their layers: 1
     off its layers: clock_trunk_pair_6_net 26.2 um        (then every net routed again in full)

The first route's congestion file (``congestion.rpt``) names one gcell with an
overflow of one track (horizontal congestion, capacity 21, usage 22; the report
names no layer), in the trunk channel at x 95.19 um, y 178.98 um, which the
router's extra iterations removed.

.. image:: pictures/rx_strip_global_routed_congestion.png
   :width: 120

``runs/pictures/rx_strip_global_routed_congestion.png`` (scripts/layout_picture.py
on this run's global-routed database, with the gcell of ``congestion.rpt``).

Hold buffers by cause (``make hold-buffers LEVEL=rx_strip``):

.. list-table::
   :header-rows: 1

   * - checkpoint
     - all
     - shift
     - functional
     - SRAM inputs
   * - tree stage
     - 5,647 (5.24% of 107,743)
     - 3,151 (2.92%)
     - 1,885 (1.75%)
     - 611 (0.57%)
   * - global route
     - 7,715 (6.92% of 111,428)
     - 5,091 (4.57%)
     - 2,013 (1.81%)
     - 611 (0.55%)

The same counts as the record *Leaf buffers for the cut gate copies and the
trunk's layers*: the shift-path buffers miss 2% of the top's instances (design
review, R33), a listed miss with its attempts in signoff/pending.

Second period
-------------

The top's detailed route opened the period alone on the machine (14 threads,
jemalloc), and its final stage followed:

.. code-block:: text

   STEP detail-route-rx_strip    passed in 2129 s    21.4 GB peak   router violations 0
     violations by iteration: 54301, 9550, 8095, 205, 8, 0
   STEP build-rx_strip           passed in  802 s     4.3 GB peak
   STEP signoff-rx_strip         passed in 5703 s    21.6 GB peak   SIGNOFF OPEN rx_strip: 25 passed    (7 threads)
   STEP scan-shift-rx_strip      passed in  894 s     4.3 GB peak   8 of 8 chains                      (3 threads, beside it)
   STEP checks                   passed in 2961 s     7.0 GB peak   every own check passes             (3 threads, beside it)
   STEP xcheck                   passed in   12 s     0.1 GB peak   74536 checks over 820 core cycles, 0 unknown
   signoff: 6 passed, 0 failed

The period took 2 h 24 min, the whole rebuild 4 h 21 min.

Flow report of the final database, one corner a session (``final.*.timing``):

.. code-block:: text

   SS   wns max 0.0   worst slack max 7.8     worst slack min 19.2
   TT   wns max 0.0   worst slack max 174.3   worst slack min 13.0
   FF   wns max 0.0   worst slack max 246.3   worst slack min 1.0

The route, its iterations and its timing are those of the record *Leaf buffers
for the cut gate copies and the trunk's layers* (2,178 s and 21.4 GB there).

Sign-off of the top
-------------------

``signoff run signoff/rx_strip.toml -j 7 --record`` (signoff 1.6d), the step
``signoff-rx_strip``:

.. code-block:: text

   SIGNOFF OPEN rx_strip (not signed off): 25 passed; open: parasitics, electrical, goals;
     not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - verdict
     - what it read
   * - size, bench (20 of 20), structure, design, coverage, equiv, crossings,
       placement, rtl, gatesim (14 of 14), lvs (7 of 7), grid, power, corners,
       macros, ir, mutants, drc (3 of 3), exceptions, clocks (13 of 13),
       constrained (19 of 19), sdc (32 of 32), routing (6 of 6), levels
     - PASS
     - gatesim: every test from seed1, seed2, seed3 and the all-ones start on
       the synthesized and the final netlist; constrained: the shift
       exception on the functional inputs is now taken in full (record
       *Bench resets and the shift-mode inputs*); drc on 314 of the die's
       1,568 windows
   * - slack
     - PASS, 36 of 36
     - func: setup +7.842 ps at SS, +174.3 ps at TT, +246.3 ps at FF; hold
       +19.2 ps at SS, +13.0 ps at TT, +0.971 ps at FF. Shift: setup
       +949.4 ps at SS, hold +0.971 ps at FF
   * - ir
     - PASS
     - static, 1.62% on VDD (177 source points) and 1.07% on VSS (285), against
       the top's 2.25%
   * - power
     - PASS
     - 207.94 mW for the strip, each partition at the 11.14 mW of its own run
       and each SRAM at the assumed 6 mW (an estimate)
   * - parasitics
     - OPEN, 0 of 3
     - 1,176 nets at each corner, under the tool row (the PHY ports drawn on
       the partitions' pins)
   * - electrical
     - OPEN, 12 of 13
     - port_buffers: 1,168 ports, under the tool row
   * - goals
     - OPEN, 2 of 3
     - aspect_ratio: "this run measured no figure height_um", under the tool
       row; ``make check-floorplan-rx_strip`` stands in (6.38:1)

The three open items are the tool rows of signoff/pending, tried again here on
signoff 1.6d with the same result; every other item passes, so the only bars
between the strip and SIGNOFF PASS are those rows. The run wrote the same
figures to runs/signoff.csv as the committed ones (setup 0.007842 ns, hold
0.000971 ns, power 207.94 mW, wire 1.3578e6 um), so its ``--record`` changed
nothing.

Own checks
----------

``make THREADS=3 checks CHECK_STAGE=final``, the step ``checks`` beside the
sign-off (2,961 s, 7.0 GB peak), every check passed:

.. code-block:: text

   PASS slvt_share: rx_port 3.5% of 30305 cells against 28%
   PASS slvt_share: rx_strip own 4.5% of 111412 cells against 28%
   PASS slvt_share: strip, 8 partitions 3.8% of 353852 cells against 28%
   PASS partition_utilization: 57.1% routed against 58% within 1 point
   PASS phy_port_joins: 1176 of 1176 ports drawn on their partition's pin with no wire between
   PASS phy_port_buffers: 1176 of 1176 ports meet one buffer (rx_clk: its test mux) inside the partition
   PASS shift_exceptions_all: 2 exceptions on register pins proved      (rx_port: lines 52 and 59)
   PASS shift_exceptions: set_false_path at constraints/rx_strip_shift.sdc:85: 33486 D pins, each on a scan flop whose SE the shift constraints hold at 1
   PASS shift_exceptions_all: 4 exceptions on register pins proved      (rx_strip: lines 70, 73, 74 and 85)
   PASS cut_through: ports 0 to 7, 8 core cycles against 9, 0 of 8 stages miss setup at SS
   PASS rx_clk_insertion and rx_clk_skew: every port 199.6 ps against 350, 70.5 ps against 80
   PASS core_clk_insertion: 593.7 ps against 595 ps at SS
   PASS core_clk_skew: 94.7 ps against 100 ps at SS, SRAM clock pins included
   PASS capture_skew: every port 4.3 ps a lane and 5.3 ps a port at SS, 3.3 and 4.6 ps at FF
   PASS flat_parasitics: 0 drivers of a load without parasitics       (each of the four sessions)
   PASS flat_timing: func SS setup WNS 3.0 ps, hold WNS 19.2 ps
   PASS flat_timing: func FF setup WNS 232.2 ps, hold WNS 1.0 ps
   PASS flat_timing: shift SS setup WNS 949.4 ps, hold WNS 31.4 ps
   PASS flat_timing: shift FF setup WNS 973.0 ps, hold WNS 6.5 ps
   SRAM output hold: +135.1 ps at FF, +102.9 ps at SS; SRAM output setup +532.6 ps at FF, +421.2 ps at SS

Scan shift (``make THREADS=3 scan-shift-rx_strip``, 894 s, 4.3 GB peak): 8 of 8
chains.

core_clk insertion by branch (``clock_insertion_SS.log``, the routed, extracted
strip read flat at SS), against the budget of 45, 330, 30 and 180 ps:

.. code-block:: text

   branch        root (ps)  trunk   tap   tree mean   tree   latest
   partition 0      51.0    338.9   25.6    158.6    175.8   591.3
   partition 1      51.0    338.4   28.0    159.0    176.2   593.7
   partition 2      51.0    339.5   27.0    158.8    176.0   593.5
   partition 3      51.0    337.2   26.0    158.8    175.9   590.1
   partition 4      51.0    336.6   27.7    159.1    176.3   591.5
   partition 5      51.0    338.0   24.7    158.7    175.8   589.5
   partition 6      51.0    333.2   25.9    158.8    175.9   586.1
   partition 7      51.0    333.6   25.4    158.6    175.7   585.9
   top, 55 branches 51.0    333.2 to 339.5   33.2 to 87.1   62.7 to 121.3   66.6 to 137.3   539.0 to 573.7
   SRAM clock pins 499.0 to 507.2 ps; strip 499.0 to 593.7 ps, skew 94.7 ps

The top's taps read 33.2 to 87.1 ps because they hold the delay buffers that
bring each root's mean to the latest one's; their branches stay within 137.3 ps
of the tap. The root stage misses its 45 ps share by 6.0 ps and the trunk its
330 ps by 3.2 to 9.5 ps; the insertion meets 595 ps with 1.3 ps to spare. These
are the figures of the record *Leaf buffers for the cut gate copies and the
trunk's layers*.

Hand-off views
--------------

``make handoff-rx_port THREADS=1`` ran after the partition's sign-off (209 s,
1.9 GB peak), and ``make handoff-rx_strip THREADS=4`` after the top's (1,119 s,
5.6 GB peak), both in the rebuild's checkout at commit 08fc8a6. Every view was
written; the strip's read-back failed:

.. code-block:: text

   FAIL handoff_parasitics: 1176 loaded drivers without parasitics in rx_strip_SS.spef, 493 drivers without a load

These are the PHY, ``rx_clk`` and ``rx_rst_n`` ports, each drawn on its
partition's pin with no wire, so the strip's SPEF has no net for them (the cause
of the sign-off's parasitics tool row). Commit b17d2b1 counts an input port whose
net reaches only one pin of one ``rx_port`` apart, and still fails any other
loaded driver without parasitics. Run by hand on the strip at SS with a copy of
its SPEF that lacks one net (``*D_NET *1``), the check failed naming that net's
driver:

.. code-block:: text

   FAIL handoff_parasitics: 1 loaded drivers without parasitics in bad_SS.spef g_east\[7\].u_buf_ctrl.eg_data\[127\]$_DFF_P_/QN,
     1176 input ports drawn on a partition's pin with no wire, 493 drivers without a load

``make handoff THREADS=4`` in the same checkout moved on to commit b17d2b1 (the
databases unchanged) then built and checked both levels in 1,504 s (5.6 GB
peak, beside a CI run), with 0 FAIL lines:

.. code-block:: text

   PASS handoff_gds: rx_port placed 8 times against 8 in the DEF, with a layout
   PASS handoff_gds: fakeram7_256x256 placed 8 times against 8 in the DEF, with no layout, allowed
   PASS handoff_lef: macro rx_strip is 153.0 x 976.16 um, the database's die 153.0 x 976.16 um
   PASS handoff_lef: 3520 pins in the abstract against 3520 ports of the database, 0 missing, 0 extra, 0 of another use, 0 without a shape
   PASS handoff_liberty: 3518 signal pins and 2 supply pins in the model against 3518 ports of rx_strip.v (SS, TT, FF)
   PASS handoff_liberty: 4770 timing arc sets in the model (SS, TT, FF)
   PASS handoff_parasitics: 0 loaded drivers without parasitics in rx_strip_SS.spef, 1176 input ports drawn on a partition's pin with no wire, 493 drivers without a load
   PASS handoff_timing: func SS setup worst slack 7.842 ps from the hand-off views, 7.842 ps at sign-off, +0.000 ps against 2 ps allowed
   PASS handoff_timing: func SS hold worst slack 19.203 ps from the hand-off views, 19.203 ps at sign-off, +0.000 ps against 2 ps allowed
   PASS handoff_timing: func FF setup worst slack 245.855 ps from the hand-off views, 246.315 ps at sign-off, -0.460 ps against 2 ps allowed
   PASS handoff_timing: func FF hold worst slack 0.971 ps from the hand-off views, 0.971 ps at sign-off, +0.000 ps against 2 ps allowed
   NOTE handoff_timing: shift SS hold worst slack 31.385 ps from the hand-off views, 19.203 ps at sign-off, +12.182 ps, not compared
   partition: func SS setup and hold exact, FF setup -0.209 ps, FF hold exact; GDS, LEF and Liberty read back

The hand-off folder (build/handoff, 1.3 GB, not committed), from MANIFEST.txt:

.. list-table::
   :header-rows: 1

   * - view
     - rx_port
     - rx_strip
   * - GDS (the strip with the partitions merged in; each SRAM an empty cell, since the kit's SRAM has no layout)
     - 51,500,912 bytes
     - 282,723,082 bytes
   * - LEF abstract
     - 85,121
     - 562,691
   * - Liberty SS, TT, FF (one corner a session)
     - 464,209, 463,140, 462,741
     - 3,209,541, 3,202,160, 3,199,021
   * - Verilog netlist
     - 3,835,300
     - 18,380,436
   * - SPEF SS, TT, FF (identical: one set of extraction rules)
     - 58,113,482 each
     - 281,319,833 each
   * - SDC func, shift
     - 210,960, 304,971
     - 1,467,509, 4,234,316

Layout picture
--------------

``scripts/layout_picture.py`` on this run's final stage (400 px wide) wrote a file
identical byte for byte to ``runs/pictures/rx_strip_final.png`` of the record
*Leaf buffers for the cut gate copies and the trunk's layers*, so that picture
stands for this rebuild.

Still open
----------

- The tool rows of signoff/pending: the PHY ports' parasitics and
  port_buffers, and the aspect-ratio goal, with scripts/check_phy_ports.tcl and
  ``make check-floorplan-rx_strip`` standing in. The strip is not signed off by
  the command while they stand.
- The shift-path hold buffers: 5,091, 4.57% of the top's instances at global
  route, against 2% (design review, R33), after the attempts listed in
  signoff/pending.
- The core_clk root stage (51.0 ps against 45) and trunk (333.2 to 339.5 ps
  against 330); the insertion meets 595 ps by 1.3 ps.
- The ECO stage is not part of ``make signoff``; this rebuild left no violation
  for it at either level.
- Sign-off times the strip's shift mode on the partitions' functional models;
  the flat shift sessions above stand in for the partitions' shift paths.
- The weaknesses R36 and R37 of the design review.
- Release 1.0 is not cut from this run: it waits for a rebuild with the ECO stage
  among the steps of ``make signoff``, and ``make handoff`` at the same commit.
