Partition ECO on the routed database
====================================

``flow/eco.tcl`` was run on a copy of the partition's routed database from
``build/flow/rx_port``, whose timing matches the sign-off figures of the record
"Revised outline, chain order and trunk", in a work folder outside ``build/``:

.. code-block:: text

   LEVEL=rx_port ECO_HOLD_MARGIN=8 ECO_INPUT=.../routed.odb ECO_OUTPUT=.../eco.odb \
     openroad -no_init -exit -threads 4 flow/eco.tcl

The partition meets timing, so the hold margin was lowered from the level's
15 ps to 8 ps for this run to get a small real edit. With 15 ps the repair on
the extracted parasitics finds 1,134 endpoints under the margin at FF and
inserts 280 buffers, and with 5 ps it inserts 14. ``make eco-rx_port`` was not
run, and the database in ``build/`` is unchanged. The figures below are from the
run of the script as it stands. An earlier run, before three small changes (the
router's report must exist, the PHY paths stop at hard macros, the extracted
network is dropped from the database), routed the same nets to the same SPEF in
56:37 on a machine at a load of about 15.

Cause of the earlier failures
-----------------------------

The two earlier attempts (records "Partition second pass" and "Revised
outline, chain order and trunk") repaired on extracted parasitics and then
routed in the same session. Their scripts were not kept, so the failure was
rebuilt on the routed database with no edit at all: ``extract_parasitics``
followed by ``detailed_route``. The router stood at 447,160 violations at 30%
of its first iteration, with 11.7 GB in use, the same picture as before:

.. code-block:: text

   [INFO RCX-0045] Extract 30634 nets, 320018 rsegs, 320018 caps, 472807 ccs
   Warning: marker bloat 4x width but could not find two grids to add marker cost
     marker -- src: net5005
       bbox = ( 11.844, 87.246 ) - ( 11.862, 87.282 ) on Layer M3
       Completing 30% with 447160 violations.
       elapsed time = 00:04:07, memory = 11653.59 (MB).

Extraction rewrites every wire of the block into its own order and drops the
router's patches. Decoding the wires before and after one extraction:

.. code-block:: text

   before: nets 30613 paths 680613 rects 52697 types ROUTED 30613
   after:  nets 30613 paths 30613 rects 0 types ROUTED 30613

The markers are small boxes at wire ends on M2 and M3 all over the block, where
the patches were. The router does not take the nets as unrouted. Its track
assignment line is nearly the same in every run (147,030 vertical wires in the
full route and without an edit, 147,170 in the working ECO), because track
assignment works on the guides of every net.

The other suspects were checked on copies of the databases:

- Guides: ``routed.odb`` and ``final.odb`` both keep their 314,117 global-route
  guides on 30,613 nets, the count that the full route read (DRT-0157).
- Fill: ``routed.odb`` has none and ``final.odb`` has 133,929 fill cells. With
  the fill left in place and the other cells locked, every one of the 55 new
  buffers failed to legalize (DPL-0034, then DPL-0036). Without the lock the
  legalizer would have pushed neighbours aside instead.
- Layers: the block stores M2 to M6 as its routing layers, and the incremental
  global route of an unchanged database changed no wire and no guide count.
- Supplies: 3,309 cells of ``routed.odb`` (6,618 supply pins) are joined to
  VDD and VSS only by ``global_connect`` in the final stage, and the new
  buffers are left the same way.

Fix
---

``flow/eco.tcl`` copies each wire to its net's global wire before extraction
and puts it back after the SPEF is written. A DEF written after the copy back
is identical to one written from the input, and a second extraction gives the
same SPEF. Then it repairs setup and hold at SS and FF together, with the 724
nets from the PHY pins to the capture flops kept out of the repair, legalizes
with every unchanged cell locked, removes the wires of the nets whose
terminals changed or whose cells are new, moved or resized, and closes the
incremental global route. Pin access is computed once with ``pin_access``.

The router's first passes route only the nets without a wire, but they still
build every routing window of the block. One untouched net then stopped the
first detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_align_buf.g_entry\[9\].entry_data\[75\]$_DFF_P_/D does not have access point

The nearest new buffer is 36 um away. The M2 wire of that net
(``u_align_buf.odd_in[75]``) ends at x = 43.890 um, a multiple of the 3.99 um
window (7 gcells of 0.57 um), and the pin's access point lies at 43.893 um, in
the next window. The error was the same in three sessions. The stage now reads
the router's messages, removes the wires of the nets named by DRT-1231 and
routes again, at most three times, with the pin access of the first pass:

.. code-block:: text

   eco net u_align_buf.odd_in\[75\] routed again for DRT-1231 on u_align_buf.g_entry\[9\].entry_data\[75\]$_DFF_P_/D
   [INFO DRT-0199]   Number of violations = 72.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   router violations 0
   eco nets rerouted: 111 of 30668 in 2 detailed routes
   [INFO ANT-0002] Found 0 net violations.
   eco slack before: setup SS 30.1 ps, setup FF 205.0 ps, hold SS 34.0 ps, hold FF 2.1 ps
   eco slack after: setup SS 30.2 ps, setup FF 205.0 ps, hold SS 34.8 ps, hold FF 8.3 ps

Figures
-------

Slack is on extracted parasitics, SS and FF loaded together. The before column
equals sign-off's figures for the same database (+30.1 ps setup at SS, +2.1 ps
hold at FF).

