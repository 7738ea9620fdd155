Top stitch, clock tree and north cap
====================================

The top was rebuilt from its scan stitch several times on the signed-off
partition's views (``make THREADS=8 global-route-rx_strip``, with the
partition's views held by ``make -o``), each run with the flow of the commit
named. The partition itself was rebuilt from a clean checkout with the fix to
its PHY paths below, and signed off again.

Partition PHY paths
-------------------

Bit 16 of lane 2 (``phy_data[80]``) reached its capture flop 28.5 ps earlier
than the rest of its lane. Its path has the same delay cells as every other
bit, but hold repair on the tree stage's estimates, which read the PHY paths
within a picosecond of its 15 ps margin, had put one ``BUFx2_ASAP7_75t_R``
(29.6 ps at SS) on the other 144 PHY inputs and none on this one:

.. code-block:: text

   phy_data[80]                                   phy_data[81]
     1.2 451.2 v phy_data[80] (in)                  1.1 451.1 v phy_data[81] (in)
                                                   29.6 480.7 v hold7578/Y (BUFx2_ASAP7_75t_R)
    23.9 475.2 v input119/Y (BUFx2_ASAP7_75t_L)    22.7 503.5 v input120/Y (BUFx2_ASAP7_75t_L)

The tree stage now keeps every net from a PHY input to its capture flop out of
repair as well as the delay cells, and the shift-mode hold stage clears the
flag after its own repair. The partition was rebuilt from synthesis in a clean
checkout, through its global route with the flow of commit acc6093 and from
its stitch on with that of commit 92688e0, whose stitch came out
byte-identical (later commits change no input of its stages). The second part
took 63 minutes on 8 threads beside other runs, 12.5 GB peak, and
``signoff run signoff/rx_port.toml -j 8 --record`` passed again:

.. code-block:: text

   580 nets from the PHY inputs to the capture flops kept out of repair
   [INFO DRT-0267] cpu time = 05:03:45, elapsed time = 00:49:04, memory = 9839.87 (MB), peak = 12219.67 (MB)
   router violations 0
   SIGNOFF PASS rx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   1552.75 s elapsed, 7829176 kB peak resident

.. list-table::
   :header-rows: 1

   * - figure
     - before (runs/16)
     - rebuilt
   * - setup slack, SS
     - +30.1 ps
     - +29.5 ps
   * - hold slack, FF
     - +2.1 ps
     - +3.3 ps
   * - cell area
     - 5,080.2 um2
     - 5,069.7 um2
   * - power
     - 11.17 mW
     - 11.14 mW

``make scan-shift-rx_port`` passes both chains (5,871 shift cycles). The LEF
is byte-identical to the previous one, and the timing views differ on the 144
PHY inputs.

Stitch at the top
-----------------

The chains were stitched four ways. Chain wire is the Manhattan length
through each chain that the stitch prints; hold is at the tree stage, where
the top's hold repair runs at SS and FF together.

.. list-table::
   :header-rows: 1

   * - order within a port's slot
     - chain wire a port
     - hold at the tree stage
     - global route
   * - gate groups over the slot (runs/17, one gate tree a leaf)
     - 29.8 to 35.0 mm
     - 4,683 buffers: 2,463 shift (2.28%), 1,665 functional, 555 SRAM
     - overflow, stopped after 20 extra iterations
   * - by location alone (stitch of commit 5ff8d41, an earlier draft of the tree)
     - 5.9 to 7.1 mm
     - 24,032 endpoints short of the 10 ps margin before repair, WNS -43.9 ps at FF; stopped
     - not run
   * - gate groups within bands of 10 um across the slot
     - 23.3 to 27.2 mm
     - not run
     - not run
   * - gate groups within tiles of 5 um (commit 9dec74a)
     - 10.6 to 12.4 mm (7 um: 14 to 15, 10 um: 17 to 20)
     - 24,449 buffers: 20,150 shift (15.8% of 127,575 instances), 2,757 functional, 1,542 SRAM
     - overflow 64,669 after one pass
   * - gate groups over the slot, north cap kept out (commit ce79c14)
     - 26.1 to 29.6 mm
     - 8,407 buffers: 3,548 shift (3.21% of 110,478 instances), 3,217 functional, 1,642 SRAM
     - no overflow, 25.3% usage

The serpentine joins two flops of different gate copies at most steps, and the
copies of one leaf now hang on up to ten gate trees, so a shift path sees the
skew between trees. The hold repair's own count understates its buffers: its
"Inserted 1546" and "Inserted 5489" are insertion points, each a chain of
three or four buffers (``make hold-buffers`` counts the instances). By
location the scan wire is shortest, but no order tried keeps the shift-path
buffers under 2% of the top's instances on the split gate trees.

