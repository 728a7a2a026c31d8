Detailed routing memory by owner
================================

The record of 2026-12-20 (``2026-12-20-route-memory.rst``) found the detailed
router's memory growing with the area that its first round has covered, not
with its threads, and not from large blocks kept by the allocator. On
2026-12-21 from 18:53 three probes of one round each ran side by side on an
unrepaired global route of the third layout's stitched database
(``7_stitch.odb`` of the clean run of commit 955244e, routed globally with the
flow's layers and adjustments for the probe only), each on three threads:

.. list-table::
   :header-rows: 1

   * - probe
     - memory at 10% of the first round
     - note
   * - glibc's allocator, as the flow runs
     - 18.5 GB (7 min 17 s into the round)
     - stopped after 10%
   * - jemalloc (Debian's libjemalloc2 by ``LD_PRELOAD``)
     - 17.6 GB (7 min 39 s)
     - pin access took 12 min 37 s; stopped after 10%
   * - jemalloc with its sampling heap profiler (one sample a MiB)
     - 14.0 GB when stopped, before 10%
     - last profile at 19:39, read by ``scripts/route_heap.py``

A second allocator gives the same memory, so the memory is held, not lost to
fragmentation. The last profile of the third probe, read by
``scripts/route_heap.py`` (each sampled stack scaled back to its expected
bytes), shows who holds it:

.. list-table::
   :header-rows: 1

   * - owner (first match on the allocating stack)
     - live memory
     - share
   * - route worker: DRC engine set-up (``FlexGCWorker::Impl::init``: pin
       polygons, their edges and corners)
     - 9.66 GB
     - 66.2%
   * - route worker: grid graph (``FlexGridGraph::initGrids``)
     - 1.81 GB
     - 12.4%
   * - route worker: DRC engine, other
     - 1.25 GB
     - 8.6%
   * - timing engine, database, track assignment, pin access, other
     - 1.86 GB
     - 12.8%
   * - total
     - 14.58 GB
     - 100%

At that moment three workers were running, one a thread, yet 12.7 GB was
held by route workers' set-up, and that memory grows with the area covered.
The likely reading, from the stacks and not from the router's source, which
is not on this machine: the router keeps the DRC engine data and grid graph
of each finished worker until its batch is written back (the stacks run
through ``FlexDR::processWorkersBatch``, which routes a batch in parallel).
That reading fits both earlier figures:
memory rises as the first round covers the die, since a batch is a share of
the die's workers, and it does not depend on the thread count. The batch
size is built into the router; ``detailed_route`` has no option for it, so
the flow can only shrink what each worker holds (a smaller first-round clip
through ``detailed_route_step_drt``, not tried) or give the router the memory.

The flow keeps the second: ``make route`` adds a 32 GB swap file under
``/var/cache`` when memory and swap together are under 64 GB. On this
machine (47 GB) the router of the third layout ran at 40.0 GB at 60% of its
first round on 12 threads and held 49.0 GB at its peak, with up to about
16 GB in the swap file, and still kept the cores about 80% busy; the whole
stage took 1 h 47 min (``2026-12-21-release-1.0.rst``).

``make route-heap-profile`` repeats the third probe on the flow's own
global-route database (``flow/route_probe.tcl``; three threads, stopped
after 25 minutes) and writes the owners' table; it fails when the probe left
no profile, and ``scripts/route_heap.py`` fails on a profile cut short before
its library map (tried on the first 2,000 bytes of the profile above). It
needs Debian's libjemalloc2.

The target ran on the release run's own global-route database on
2026-12-21 from 23:16 (commit 628b50f, ``make -o
build/cdec/9_global_route.odb route-heap-profile ROUTE_PROBE_MINUTES=20``
in a checkout whose build folder is the release run's; 20 min 3 s). The
first round reached 10% at 17.9 GB after 5 min 15 s, and its last profile
read:

.. list-table::
   :header-rows: 1

   * - owner
     - live memory
     - share
   * - route worker: DRC engine set-up (``FlexGCWorker::Impl::init``)
     - 15.60 GB
     - 70.4%
   * - route worker: grid graph
     - 2.53 GB
     - 11.4%
   * - route worker: DRC engine, other
     - 2.10 GB
     - 9.5%
   * - timing engine, database, track assignment, pin access, other
     - 1.94 GB
     - 8.8%
   * - total
     - 22.17 GB
     - 100%

The same owners as on the probe's unrepaired route, in about the same
shares.
