Top detailed route
==================

Detailed routing of the top (``flow/detail_route.tcl`` with ``LEVEL=rx_strip``
on eight threads) was started twice from the global-routed database of
``12_top_second_pass.rst``, which has no overflow and meets setup and hold on
the global routes. Neither run finished, and the top has no routed database,
GDS or sign-off run yet.

First run
---------

Started with the partition's third pass (``13_partition_shift_hold.rst``)
running beside it on six threads. Pin access took 19 min 44 s, and the first
iteration grew from 6.9 GB at 10% to 32.6 GB at 40%, where the kernel stopped
it for want of memory:

.. code-block:: text

   [INFO DRT-0267] cpu time = 02:36:56, elapsed time = 00:19:44, memory = 1257.93 (MB)   (pin access)
       Completing 10% with 0 violations.
       elapsed time = 00:00:23, memory = 6892.89 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:08:42, memory = 31977.32 (MB).
       Completing 40% with 10116 violations.
       elapsed time = 00:13:11, memory = 32580.96 (MB).
   Out of memory: Killed process (openroad.bin) total-vm:38365420kB, anon-rss:37567284kB

Second run
----------

Started alone. A sign-off run of the partition, started beside it and marked
to be stopped first for want of memory, lost two of its processes to the
kernel instead of the router. The first iteration ended after 56 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45255.
   [INFO DRT-0267] cpu time = 07:05:43, elapsed time = 00:55:57, memory = 42998.01 (MB), peak = 44353.56 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       elapsed time = 00:00:02, memory = 43921.53 (MB).

It was stopped there, at 43.9 GB of the machine's 47 GB, since the
iterations still to come would take over two more hours (see below) with no
memory to spare for anything else.

Diagnosis
---------

The router scanned 143,271 instances, of which 28,411 are hold buffers from
the tree stage (24,864 and 2,367) and the global-route stage (1,180). The
partition's routes of the same passes give the scale:

.. list-table::
   :header-rows: 1

   * - figure
     - rx_port (third pass, six threads)
     - rx_strip (second run, eight threads)
   * - instances scanned by the router
     - 34,026 cells
     - 143,271
   * - pin access
     - 6 min 43 s
     - 20 min 22 s
   * - first iteration
     - 12 min 12 s, 9,536 violations
     - 55 min 57 s, 45,255 violations
   * - peak memory
     - 11.6 GB
     - 44.4 GB (first iteration)
   * - to no violation
     - 7 iterations, 41 min in all
     - not reached

The violations after the first iteration are in the same proportion to the
instances as the partition's (0.28 and 0.32 a cell), which the partition
cleared in six more iterations. Its later iterations took 13.9, 9.3 and 4.2
minutes and then under two, 29 minutes in all; scaled by the first
iterations' ratio (4.6) that is over two more hours for the top, with the
router holding about 44 GB throughout.

Next
----

- Route the top with nothing else running on the machine, for about four
  hours.
- Fewer hold buffers would shorten the route and lower its memory: the tree
  stage's first hold pass inserted 24,864, mostly where the tree builder
  balances the clock-gate copies' subtrees against the registers' only
  coarsely (``12_top_second_pass.rst``).