North cap
---------

A global route of the tiled stitch's tree stage was run with one extra
iteration and ``-allow_congestion`` for its report. Nearly all the overflow
lies at the north end, over the cap and the top of port 0's slot, on the
horizontal layers:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1370164        565458           41.27%            17 /  1 / 30884
   M4             1452720        616001           42.40%            11 /  1 / 20655
   M6             1336066        271077           20.29%             8 /  1 / 8590
   Total          9009746       2939397           32.62%            39 / 18 / 64669

   overflow by 24 um band:  y 960-984: 24586   y 936-960: 36358   y 912-936: 5285   elsewhere: under 320

The cells placed in the cap above partition 0, which the keep-outs left free,
explain it: 652 of port 0's buffer-control cells and 269 hold buffers, whose
wires to SRAM 0 and the channel cross the cap sideways, and run through the
partition's corner, where the horizontal layers have no capacity (the worst
cells, 618 over, are at x = 75 to 78 um, y = 950.8 um). The picture
``runs/pictures/rx_strip_cts_congestion.png`` draws the overflowing cells in red
(``scripts/layout_picture.py ... --congestion``). The cap above the partition
column is now a keep-out like the columns below it (commit ce79c14).

With that keep-out and the gate-group stitch, the top was rebuilt from its
floorplan in the clean checkout (``make THREADS=8 global-route-rx_strip``, 75
minutes from the floorplan), and its global route has no overflow:

.. code-block:: text

   worst slack max 11.1                                   (placement)
   [INFO RSZ-0032] Inserted 8407 hold buffers.            (tree stage, insertion points)
   worst slack max 19.6   worst slack min 9.2             (tree stage, SS and FF together)
   Total          9023087       2278185           25.25%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:01:23
   worst slack max 7.5    worst slack min 7.6             (after repair, SS and FF together)
   Design area 114837 um^2 77% utilization.

``make scan-shift-rx_strip`` shifts every chain of that stitch, with the
rebuilt partition's chains, in 28 minutes on 4 threads:

.. code-block:: text

   PASS chain 0: 11947 flops, 4 lockup latches, inverting, 128 bits after the fill match
   PASS chain 7: 11282 flops, 2 lockup latches, not inverting, 793 bits after the fill match
   scan shift rx_strip: 8 chains over 12075 cycles, 0 failed

Read at SS alone, the global-routed database has -10.3 ps of setup (TNS
-145.8 ps) and +27.4 ps of hold, within the -20 ps at which detailed routing
waits. It holds 8,812 hold buffers: 3,843 on shift paths (3.46% of 110,916
instances), 3,327 functional and 1,642 on SRAM inputs.

Clock tree at the tree stage
----------------------------

The tree stage of the tiled stitch (commit 9dec74a) built the revised tree:
an SLVT test mux with the root buffer beside it, BUFx12f_SL repeaters at most
200 um apart, BUFx16f_SL at the branches and BUFx24_SL at the taps, the gate
copies of each leaf on trees of at most 45 rooted among their gates, and SLVT
leaf buffers. The trunk is estimated with pi models from the measured rule
(13.2 ohm/um, 0.117 fF/um). Arrivals at SS on the placement estimate:

.. code-block:: text

   trunk root 52.1 ps
   tap 0: 355.7 ps   tap 1: 364.6 ps   tap 3 to 7: 354.1 to 356.8 ps
   delay buffer BUFx2_ASAP7_75t_R: 35.8 ps at SS
   delay buffer BUFx2_ASAP7_75t_SL: 22.1 ps at SS
   delay buffer BUFx2_ASAP7_75t_L: 27.4 ps at SS
   133 clock delay buffers
   leaf clock_*: mean arrival 536.6 to 547.9 ps, latest up to 581.3 ps (clock_gates_cap_0)
   port 0 to 7: partition pin 400.0 to 415.7 ps, SRAM clock 487.8 to 504.8 ps

The roots' means are within 11.3 ps of each other after two passes of delay
chains and a last step by the root buffer's threshold voltage, against 22 ps
after one pass of LVT chains. The trunk reads 302 to 313 ps against its 330 ps
share, and the root stage 52.1 ps against 45 ps. The partition pins arrive 14
to 30 ps after the leaves' mean less the partition's 154 ps, however short
their chains, because the BUFx8 beside the trunk drove 20 um of wire into the
pin; the pin's buffer is now an SLVT BUFx16f beside the pin (commit 0d79213).

In the clean checkout's rebuild (commit ce79c14: gate-group stitch, the north
cap kept out, that pin buffer) the same stage reads:

