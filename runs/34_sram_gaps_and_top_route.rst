The SRAM gaps opened to the top's cells, and the top's global route
===================================================================

This record follows *The top's clock tree on the registered counts, and
congestion at the trunk*. It holds a rebuild of both levels on a new machine
(build r37): the partition on the flow of commit 5e5c3e2, and the top on the
floorplan of commit 1efc72f, which opens the gaps of the SRAM column to the
top's cells and moves the east pins to the middle of each port's SRAM. The RTL
is that of commit 5e5c3e2.

The partition
-------------

``make THREADS=10 final-rx_port gds-rx_port abstract-rx_port`` ran from
synthesis through the scripted ECO, the final stage, the GDS and the three
timing views, 14:05 to 15:07 UTC. The ECO's route ended with 0 violations,
and the final reports read what record *Give-way after a drop, registered
counts and the partition's ECO* gives (the partition's sign-off was not run
again here):

.. code-block:: text

   final.SS.timing   worst slack max 11.9   worst slack min 35.8
   final.FF.timing   worst slack max 204.9  worst slack min 10.9

The top synthesizes to 157,864 cells (``make synth-rx_strip``), as before.

Trial floorplans
----------------

Two trials ran the top from scan replacement to placement in a scratch build
(r37a, four threads) on timing views written from the partition's routed
database before its ECO, with scratch copies of the floorplan script:

.. list-table::
   :header-rows: 1

   * - floorplan
     - density (global placement)
     - placement wns / tns (ps)
     - overflow, one route without extra iterations
   * - A: gaps open to the east edge, pins over the SRAM's height
     - 0.65
     - -67.6 / -1,558.7
     - 298
   * - C: gaps open for 18 um, pins over the whole slot
     - 0.71
     - -153.7 / -275.5
     - not run

In A the 20 worst endpoints are all ``tx_`` outputs. The worst,
``tx_dllp0_data_6[15]``, leaves its register at x = 78.3 um, passes an INVx1
at (151.2, 135.8) um, in the gap below SRAM 6, and its output buffer at
(150.5, 224.6) um, in the gap above it, to its pin at y = 190.2 um beside the
SRAM: from the pin, each gap was nearer than the channel beside the SRAM, and
the two cells were legalized into different gaps, 89 um apart. In C the worst
endpoint is ``scan_out[7]``, and 19 of the 20 worst are in ``buf_ctrl`` (worst
-12.8 ps).

The floorplan in the flow
-------------------------

Commit 1efc72f keeps each gap open for 18 um from the channel and the rest of
the column out, and puts each port's 278 ``xb_`` and ``tx_`` pins in a 40 um
band at the middle of its SRAM, on M6. From every pin of the band the channel
beside the SRAM lies 37 um away and the open part of a gap at least 43 um.
The rows now take 42,629 um2, 5,284 um2 of it in the gaps (a scratch count on
the floorplan's database).

``make THREADS=10 place-rx_strip`` on the partition's final views, 15:27 to
15:40 UTC:

.. code-block:: text

   global placement   target density 0.71 (timing-driven 0.746, 0.748)
   placement          tns -69.9   wns -69.9   122,801 um2, 83% utilization
   one route, no extra iterations   102 overflow (M2 31, M3 4, M4 55, M6 12), against 565 in record 33

The one failing endpoint is ``scan_out[7]``, -69.9 ps. Port 7's chain ends on
``tx_ack_seq_7[7]`` at (78.1, 9.2) um, the south end of its slot, and the
path runs 1,040 um to its pin on the north edge through 23 repeaters (989.9
ps against 920 ps). Every other endpoint meets setup, the worst at +0.1 ps
(port 2's ``sram_wdata[155]``). The picture of the placed database with that
route's overflowing cells (``make picture LEVEL=rx_strip STAGE=placed
CONGESTION=...``, written as ``rx_strip_placed.png`` and kept here as
``rx_strip_placed_sram_gaps.png``) shows the top's cells in the open part of
each gap:

.. image:: pictures/rx_strip_placed_sram_gaps.png
   :width: 120

The clock tree
--------------

``make THREADS=14 global-route-rx_strip`` began at 15:40 UTC, and the tree
stage ended at 16:34 UTC. Its setup repair, with the flow's repair margins,
began at -186.3 ps on 3,839 endpoints (port 7's ``queue_left[0]``) and ended
at -18.1 ps on 1,353, with 417 buffers inserted and 5,065 cells resized;
hold repair inserted 6,688 buffers, against 3,649 in record 33:

.. code-block:: text

   clock tree   tns max -32.2   wns max -3.5   worst slack min 9.2   124,749 um2, 84% utilization
   taps 356.0 to 363.9 ps; leaves after balance, mean arrivals 492.3 to 508.2 ps
   partition pins 381.2 to 392.0 ps; SRAM clocks 482.6 to 489.4 ps

The leaves arrive about 30 ps later than in record 33 (462.7 to 472.9 ps).
The top's own cells take about 32,800 um2 after the tree (124,749 um2 less
the partitions and SRAMs), 77% of the rows.

A scratch copy of the global route stage, with its own preparation and then
one route without extra iterations, read the tree's database at 3,833
overflow (M2 1,444, M3 7, M4 1,039, M5 4, M6 569, M7 770), against 45,089 in
record 33.

The global route
----------------

The stage's first route removed its overflow in 10 extra iterations (8
minutes 24 seconds; 0 overflow on every layer, 2,430,499 um of wire, 193,411
nets). Read at the global routes before any repair:

