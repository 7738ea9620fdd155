The top's clock tree on the registered counts, and congestion at the trunk
==========================================================================

This record follows *Give-way after a drop, registered counts and the
partition's ECO*. It holds the top's clock tree and first global route on the
RTL and flow of commit a740d6d (build r34, the partition's final views of that
record), and a first reading of why the global route did not converge.

The clock tree
--------------

The tree stage began again from the standing placement at 01:28 UTC
(``make THREADS=14 global-route-rx_strip``; the session before had ended in
its repair) and ended at 02:47 UTC. Its setup repair, with the repair margins
of the flow, began at -136.3 ps on 3,621 endpoints (the worst at port 1's
``early_next[2]``) and ended at -10.1 ps on 1,149, with 436 buffers and 4,402
cells resized (3,505 by threshold voltage). Hold repair inserted 3,649
buffers:

.. code-block:: text

   clock tree   tns max -96.7   wns max -20.3   worst slack min 5.0   124,703 um2, 84% utilization
   leaves       mean arrivals 462.7 to 472.9 ps; partition pins 379.5 to 388.3 ps; SRAM clocks 480.0 to 486.3 ps

The stage's database read alone at SS with placement parasitics (a scratch
script with the steps of ``flow/report.tcl``) gave -17.2 ps with 109 failing
endpoints, all in ``buf_ctrl``:

.. code-block:: text

   port 5 held[1][0] -> read order -> fanout45850 (BUFx2, 24 loads, 181 ps slew) -> sram_wdata[41]   -17.2 ps
   xb_ready_1 (450 ps) -> take -> fetch select -> fetch_back[0][0]                                  -12.6 ps
   xb_ready_2 (450 ps) -> start -> start_beats[0][3]                                                -11.7 ps

On commit f59300b the same stage had ended at -27.0 ps and -140.3 ps (record
*Start at the egress register*), so the restructured take and the registered
counts leave a tree that the global route's repair would be expected to
close.

The global route
----------------

The global route began at 02:48 UTC. Its first full route did not remove the
overflow in 49 extra iterations (about 2.5 hours), after which the router
took the trunk's non-default rule off ``clock_tap_3_net`` (GRT-0273) and
began another 50. The stage was stopped at 05:41 UTC in the ninth of those,
since the tree stage balanced the trunk on that rule.

To see where the overflow lay, a scratch copy of the stage ran its own
preparation (the gate-copy cut, the leaf buffers, legalization) and then one
global route with no extra iterations:

.. code-block:: text

   layer   demand     usage    overflow
   M2      525,296    38.4%    23,561
   M3    1,092,360    54.2%        75
   M4      659,238    43.3%    12,251
   M5      587,483    34.4%        34
   M6      444,799    32.2%     7,849
   M7      163,122    12.5%     1,319
   total 3,472,298    37.3%    45,089

The same route on the placed database (ideal clocks, no tree) overflowed 565
times. In the congestion report of the tree's database, 82% of the overflow
lies in 440 global-route cells between x = 94 and 100 um, beside the core_clk
trunk and the scan trunk (x = 96.3 um), where the trunk, scan-trunk and tap
nets read usages up to 304 against capacities of 21. The picture of the tree's
database with that report (``make picture LEVEL=rx_strip STAGE=cts
CONGESTION=...``, which writes ``rx_strip_cts.png``, kept here as
``rx_strip_cts_registered_counts.png``) shows the overflow in one cluster a
port, around its tap in the middle of its slot. Across the channel the cells
stand at a density of 0.80 to 0.94 in 2 um columns (y = 530 to 650 um). The top's own cells after the tree take about 32,800 um2
(124,703 um2 less the partitions and SRAMs) of the 39,400 um2 that the
floorplan leaves them in the channel and the north cap, 83%. The stage
reports 84% of the core, against 78% after the global route's repair in the clean rebuild of
commit 08fc8a6 (record *Clean rebuild of both levels*), whose route
converged. The top synthesizes to 157,864 cells on this RTL, against 100,424
on commit 0c32244, whose route converged as well.

.. image:: pictures/rx_strip_cts_registered_counts.png
   :width: 120

A trial floorplan
-----------------

The floorplan keeps the whole SRAM column out of placement, although 35 um of
it stands free between each pair of SRAMs. A trial floorplan, which keeps out
only each SRAM with its 2 um halo, was run through placement in a separate
build (r35) on a scratch copy of ``flow/floorplan_rx_strip.tcl``:

.. list-table::
   :header-rows: 1

   * - placement
     - density (global placement)
     - overflow, one route without extra iterations
     - wns / tns (ps)
   * - column kept out (r34)
     - 0.80, least feasible
     - 565
     - 0.0 / 0.0, worst +10.5
   * - gaps open (trial, r35)
     - 0.65
     - 209
     - -72.1 / -2,079.9

Every one of the trial's 111 failing endpoints is an output port on the east
edge (``tx_``, ``scan_out``): the placer put their last cells into the gaps
above and below the SRAM beside each pin, and the worst, ``tx_dllp0_data_6[21]``,
has its inverter below SRAM 6 and its output buffer above it, 90 um apart on
an INVx1. The trial's tree and global route began at 05:42 UTC
(``make THREADS=12 global-route-rx_strip`` in r35) and had not ended when this
record was written. The trial is not in the flow.

Open after this record
----------------------

- The top's global route on this RTL: the trial's tree and route are to be read
  at the global route, on overflow along the trunk and on the output ports,
  before the floorplan changes in the flow.
- Everything after the top's global route: detailed route, sign-off, scan
  shift, own checks and hand-off views on this RTL.
