Trunk on M7 and the routed top's ECO
====================================

The routed strip of the record *Top detailed route and sign-off* had both clock
trunks on M5 at M5's default width, since the trunk's wide rule is given on M7
and M5 was among the clock layers, and core_clk reached its latest register at
708.4 ps against 595 ps. This record covers the fix at the top's global route,
the top's detailed route on it, the own checks on the new route, the sign-off
groups that had not been judged, the bump map at the strip's edge, the PHY
ports, and the ECO stage on the routed top. The tree stage and every earlier
stage of both levels are unchanged (their input hashes were checked before
each run); the figures come from the commits named.

Clock layers at global route
----------------------------

The global router gives its clock layer range only to clock nets that clock no
register directly: on the top these are the two trunks, the taps, the upper nets
of the gate trees and the branches to the partitions and SRAMs (about 470 nets
against 2,219 leaf nets, by the cells on them). The top's global route now runs
through ``flow/global_route_rx_strip.tcl``, which gives those nets M6 to M7 and
leaves the partition's stage as it was (commit 5ea30bf).
``make THREADS=14 global-route-rx_strip`` on the unchanged tree stage:

.. code-block:: text

   M7   1281143   40582   3.17%   0 / 0 / 0     (no overflow on any layer)
   trunk and tap guides: M7 4,918.6 um, M6 635.6, M5 164.8, M1 to M4 81.0 each
   timing of global_routed at SS   wns max -4.9   tns max -12.4   worst slack min 26.3
   timing of global_routed at FF   worst slack max 239.3            worst slack min 9.7
   Elapsed (wall clock) time: 35:10.69   Maximum resident set size: 5.5 GB

The same stage had read -10.3 ps of setup at SS with the trunks on M5.

Detailed route
--------------

``make THREADS=14 detail-route-rx_strip``, with jemalloc, beside a sign-off run
of four threads for most of its length:

.. code-block:: text

   iteration 0: 52,823 violations (29 min 53 s), 1: 9,003, 2: 7,645, 3: 208,
   4 to 7: 6, 11, 3, 0
   router violations 0
   nets joined by a port drawn on a partition pin: 1176
   unrouted nets: 0
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:37:11
   Maximum resident set size (kbytes): 21243092

The route has 1,342,185 um of wire, with 11,599 um on M7 (8,265 um before) and
180,603 um on M5 (192,287 um before), and 1,512,155 vias.

Hold buffers by cause on the routed database (``make hold-buffers
LEVEL=rx_strip STAGE=routed``), after the global route's repair added 134:

.. code-block:: text

   9020 hold buffers in 111120 instances of rx_strip (8.12%), taps and fill left out
     shift        3733  3.36%
     functional   3631  3.27%
     sram         1656  1.49%

core_clk on the new route
-------------------------

``make THREADS=2 checks CHECK_STAGE=routed`` reads the routed strip flat
(``scripts/check_clock_insertion.tcl`` at SS, parasitics extracted from the
routed databases of both levels):

.. code-block:: text

   core_clk    33403     466.0     562.1      96.1  top
   core_clk     5743     552.2     586.3      34.1  u_port_0
   core_clk     5743     554.5     588.5      34.1  u_port_1
   core_clk     5743     543.3     577.4      34.1  u_port_6
   core_clk        8     466.0     495.1      29.1  SRAM clock pins
   core_clk    79355     466.0     588.5     122.5  strip, SRAM clock pins included
   PASS core_clk_insertion: 588.5 ps against 595 ps at SS
   FAIL core_clk_skew: 122.5 ps against 100 ps at SS, SRAM clock pins included

By stage, for the partitions: root 52.0 ps, trunk 323.7 to 333.5 ps (budget
330), tap 25.2 to 27.9 ps, tree mean 158.6 to 159.0 ps and latest 175.7 to
176.2 ps from the tap (163 and 180). The trunk now reads within 3.5 ps of its
share, and the insertion is met. The skew is set by the SRAM clock pins, which
the tree stage balances 40 ps ahead of the registers that write them, against
the partitions, whose registers arrive last: from 466.0 ps at the SRAM of port
5 to 588.5 ps in partition 1. Meeting 100 ps needs the SRAM pins no earlier than
488.5 ps or the partitions' latest 22.5 ps earlier, a change at the tree stage.

The other checks on the new route: rx_clk 199.6 ps and 70.5 ps a port, capture
spread 4.3 ps a lane and 5.3 ps a port at SS (as before, since both are inside
the partition), SLVT 3.7% of 353,544 cells, partition utilization 57.1%. The
stage into ``eg_data`` misses setup on ports 0, 3 and 4 (ports 1, 3 and 4
before).

