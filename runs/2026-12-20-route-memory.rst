Detailed routing memory
=======================

The first detailed route of the flat block took 2 h 36 min on six threads
and peaked at 46.7 GB on the 48 GB machine, which needed swap set up by hand;
an earlier attempt on 12 threads without swap was stopped in its second round
for memory. Runs of 2026-12-20 between 21:00 and 23:45 repeated the start of
that route (``detailed_route`` on the global-route database of the first routed
design, one round) to find where the memory goes.

Memory by phase
---------------

From the log of the first route (six threads):

.. list-table::
   :header-rows: 1

   * - phase
     - elapsed
     - memory
   * - pin access (161,850 instances, 740 unique, 86,853 groups)
     - 9 min 30 s
     - 0.97 GB (peak 1.1 GB)
   * - guides read (419,250 on M1, 254,645 on M3, 43,542 on M4, 18,778 on M5 to M7)
     - 2 s
     - 1.5 GB
   * - track assignment
     - 39 s
     - 3.5 GB
   * - first round, 10% of the die
     - 3 min 17 s
     - 17.5 GB
   * - first round, 20%, 50%, 100%
     - 6, 16 and 42 min
     - 29.2, 35.6 and 43.2 GB
   * - later rounds
     - 49, 33, 19 min and shorter
     - 42.5 to 46.7 GB

The fixed shapes in the router's region query are the cells' M1 (3.1 million)
and V1 (4.5 million) and the grid's via arrays (125,721 on V7 and 176,009 on
V8); the global-route grid has 510 x 393 gcells of 0.57 um. Memory does not
fall between rounds, and the first round alone takes it from 3.5 to 43 GB as it
covers the die.

Probes
------

.. list-table::
   :header-rows: 1

   * - setting
     - threads
     - memory at 10% of the first round
     - note
   * - as in the first route
     - 6
     - 17.5 GB
     - from the route's log
   * - ``MALLOC_ARENA_MAX=2``
     - 6
     - not reached
     - pin access ran over four times slower; stopped after 22 min
   * - ``MALLOC_MMAP_THRESHOLD_=65536``
     - 6
     - 17.6 GB
     - large blocks returned to the system at once change nothing
   * - as in the first route
     - 3
     - 17.0 GB
     - 7 min 38 s to 10%

Memory follows the area that the first round has covered, not the thread
count, and does not come from large transient blocks kept by the allocator.
What the router keeps per region was not found from outside the tool. Since
threads cost no memory, ``make route`` now runs on 12 threads (six before), and
it adds a 32 GB swap file under ``/var/cache`` when memory and swap together
are under 64 GB, so that a new machine needs no hand setup. The peak and time
of the 12-thread route are in the closure record.