.. code-block:: text

   trunk root 57.6 ps
   tap 0 to 7: 364.0 to 369.6 ps
   67 clock delay buffers
   leaf clock_*: mean arrival 510.4 to 519.5 ps, latest up to 529.5 ps (clock_gates_0_4)
   port 0 to 7: partition pin 389.7 to 396.3 ps, SRAM clock 470.9 to 477.3 ps

The leaves came out about 25 ps faster than in the tiled run, and now the
partition pins, at the tap and one buffer, arrive about 32 ps after the
leaves' mean less the partition's 154 ps.

scan_clk to the partitions
--------------------------

In shift mode a partition's ``rx_clk`` flops take ``scan_clk`` from its own
``scan_clk`` pin. Placement had buffered ``scan_clk`` as a constant net, with
one BUFx24 at y = 495 um driving ports 3 to 7 over about 490 um, and with the
partition's shift-mode views the top's session read ``u_port_7/scan_clk`` at
1,440 to 1,609 ps with 3.0 ns of slew, and ``scan_in[0]`` of ports 4 to 7
short of hold by up to 369 ps. The tree stage now drives the eight pins from a
second trunk beside the first, with the same runs and repeaters.

Own checks at the tree stage
----------------------------

``make checks CHECK_STAGE=cts`` in the clean checkout, with the rebuilt
partition's final views, reads the strip flat with the top's parasitics
estimated from placement and its clock wires at M7's default, so the trunk
reads about 40 ps more here than by the pi models of the tree stage:

.. code-block:: text

   core_clk    33403     518.8     581.6      62.8  top
   core_clk     5743     564.0     601.8      33.1  u_port_0 to u_port_7
   core_clk        8     518.8     527.7       8.9  SRAM clock pins
   FAIL core_clk_insertion: 601.8 ps against 595 ps at SS
   PASS core_clk_skew: 83.0 ps against 100 ps at SS, SRAM clock pins included
   PASS rx_clk_insertion: port 0 199.6 ps against 350 ps at SS   (every port)
   PASS rx_clk_skew: port 0 70.5 ps against 80 ps at SS
   PASS cut_through: port 0 8 core cycles from the FIFO read register to xb_data_0 against 9   (every port)
   PASS slvt_share: strip, 8 partitions 3.6% of 352902 cells against 28%

.. list-table::
   :header-rows: 1

   * - branch
     - root (ps)
     - trunk
     - tap
     - tree mean
     - tree latest
     - latest
   * - partitions
     - 55.8
     - 354.3 to 356.7
     - 25.2 to 27.6
     - 144.7 to 145.0
     - 161.4 to 161.6
     - 597.1 to 601.8
   * - top gate trees
     - 55.8
     - 354.3 to 356.7
     - 43.0 to 91.6
     - 100 to 112
     - 110 to 124
     - 565 to 581.6
   * - top leaves
     - 55.8
     - 354.3 to 356.7
     - 55.1 to 88.8
     - 63.6 to 98.7
     - 66.3 to 108.1
     - 565.4 to 575.7

Flat timing (``scripts/check_flat_timing.tcl``, each mode and corner in a
session of its own, the boundary nets read joined as of commit 75dd292):

.. code-block:: text

   Found 0 partially unannotated drivers.
   FAIL flat_parasitics: 637 drivers without parasitics
   FAIL flat_timing: func SS setup WNS -84.3 ps TNS -665.5 ps
   PASS flat_timing: func SS hold WNS 24.9 ps TNS 0.0 ps
   PASS flat_timing: func FF setup WNS 212.2 ps TNS 0.0 ps
   PASS flat_timing: func FF hold WNS 3.3 ps TNS 0.0 ps
   PASS flat_timing: shift SS setup WNS 948.2 ps TNS 0.0 ps
   PASS flat_timing: shift SS hold WNS 31.7 ps TNS 0.0 ps
   PASS flat_timing: shift FF setup WNS 972.5 ps TNS 0.0 ps
   PASS flat_timing: shift FF hold WNS 9.4 ps TNS 0.0 ps

   u_port_3/u_aer.header_log[58]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1503.7 1527.3  -23.7 (VIOLATED)
   u_port_7/u_lane_capture.g_lane[0].data_q[29]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1077.5 1161.8  -84.3 (VIOLATED)

The worst path runs from ``scan_in[7]`` on the north edge to partition 7's
first scan input, which the functional constraints time with 50 ps outside;
the top's repair read it through the partition's model, whose input checks
have ideal edges. Shift mode now meets setup and hold, against -277.5 ps of
hold before, with the functional outputs out of its timing and every chain
ending on a core_clk flop.

