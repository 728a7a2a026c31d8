Clean build with make signoff
=============================

We ran ``make signoff CDEC_THREADS=8 CDEC_ROUTE_THREADS=12`` on a fresh clone
of commit 51f15b4 into an empty build folder under ``/var/cache``, from 12:23
on 2026-12-21, on a new machine (15 cores, 47 GB, no swap; the stage added
its 32 GB swap file). It was meant as the release run and as the third
layout from synthesis, with the fixes of the second layout's records
(registers that only load a 1, slew repair at a 40% margin, widened tree
guides). The clone was moved to commit e21fd1d during synthesis and to
317c4d9 as detailed routing began. Both change only the sign-off target and
the ECO script (a setup round by threshold flavour), which are read after
detailed routing. The run did not reach the ECO: detailed routing was still in its
third round when the work had to be committed, and the run ended there.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis
     - 9 min 44 s
     - 0.7 GB
   * - modules, scan, floorplan, grid
     - 1 min 31 s
     - 0.8 GB
   * - global placement, placement
     - 9 min 27 s
     - 3.1 GB
   * - clock tree, scan stitching
     - 4 min 36 s
     - 2.4 GB
   * - repair at SS and at FF
     - 8 min 15 s
     - 2.2 GB
   * - global route and its repair at SS
     - 73 min 7 s
     - 3.7 GB
   * - the same at FF
     - 5 min 48 s
     - 2.9 GB
   * - detailed routing, pin access and rounds 0 to 2
     - 3 h 11 min by 17:30, round 2 not finished
     - 47.8 GB, with up to 17 GB in swap

The stages up to global routing took 1 h 52 min, against about 1 h 10 min
by the earlier stage times. Most of the difference is the slew repair at the
40% margin, which worked on the route estimate for most of the global-route
stage (3,899 slew violations found, 2,034 cells resized and 4,336 buffers in
2,144 nets).

Global route
------------

No overflow on any layer, 1,327,944 um of wire. On the route estimate after
the hold repair:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS
     - -7.6 ps
     - +244.4 ps
   * - hold WNS
     - +23.1 ps
     - +10.9 ps
   * - hold buffers added
     - 482
     - 734
   * - slew violations on the estimate
     - 27 (186 pins over the repair's 96 ps)
     - 0

The worst setup path runs from the decoder's reset register
``u_reset_sync/logic_reset`` to ``llr_ready`` through three RVT BUFx12f
wire buffers and an RVT AND2x2 (44, 54, 60 and 67 ps at SS). Setup repair had
left +6.7 ps before the hold buffers and legalization. The ECO of commit
317c4d9 therefore gives the data cells of every setup path under 10 ps at SS
the next faster flavour, where every hold path through them keeps 30 ps at
SS. On a placement estimate of this database, one round of it swapped 143
cells on 115 paths and took the worst setup slack from -14.5 to +74.6 ps at
SS, with hold unchanged (+15.1 ps). It has not run on a routed database.

Detailed routing
----------------

The router's memory grew with the area covered in round 0, as on the first
layout, and reached the machine's memory before the round ended::

   Completing 10% with 0 violations.      elapsed time = 00:06:34, memory = 20244.11 (MB).
   Completing 50% with 10443 violations.  elapsed time = 00:26:29, memory = 39462.09 (MB).
   Completing 100% with 36868 violations. elapsed time = 01:06:09, memory = 46850.73 (MB).
   [INFO DRT-0199]   Number of violations = 48544.
   [INFO DRT-0199]   Number of violations = 8682.
   [INFO DRT-0267] cpu time = 13:05:12, elapsed time = 01:32:07, memory = 46040.39 (MB), peak = 47778.67 (MB)

Round 0 took 66 min and round 1 92 min. In round 1 the router read its pages
back from the swap file at 40 to 65 MB/s, and vmstat at 16:45 showed the
cores 93% idle. A zram device (lz4, 24 GB) was then set up by hand ahead of
the file. The router's pages compressed 2.5 to 1, but the tenths of round 1
after it took 6.6 to 12.1 min, as the ones before it had (5.8 to 12.5 min),
so it did not shorten the round measurably, and the flow does not set it up.
On the second layout the whole stage took 2 h with 11 GB of swap. Round 2
started at 17:13 on 8,682 violations and was at 7,888 after 19 min.

What it means
-------------

A clean ``make signoff`` does not fit in six hours on this machine as the
flow stands. By this run's times and the second layout's, it needs about
1 h 50 min to global route, 2 h (second layout) to well over 3 h (this run)
of detailed routing, 15 min of ECO and fill, and 1 h 47 min of sign-off, so
over 6 h in all, with nothing to resume from on a new machine. Bringing it under six hours needs the
router within the machine's memory and the global-route slew repair done
mostly on the placement estimate.

Not run: the ECO, fill, the final outputs, sign-off and the own checks of this
layout. The figures of the README stay those of the second layout.