Sign-off groups not judged before
---------------------------------

The groups that the stopped sign-off run had not reached ran on the earlier
routed strip (``--only sdc,constrained,exceptions,levels,goals,record,clocks,routing,ir -j 4``,
2 h 16 min, 21.4 GB):

.. code-block:: text

   FAIL  routing      6 of 7 items passed      (only the pending row, which is removed)
   FAIL  levels       1 of 2 items passed      (only the pending row, which is removed)
   OPEN  ir           1 of 2 items passed      drop/VSS 2.3949 % (at most 2.25) at g_east[7].u_sram.u_macro
   OPEN  sdc, exceptions, constrained, clocks  openroad had not finished after 60 minutes
   OPEN  record       runs/signoff.csv has no row for rx_strip
   ERROR goals        (figures of groups left out of the run)

The constraint audits (``timing/func/SS/audit.tcl``) check each of the 10,565
constraint lines of the strip's effective SDC and 3,500 port paths, and did not
end within their time-out on a loaded machine; ``signoff/rx_strip.toml`` now
sets ``patience = 3``.

VSS reads worse than VDD (1.61%) at the SRAMs because the feed-point script
kept only bumps whose whole 16 um pad lies inside the 153 um outline, which
left out the VSS bump column at x = 150 um over the SRAM column. The chip's
array runs on across the strip's edges, so the script now keeps every bump
whose centre lies inside the outline (commit 007de8b). ``--only ir`` on the
same database with the new feed points, 1,604 s:

.. code-block:: text

   pass drop/VDD 1.6073 % (at most 2.25), 11.3 mV at g_east[1].u_sram.u_macro (134.609, 775.488)
   pass drop/VSS 1.055 % (at most 2.25), 7.38 mV at g_east[7].u_sram.u_macro (134.609, 61.392)

PHY ports
---------

