Rebuild with the shorter SRAM lead and the hold cells
=====================================================

Both levels were rebuilt from an empty build folder by ``make signoff
PERIOD=1 THREADS=14`` (started at commit a6d5cd7), and the top's detailed route
opened the second period (``make signoff PERIOD=2 THREADS=14``). Commits 6e3503b
and 680b9a7 landed while the partition was being built, before the top's tree
stage started; they change only files that the partition and the top's stages
before the tree do not read, so every stage of the run read the files of commit
680b9a7.

What changed against the record *Trunk on M7 and the routed top's ECO*, and why:

- ``sram_clock_lead`` from 40 to 10 ps and ``partition_clock_advance`` of 10 ps
  (``flow/rx_strip.tcl``, ``flow/cts_rx_strip.tcl``): the routed strip's
  core_clk skew was 122.5 ps against 100, from the SRAM clock pins at 466.0 ps
  to the partitions' latest register at 588.5 ps, and the partitions' registers
  began at 543.3 ps where the top's ended at 562.1 ps.
- The kit's hold cells ``HB1xp67`` to ``HB4xp67`` (RVT), which the dont_use list
  bars with every ``*xp*`` cell, are freed for hold repair alone (``hold_repair``
  in ``flow/kit.tcl``), since the shorter lead asks more hold delay at the SRAM
  inputs.
- The trunk rule at five times M7's width instead of four, an odd multiple as
  M7.W.3 asks (ten M7.W.3 markers on the earlier route).
- ``flow/clock_gate_margin.tcl``: the top's repairs at the tree stage and global
  route see 30 ps more setup uncertainty at the clock gates' clock pins, since
  the enables of port 5's skid-gate copies read -4.9 ps at global route and
  -16.8 ps once routed. **It reached only 136 of the 1,808 clock gates**: the
  script names each pin by its instance name, and ``get_pins`` did not find the
  1,672 whose names hold escaped brackets (``g_east\[p\]...``, warning STA-0363
  for each). ``get_cells -filter "ref_name =~ ICG*"`` finds all 1,808 on the
  same database. The script is left as it ran, so that the stages of this run
  keep their input hashes; the fix reruns the top from its tree stage.

First period
------------

.. code-block:: text

   STEP build-rx_port            passed in 2393 s    14.2 GB peak   router violations 0
   STEP global-route-rx_strip    passed in 6018 s     5.5 GB peak
   STEP signoff-rx_port          passed in  941 s     7.8 GB peak   SIGNOFF PASS rx_port: 27 passed
   STEP scan-shift-rx_port       passed in   96 s     0.6 GB peak   chains 0 and 1 pass
   signoff: 4 passed, 0 failed

The period took 2 h 43 min (12:59 to 15:42 UTC). The top's synthesis (134 s,
91,890 cells, ``make synth-rx_strip``) ran beside the partition's build from the
same commit, and the period's make found it standing. Stage times, from each
stage log's creation and last write:

.. list-table::
   :header-rows: 1

   * - stage
     - rx_port
     - rx_strip
   * - synthesis, scan, floorplan, grid
     - 31, 11, 12, 42 s
     - 134, 17, 25, 221 s
   * - global placement, stitch, placement
     - 84, 8, 46 s
     - 450, 18, 262 s
   * - clock tree and its repair
     - 153 s
     - 49 min
   * - global route and its repair
     - 126 s (shift hold 66 s)
     - 28 min
   * - detailed route, final, GDS
     - 22 min 43 s, 86 s, 9 s
     -

The partition came out as before: setup +29.5 ps at SS, hold +3.3 ps at FF,
router 0 violations, SIGNOFF PASS with the same figures in runs/signoff.csv.
``make handoff-rx_port`` on it took 5 min 31 s on one thread: every read-back
passed, and the hand-off views read the sign-off's slack within 0.21 ps.

Tree stage
----------