The partitions now set the latest register. Their pins arrive with the tap and
one buffer, about 16 ps later on average than the top's registers less the
partition's own insertion, because the top's leaves came out faster than the
budget. The capture check, on the rebuilt partition under the tiled stitch's
tree stage, reads 4.3 ps a lane and 5.3 ps a port at SS on every instance,
against 28.5 and 29.8 ps before the fix.

Partition model at the boundary
-------------------------------

``scripts/check_boundary_model.tcl`` (``make check-boundary-model``) on the
same views times the top twice, with the partitions by their Liberty models and
flat, and reads the worst slack through every partition pin. How optimistic the
model is, at most (mean), in ps:

.. list-table::
   :header-rows: 1

   * - pins
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``bc_`` inputs (56)
     - 44.5 (34.7)
     - 11.6 (2.9)
     - 24.1 (17.4)
     - 7.3 (2.7)
   * - ``bc_`` outputs (1,200)
     - 10.9 (3.4)
     - 15.2 (13.5)
     - 8.3 (1.4)
     - 9.1 (7.7)
   * - ``reg_`` inputs (336)
     - 76.6 (47.5)
     - 11.3 (-6.8)
     - 42.4 (24.8)
     - 6.2 (-3.0)
   * - ``reg_``, ``err_``, ``tx_`` outputs
     - 6.6 (4.8)
     - 19.2 (14.5)
     - 5.1 (2.4)
     - 11.2 (9.0)
   * - ``core_rst_n`` inputs (8)
     - 67.2 (62.2)
     - -2.9 (-9.6)
     - 37.6 (34.1)
     - -1.8 (-5.0)

The inputs' setup errors come from the model's checks, written with ideal
input edges while the top's drivers give slews of 150 to 190 ps, and the
outputs' hold errors from its clock-to-output arcs, which come from the late
analysis only. Both are to be fixed in the model or kept as a margin in the
top's repair before the top's last repair.

Router memory
-------------

Bounded runs of the partition's detailed route on its shift-held database
(4 threads, stopped at 30% of the first iteration, resident memory sampled
every 20 s) hold the memory of the full route on 8 threads, so it does not
follow the thread count:

.. list-table::
   :header-rows: 1

   * - run
     - 10%
     - 20%
     - 30%
     - time to 30%
   * - 8 threads, glibc (full route of this pass)
     - 4.4 GB
     - 7.0 GB
     - 8.3 GB
     -
   * - 4 threads, glibc
     - 3.6 GB
     - 6.3 GB
     - 7.6 GB
     - 881 s
   * - 4 threads, jemalloc
     -
     - 6.0 GB
     - 2.3 GB
     - 561 s

With jemalloc the memory falls back after each batch of workers, which glibc's
allocator kept, and both runs stood at the same 2,336 violations at 30%. The
top's detailed route now runs with jemalloc (``ROUTE_ENV_rx_strip`` in the
Makefile).

The same bounded run of the top, on a copy of the clean checkout's
global-routed database, sampled every minute:

.. list-table::
   :header-rows: 1

   * - run
     - pin access
     - 10%
     - 20%
     - 30%
     - peak sampled
   * - 8 threads, glibc (second pass, runs/14, 143,271 instances)
     - 20 min 22 s, 1.3 GB
     - 6.8 GB
     - 32.1 GB after 9 min 22 s
     - 32.5 GB at 40%
     - 44.4 GB at 100%
   * - 8 threads, jemalloc (this pass)
     - 12 min 56 s, 1.1 GB
     - 2.8 GB
     - 15.1 GB after 7 min 44 s
     - 3.0 GB after 9 min 7 s
     - 15.3 GB
   * - 14 threads, jemalloc (this pass)
     - 5 min 36 s, 1.1 GB
     - 3.1 GB
     - 15.5 GB after 4 min 18 s
     - 3.4 GB after 5 min 27 s
     - 15.5 GB

The stretch from 10% to 20% takes most of the first third's time and holds
the peak, and with jemalloc the memory is returned once it ends. Where on the
strip those workers lie was not read. Both thread counts stood at the same
11,946 violations at 30%, and 14 threads peak no higher than 8, so the top's
detailed route runs on 14 threads (``make THREADS=14 detail-route-rx_strip``),
within about 16 GB by these runs.

Not run or open
---------------

- The top has no detailed route. Its global-routed database (clean checkout,
  commit ce79c14) is the first period's result; the second period opens with its
  detailed route.
- The clock tree is judged on placement estimates only. The partitions' pins
  could be driven straight from the tap to bring them to the leaves' mean.
- The tree stage's shift-path hold buffers miss the 2% of R33 in every order tried.
- When the clean checkout's make was started again after an interrupted run, it
  rebuilt the partition's synthesis, scan and floorplan although their input
  hashes had not changed, and the floorplan's database came out different. The
  cause was not found; the partition's views were then held with ``make -o``.