.. code-block:: text

   worst slack max -90.8   worst slack min -13.6   tns max -6,102.2

Design-rule repair inserted 74 and then 420 buffers. Setup repair, with the
repair margins, began at -63.6 ps on 2,186 endpoints (a cut copy of port 4's
park gate, ``u_icg_split3_w0/EN``, which carries the clock gates' 30 ps
margin) and ended at -50.3 ps on 1,118 endpoints (port 4's
``start_class[0][0]``), with 387 buffers and 3,003 cells resized. Hold repair
began at -22.2 ps on 3,242 endpoints (SRAM 0's ``addr_in[5]``) and
inserted 2,222 buffers. After the incremental route and legalization (max
displacement 6.0 um) the stage read, at 19:05 UTC:

.. code-block:: text

   worst slack max -67.4   worst slack min -3.6   tns max -1,023.9   125,920 um2, 85% utilization
   max slew   101 pins over the 320 ps limit, worst 562.0 ps at _187124_/Y;
              83 of them output ports on the east edge, most tx_ (tx_dllp1_data_1 14, tx_dllp1_data_0 9)

Setup at -67.4 ps lies below the stage's slack floor of -20 ps, so the stage
stopped with ``global_route_failed.odb`` and no detailed route began. The
slew misses stand at the east outputs, whose port buffers stand at the
channel's side of the SRAM, with the wire over the SRAM to the pin band on M6.
A scratch reading of the failed database at SS with placement parasitics (not
the stage's global-route parasitics, so its figures differ: -89.2 ps) gives
400 or more failing endpoints, and the 400 worst all start at an ``xb_ready_p``
input (450 ps of input delay) and end in ``buf_ctrl``, most of them on ports
2 to 5 (``start_beats``, ``start_class``, ``upper_head``, ``fetch_ptr``).
Those pins now lie in the band at the middle of the SRAM; the paths were not
read further.

Open after this record
----------------------

- The top's global route on this floorplan: its repairs end at -67.4 ps of
  setup and -3.6 ps of hold, below the slack floor of -20 ps, with 101 max-slew
  misses, most at the ``tx_`` outputs. The failing setup paths start at the
  ``xb_ready_p`` inputs (scratch reading above) and are to be mended before
  detailed routing.
- ``scan_out[7]`` missed setup by 69.9 ps at placement over 1,040 um of
  repeaters from the south end of port 7's slot; the tree and global route
  stages were not read on it.
- Hold buffers at the tree stage rose from 3,649 to 6,688.
- Everything after the top's global route: detailed route, sign-off, scan
  shift, own checks and hand-off views on this RTL.
