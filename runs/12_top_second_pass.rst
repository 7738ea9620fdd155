Top second pass
===============

The top was rebuilt on the second pass's partition views (``make
cts-rx_strip``, then ``make global-route-rx_strip``) with the flow of the
commit that adds this record, apart from where a later commit is named.
Timing is estimated from placement, or from the global routes where it says
so.

Floorplan and placement
-----------------------

With the partition at 132.30 um the strip is 140 x 1,114.4 um (8.0:1), and
the power feed points in signoff/rx_strip.toml were written again for it by
``scripts/bump_sources.tcl``. Synthesis gives 91,890 cells of the top's own,
the arrays now mapped one element at a time. Placement ends at WNS -51.5 ps
with ideal clocks, on ``scan_out[7]``, whose net runs 1,000 um from port 7's
last chain flop to the north edge.

Clock tree
----------

The first tree of this pass (``runs/10_top_clock_tree.rst``) had put the
north cap on port 0's leaf and one BUFx8 on each partition pin and SRAM clock
together, and its leaves arrived from 290 to 545 ps below the taps. Now the
north cap has its own leaf from port 0's tap, and each leaf root is padded
from its tap with BUFx2 delay buffers until its registers arrive with the
latest leaf's:

.. code-block:: text

   leaf clock_leaf_5: 3953 registers, mean arrival 618.9 ps     (before)
   leaf clock_leaf_0: 4853 registers, mean arrival 669.9 ps
   leaf clock_leaf_cap: 251 registers, mean arrival 568.3 ps
   delay buffer BUFx2_ASAP7_75t_L: 25.1 ps at SS
   43 clock delay buffers
   leaf clock_leaf_*: mean arrival 649.0 to 680.1 ps            (after)
   port 0: partition pin 505.3 ps, SRAM clock 605.5 ps
   port 5: partition pin 488.5 ps, SRAM clock 589.1 ps

The partition pins lead their leaf's registers by about 170 ps, the
partition's own mean insertion, so flops on both sides of the boundary are
clocked within a few ps of each other, and the SRAM clocks lead them by 60 to
70 ps.

Each scan input is now timed at the pin on its partition's ``rx_clk``. Timed
on ``core_clk`` with a reference pin, the input's launch counted the 620 ps
of the reference pin's clock arrival against the 1 ns crossing bound, and
``scan_in[7]`` missed by 376 ps even with repeaters; at the pin it meets setup
by 214 ps.

Hold
----

The first hold pass inserted 24,864 buffers and left -27.9 ps (2,909
endpoints below the 10 ps margin at global route). The worst path runs from a
free flop of port 3's leaf, clocked at 334.9 ps at FF, to the scan input of a
flop behind a clock-gate copy, clocked at 419.4 ps: the tree builder balances
the gates' subtree against the registers' subtree only coarsely. A pass gives
each endpoint one buffer, which is not enough there. Raising the buffer
allowance from 30% to 50% of the instances changed nothing (24,864 again),
so it was not kept. A second pass on that database, tried in a session of its
own, added 2,324 buffers and ended at hold +10.0 ps and setup +0.6 ps, and the
tree stage now runs two passes (commit fb481f4):

.. code-block:: text

   [INFO RSZ-0032] Inserted 24864 hold buffers.
   [INFO RSZ-0032] Inserted 2367 hold buffers.
   worst slack max 0.1
   worst slack min 8.7
   Design area 116470 um^2 75% utilization.

Global route
------------

Global routing of the tree with two hold passes (commit fb481f4) has no
overflow, and setup repair on the global routes brings setup to +20.0 ps:

.. code-block:: text

   Total         10079140       2150755           21.34%             0 /  0 /  0
   worst slack max -31.5      (global routes, before repair)
   worst slack min -10.2
   [INFO RSZ-0094] Found 561 endpoints with setup violations.
       final |  5 |  244 |  30 |  0 |  9 | +0.0% | 20.014 | ...
   [INFO RSZ-0046] Found 1652 endpoints with hold violations.
       final |       0 |    1180 |            0 |    +0.1% |  10.000 |   0.000 | ...
   [INFO RSZ-0032] Inserted 1180 hold buffers.
   worst slack max 6.6
   worst slack min 7.8
   Design area 116599 um^2 75% utilization.

The whole stage took 46 minutes, its hold repair on one thread. Read again in a
session of one corner each (``global_routed.SS.timing``,
``global_routed.FF.timing``), setup is +2.2 ps at SS, and hold +21.6 ps at SS
and +9.6 ps at FF.

Global routing of the first tree of this pass had no overflow either:

.. code-block:: text

   Total         10079140       2146360           21.30%             0 /  0 /  0
   worst slack max -20.6      (global routes, before repair)
   worst slack min -33.5

Its hold repair, single-threaded on 2,909 endpoints, had not finished its
first iteration after 25 minutes and was stopped.

Own checks
----------

``make checks CHECK_STAGE=cts`` with the routed partition's views read the
strip flat with the top at this tree stage. Setup at func SS is -30.8 ps
(-727.6 ps on the first pass, before the scan inputs were retimed) and hold
-81.4 ps, but the stage's views leave 555 drivers without parasitics, and the
clock wires are estimated there at the kit's default resistance rather than
M7's, which puts ``core_clk`` at 833.5 to 1,001.9 ps (168.5 ps of skew) where
the tree stage's own estimate had the leaves at 649 to 680 ps. The func FF and
shift sessions had not finished when this record was written. rx_clk skew is
69.7 ps against 80 ps, capture spread at most 3.6 ps a lane, SLVT 2.9% of all
cells, and cut-through 8 cycles on every port.

Not done
--------

Detailed routing, fill, GDS and the sign-off run of the top; its detailed
routing is in ``14_top_detailed_route.rst``.