.. list-table::
   :header-rows: 1

   * - figure
     - routed database
     - after the ECO
   * - setup, SS / FF
     - +30.1 / +205.0 ps
     - +30.2 / +205.0 ps
   * - hold, SS / FF
     - +34.0 / +2.1 ps
     - +34.8 / +8.3 ps
   * - cells, design area
     - 31,936, 5,124 um2
     - 31,991 (55 BUFx2 hold buffers), 5,128 um2
   * - legalization
     -
     - only the new buffers moved, at most 0.8 um
   * - nets rerouted
     - 30,634 (full route)
     - 111 of 30,668 (110 touched, 1 for DRT-1231)
   * - other nets with new wiring
     -
     - 11, among them all 7 clock-root nets with the tree's non-default rule
   * - router and antenna violations
     - 0, 0
     - 0, 0
   * - router wire length, vias
     - 187,826 um, 348,197
     - 187,841 um, 348,444
   * - capture spread, lane 2 / port, SS
     - 24.9 / 26.2 ps
     - 25.1 / 26.2 ps
   * - core_clk latency at SS, min / max
     - 139.2 / 201.5 ps
     - 139.2 / 201.7 ps
   * - detailed route time
     - 37:59 on 8 threads, 4:35 h of CPU
     - pin access 9:34 (38 min of CPU), first route about 4 min to DRT-1231,
       second route 28:17 (1:45 h of CPU), on 4 threads
   * - whole stage
     -
     - 46:10, 2:45 h of CPU
   * - peak memory
     - 12,003 MB (router)
     - 12,523 MB (router), 12,823,968 kB resident (``time -v``)

In the second route the first two iterations took 12:57 and 11:45, and the
four after them 3:33 together. The resident size sampled each minute was
2.0 GB during pin access, 9.8 GB four minutes into the first route and 11.0 GB
three minutes into the second, and stayed between 11.3 and 12.4 GB to the end.

Another two nets kept their geometry with a new encoding. The nets with new
wiring, the capture spread and the clock latencies were read from the earlier
run's result, whose SPEF is identical, the last two in a session of the same
form as the flow's report, one corner at a time.

Not done or not checked
-----------------------

- The stage did not take minutes. The first two router iterations still visit
  every window of the block, and pin access is computed for every cell, so the
  route cost a little over half of the full route's CPU time. What the ECO
  keeps is every other wire.
- The 11 further nets were changed by the router's later passes, from the
  fourth iteration on, which may rip up any net at a violation. Why every
  clock-root net was among them was not found. At the top the same passes can reroute the
  core_clk trunk, whose rule is four times M7's width, so the trunk's delay
  must be read again after any ECO there.
- Shift-mode timing was not read after the ECO, since the session holds the
  functional constraints. ``signoff`` was not run on the result, and no GDS
  was written from it.
- The DRT-1231 fix costs one extra route each time it occurs. No rule was
  found that names such pins before routing.