The 1,176 PHY, ``rx_clk`` and ``rx_rst_n`` ports are drawn on the partitions'
pins, since the partitions abut the west edge (requirements, floorplan), so
the nets have no wire and no top cell. Sign-off's electrical item reads 1,168
of them (all but ``rx_clk``) as meeting logic with no buffer, and its
parasitics item finds no wire on the 1,176. A wire drawn inside each shared
shape was tried on a copy of the routed database: extraction then stops with
``[ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm``, so the
shapes stay as they are. ``scripts/check_phy_ports.tcl`` (``make
check-phy-ports``, commit 3e891a6) stands in for both items on those ports:

.. code-block:: text

   PASS phy_port_joins: 1176 of 1176 ports drawn on their partition's pin with no wire between
   PASS phy_port_buffers: 1176 of 1176 ports meet one buffer (rx_clk: its test mux) inside the partition

and ``make check-case-phy-ports`` fails both on a port moved by 0.5 um and a
partition input buffer swapped for an inverter.

Stages run again for unknown reasons
------------------------------------

Two makes stopped while one ran the partition's synthesis left the partition's
stages to be rebuilt in later makes, each stage byte for byte as before (scan,
floorplan, grid, global placement, stitch, placement, tree, global route and
shift-hold hashes all matched), up to the start of its detailed route, which was
stopped. ``make -d`` showed the cause: GNU make 4.4 remakes a target whose
prerequisite was remade in the same run, even when that prerequisite's file is
unchanged ("update target ... due to: unknown reasons", with the ``.inputs``
file older than the output). Each stage now runs its tool only when its output
is missing or older than its ``.inputs`` file (commit 05a6f08). The partition's
``detail_route.log`` in the build folder was overwritten by the stopped run;
its figures stand in the record *Revised outline, chain order and trunk*.

Flat timing and parasitics on the new route
-------------------------------------------

The flat sessions of the same ``make checks`` run (``scripts/check_flat_timing.tcl``,
each mode and corner alone):

.. code-block:: text

   FAIL flat_timing: func SS setup WNS -34.2 ps TNS -642.2 ps
   PASS flat_timing: func SS hold WNS 23.1 ps TNS 0.0 ps
   PASS flat_timing: func FF setup WNS 208.3 ps TNS 0.0 ps
   PASS flat_timing: func FF hold WNS 2.5 ps TNS 0.0 ps
   PASS flat_timing: shift SS setup WNS 948.9 ps TNS 0.0 ps
   PASS flat_timing: shift SS hold WNS 30.5 ps TNS 0.0 ps
   PASS flat_timing: shift FF setup WNS 972.7 ps TNS 0.0 ps
   PASS flat_timing: shift FF hold WNS 5.9 ps TNS 0.0 ps

Shift hold, -38.9 ps at SS and -73.9 ps at FF with the scan_clk trunk on M5,
is met with it on M7, and so is functional hold at FF (-1.0 ps before). The
worst setup path runs from ``xb_ready_5`` into the enables of port 5's
skid-gate clock-gate copies, as before.

The 637 unannotated drivers of the flat sessions, not traced before, are the
488 dummy loads of the top's tree and 144 of the partitions' (``clkload*/Y``,
whose outputs drive nothing) and 5 unread APB inputs, listed by
``report_parasitic_annotation -report_unannotated``. The check now counts only
drivers of a load (commit a962631): on the routed views at func FF it reads
``PASS flat_parasitics: 0 drivers of a load without parasitics`` with 637
drivers of no load listed apart, and on its broken case (twelve delay cells in
front of one flop) ``FAIL flat_parasitics: 12 drivers of a load without
parasitics``.

The flow's own report of each corner in a session of its own, on a final stage
run by hand from the routed database (``FINAL_FROM=routed openroad ...
flow/final.tcl``, 6 min, then ``flow/report.tcl``), before any ECO:

.. code-block:: text

   timing of final at SS   wns max -16.8   tns max -193.6   worst slack min 23.1
   timing of final at FF   worst slack max 222.8              worst slack min 2.5

drc of the new route
--------------------

The same final database, streamed by ``flow/gds.py`` as the GDS stage does,
went through ``signoff run --only drc -j 10`` (75 min, 6.4 GB):

.. code-block:: text

   pass gds/wires, gds/cells, deck (258 rules)
   fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (103.22, 587.28)
   fail rule/M7.W.3: 10 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
        at (102.35, 646.48), (95.76, 299.92) and 8 more
   note: the deck ran on 314 of the die's 1568 windows
   note: 202729 markers lie in 15 rules that stock blocks break too, and are not judged

The M7.W.3 markers lie on the trunks, whose rule is four times M7's width: an
even multiple, which the deck forbids. The kit's extraction gives M7 13.1 to
14.3 ohm/um at every width (record *Revised outline, chain order and trunk*),
so the rule gains through its spacing, and three times the width at twice the
spacing keeps that gain within an odd multiple. The change is at the tree stage,
where the rule is made. The two M4.S.1 markers, 1 nm long, lie in the top
channel near the scan_clk trunk and are not traced yet. The router reported no
violation at either place.

ECO on the routed top
---------------------

``make eco-rx_strip`` (``flow/eco.tcl``) extracts the routed database, repairs
slew and load, then setup and hold at SS and FF together with the PHY paths
kept out, legalizes with every unchanged cell locked, routes only the nets that
the repair touched, and writes ``eco.odb``. Its session reads, before any change
(SS and FF in one session):

.. code-block:: text

   eco nets without a wire in the routed database: 1176
   eco slack before: setup SS -10.3 ps, setup FF 236.7 ps, hold SS 23.1 ps, hold FF -2.0 ps

The stage was run four times on the routed top in this period, each time
changed by what the last one showed:

1. As it stood: ``global_route -start_incremental`` had not ended after 50
   minutes, reading every net's detailed wire (``grt::Net::hasStackedVias``,
   seen by a debugger). A session on the same database that first held each
   wire in its net's global wire started and ended the incremental route in 9 s
   and 0 s.
2. Wires held from before the incremental route to its end: the repair of slew,
   setup and hold and the legalization ran (364 cells moved), and the session
   stopped with a segmentation fault in ``dbWire::destroy`` while the wires were
   put back. A net's global wire had been made a second time after the one of
   the extraction step was destroyed.
3. The held wires put back right after the route started: ``repair_design``
   stopped with a segmentation fault in
   ``sta::ConcreteParasitics::findParasiticNetwork``.
4. Extraction in a session of its own (``scripts/write_views.tcl``), so that
   the stage makes each global wire once, and the wires held through the repair
   as in the second run: the session stopped with a segmentation fault in
   ``sta::Parasitics::parasiticNodeResistorMap`` (``reduceToPi``) at its first
   timing on the extracted parasitics, a step that the third run, on the same
   SPEF and 12 threads, had passed. The faults are thus not tied to one step,
   and all four lie in the database's or the timer's parasitics and wires.
5. The same stage on 4 threads, as the partition's ECO ran: the same fault at
   the same step as the fourth run.

The third run passed the step at which the fourth and fifth stopped, on the
same script up to that point and an extraction of the same database, so the
fault does not follow the script's order alone. The next step is a bounded
session that reads the routed database and the stage's SPEF and times it at SS
and FF, repeated, to find what the fault follows before the stage runs again.

The final stage of the committed flow still reads the routed database; it reads
the ECO's once the stage has ended clean on the routed top.