.. code-block:: text

   216 clock gates, 1592 copies added
   trunk root 57.6 ps; taps 364.0 to 369.6 ps
   79 clock delay buffers
   leaves (55 roots): mean arrival 510.4 to 519.5 ps, latest 519.1 to 528.0 ps
   port p: partition pin 389.7 to 396.3 ps, SRAM clock 493.8 to 497.0 ps
   [INFO RSZ-0032] Inserted 1705 hold buffers.      (first pass; the second found none)
   worst slack max 19.3   worst slack min 0.0   Design area 114749 um^2 77% utilization

The SRAM clock pins now sit within 3.2 ps of each other, 10 ps ahead of the leaf
means (against 466.0 to 495.1 ps with the 40 ps lead).

Global route
------------

No overflow on any layer in the router's final report, M7 at 3.13%:

.. code-block:: text

   M2   31.49%   M3   44.90%   M4   32.48%   M5   18.52%   M6   14.20%   M7   3.13%   overflow 0 / 0 / 0
   before repair:  worst slack max -19.2   worst slack min -5.1   tns max -672.7
   after repair:   Inserted 118 hold buffers; Design area 114765 um^2 77% utilization
   timing of global_routed at SS   wns max 0.0   worst slack max 19.9    worst slack min 9.5
   timing of global_routed at FF   wns max 0.0   worst slack max 250.7   worst slack min 0.3

The first route's congestion file (``congestion.rpt``) names four gcells in the
trunk channel (x 97.5 to 102.0 um, at y 61.6, 299.3, 405.3 and 537.5 um) with an
overflow of 1 or 2 tracks, which the router's extra iterations removed. Global
route had read -4.9 ps of setup on the earlier tree; it now reads +19.9 ps.

.. image:: pictures/rx_strip_global_routed_congestion.png
   :width: 120

``runs/pictures/rx_strip_global_routed_congestion.png`` (scripts/layout_picture.py
on the global-routed database, with the four gcells of ``congestion.rpt``).

Hold buffers by cause (``make hold-buffers LEVEL=rx_strip``), all of them
``HB4xp67_ASAP7_75t_R``:

.. list-table::
   :header-rows: 1

   * - checkpoint
     - all
     - shift
     - functional
     - SRAM inputs
   * - tree stage
     - 5,464 (5.08% of 107,548)
     - 2,988 (2.78%)
     - 1,865 (1.73%)
     - 611 (0.57%)
   * - global route
     - 5,582 (5.18% of 107,689)
     - 3,094 (2.87%)
     - 1,877 (1.74%)
     - 611 (0.57%)
   * - earlier route (BUFx2 chains, 40 ps lead)
     - 9,020 (8.12% of 111,120)
     - 3,733 (3.36%)
     - 3,631
     - 1,656

The hold cells took the top's hold buffers from 9,020 to 5,582 with a lead
30 ps shorter, and the shift-path share from 3.36% to 2.87%, still over the 2%
of the design review (R33). The partition's routed database holds 3,079 hold
buffers (2,888 on shift paths), as before.

Second period: detailed route and final stage
---------------------------------------------

``make signoff PERIOD=2 THREADS=14``, the route alone on the machine:

.. code-block:: text

   STEP detail-route-rx_strip   passed in 4409 s   21.1 GB peak   router violations 0
   iterations 0 to 5: 52,566 (22 min 48 s), 9,195, 7,462, 220, 5, 0 violations
   nets joined by a port drawn on a partition pin: 1176, unrouted nets: 0
   wire: 1,338,574 um (M2 208,317, M3 510,510, M4 316,899, M5 180,052, M6 111,578, M7 11,215 um)
   STEP build-rx_strip          passed in 1631 s    4.4 GB peak   541,374 filler cells

The route took 1 h 13 min on 14 threads with jemalloc, against 1 h 37 min for
the earlier tree. The flow's reports of the final stage, each corner in a
session of its own:

.. code-block:: text

   timing of final at SS   wns max -5.2   tns max -5.2   worst slack min  6.8
   timing of final at TT   worst slack max 183.3          worst slack min  0.8
   timing of final at FF   worst slack max 243.8          worst slack min -3.8

The setup miss is one path, from ``u_reg_chain.down_target[3][2]`` into
``u_port_3/reg_req_valid`` (942.3 ps against 937.1 ps required): the
partition's ``reg_`` inputs, where its timing model read up to 77 ps optimistic
against the flat session (``make check-boundary-model``, record *Trunk on M7
and the routed top's ECO*), and where the top's repair at global route had
kept +19.9 ps. The hold miss at FF is a scan input,
``u_egress_0.xb_data[39]`` to ``u_egress_0.xb_data[48]/SI``, between two flops
of different clock-gate copies whose clocks arrive 62.7 ps apart at FF.
Global route had read +0.3 ps of hold at FF. Both are for the ECO stage.

core_clk on the routed strip
----------------------------

``scripts/check_clock_insertion.tcl`` at SS, run by hand on the routed databases
of both levels (views written by ``scripts/write_views.tcl``, 12 min 22 s on 2
threads beside the final stage):

.. code-block:: text

   core_clk    33403     493.2     562.4      69.1  top
   core_clk     5743     545.9     580.0      34.1  u_port_5      (partitions: latest 580.0 to 589.1)
   core_clk     5743     555.1     589.1      34.1  u_port_1
   core_clk        8     493.2     503.9      10.7  SRAM clock pins
   core_clk    79355     493.2     589.1      95.9  strip, SRAM clock pins included
   PASS core_clk_insertion: 589.1 ps against 595 ps at SS
   PASS core_clk_skew: 95.9 ps against 100 ps at SS, SRAM clock pins included

By stage, for the partitions: root 51.7 ps, trunk 326.7 to 334.4 ps (budget
330: ports 0 to 3 read 331.6 to 334.4), tap 24.7 to 27.6 ps (30), tree mean
158.6 to 159.1 ps and latest 175.7 to 176.2 ps from the tap (163 and 180). The
top's leaves read 62.6 to 98.0 ps mean from their taps and the gate trees 98.2
to 107.5 ps, latest 123.0 ps. The SRAM clock pins moved from 466.0 to 495.1 ps
to 493.2 to 503.9 ps, which brings the skew from 122.5 to 95.9 ps. The
partitions' latest registers did not move (588.5 ps before, 589.1 ps now): the
10 ps advance of their pins is not seen on the routed strip, and the skew is
met by the SRAM pins alone, with 4.1 ps to spare.

ECO stage on the rebuilt strip
------------------------------

``make THREADS=8 eco-rx_strip`` on the routed database, with the stage's timing
and repair on one thread (commit 6e3503b) and beside the own checks:

.. code-block:: text

   eco nets without a wire in the routed database: 1176
   eco slack before: setup SS -5.2 ps, setup FF 231.7 ps, hold SS 6.8 ps, hold FF -4.3 ps
   [INFO RSZ-0034] Found 52 slew violations.   [INFO RSZ-0038] Inserted 68 buffers in 52 nets.
   setup: 70 endpoints, WNS -5.164 to +21.036 ps (13 cells resized)
   [INFO RSZ-0046] Found 318 endpoints with hold violations.
   eco clock nets among the touched ones: 0
   Signal 11 received ... odb::dbTechVia::getTopLayer() ... odb::dbWire::getBBox() ... odb::dbWire::destroy

The first timing on the SPEF read for SS and FF, where the fourth and fifth runs
of the earlier record had stopped, passed on one thread, and so did the repair
of slew, setup and hold and the legalization. The session then stopped while
each held wire was copied back into its net's detailed wire and the held copy
destroyed. The held copies now stay as the nets' global wires (commit 7f707bd).
The second run, on the same database:

.. code-block:: text

   eco slack before: setup SS -5.2 ps, setup FF 231.7 ps, hold SS 6.8 ps, hold FF -4.3 ps
   [INFO RSZ-0038] Inserted 68 buffers in 52 nets.      (slew)
   [INFO RSZ-0051] Resized 13 instances                  (setup, -5.164 to +21.036 ps)
   [INFO RSZ-0032] Inserted 5 hold buffers.              (318 endpoints before)
   eco nets touched by the repair: 772, without a wire before routing: 772 of 113471
   [INFO DRT-0150] Reading design.
   Error: eco.tcl, 267 basic_string: construction from null is not valid
   12 min 49 s, 6.3 GB peak

The wires were put back without a fault, and the repair left 772 nets to route;
``pin_access`` then stopped while the detailed router read the design, with
every net's held copy still in the database as its global wire, which is the
first thing to rule out. The repair itself reached the targets on the extracted
parasitics, as the resizer reads them: setup +21.0 ps at SS with its 20 ps
margin, and hold -4.3 to +10.0 ps at FF with its 10 ps margin and 5 hold
buffers. The routed database is unchanged, and the final stage
still reads it.

Own checks on the final stage
-----------------------------

``make THREADS=3 checks CHECK_STAGE=final`` in the second period, beside the
scan shift; the sign-off run beside them was stopped after five minutes to free
the machine for the ECO stage:

.. code-block:: text

   PASS slvt_share: rx_strip own 4.5% of 107673 cells; strip 3.8% of 350113 cells
   PASS partition_utilization: 57.1% routed against 58% within 1 point
   PASS phy_port_joins: 1176 of 1176; PASS phy_port_buffers: 1176 of 1176
   FAIL cut_through_setup: port 4 1 of 8 stages miss setup at SS g_east[4].u_buf_ctrl.eg_data   (other ports pass)
   PASS core_clk_insertion: 589.1 ps against 595 ps at SS
   PASS core_clk_skew: 95.9 ps against 100 ps at SS, SRAM clock pins included
   PASS capture_skew: 4.3 ps a lane, 5.3 ps a port at SS; 3.3 and 4.6 ps at FF
   PASS flat_parasitics: 0 drivers of a load without parasitics
   FAIL flat_timing: func SS setup WNS -52.1 ps TNS -1490.7 ps
   PASS flat_timing: func SS hold WNS 6.8 ps TNS 0.0 ps
   PASS flat_timing: func FF setup WNS 239.5 ps TNS 0.0 ps
   FAIL flat_timing: func FF hold WNS -3.8 ps TNS -11.3 ps
   STEP scan-shift-rx_strip passed in 1657 s: 8 of 8 chains (11,077 to 11,947 flops)

By partition instance, func SS setup reads -52.1 ps in partition 3
(``u_aer.header_log``, fed from the top's register chain through the
partition's ``reg_`` inputs) and -7.3 ps in partition 7, and +27.1 to +29.5 ps
in the others. The flow's report, with the partition's model, reads -5.2 ps on
the same interface: the model's error at ``reg_`` inputs (up to 76.6 ps at SS,
record *Top stitch, clock tree and north cap*) is not yet kept as margin by the
top's repair. The shift sessions had not ended when the period
closed. The FF hold misses are scan inputs of the egress registers, the worst
the one of the flow's report (``u_egress_0.xb_data[48]/SI``, -3.8 ps), then
``u_egress_2.skid_data[14]`` (-3.6 ps) and two of ``u_egress_5`` (-1.4 ps).

Next
----

- Keep the partition model's error as setup margin at the partition pins in the
  top's repairs, and fix ``flow/clock_gate_margin.tcl`` to take the gates by
  library cell; both rerun the top from its tree stage.
- Find why the detailed router's pin access stops on the ECO's database (the
  held copies left as global wires are the first suspect).
- Sign-off of the rebuilt top (drc with the trunk at five times M7's width, the
  constraint audits with ``patience = 3``, and the tool rows tried again).
