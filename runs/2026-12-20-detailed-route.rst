Detailed routing at 154,600 cells
=================================

The database of the free placement after global routing (flow of commit
1f3d77d, ``9_global_route.odb``: 154,632 cells, no overflow) went into
OpenROAD's detailed router with the flow's settings: M2 to M7, up to 64
rounds, seed 42.

First attempt: 12 threads
-------------------------

Pin access took 5 minutes. The first round finished after about 16 minutes
with 48,594 violations, and the router held 45.6 GB when its second round
began. At 30% of that round it reached 47.4 GB of the machine's 48 GB, which
has no swap, and the kernel stopped it:

::

   Completing 30% with 37698 violations.
   elapsed time = 00:08:10, memory = 47369.44 (MB).
   Out of memory: Killed process 12441 (openroad.bin) total-vm:49625812kB, anon-rss:48854464kB

The memory follows the routed area rather than the thread count: 30 GB at
10% of the first round, 43 GB at its end.

Second attempt: six threads
---------------------------

The stage now reads the database alone (the router needs no timing views),
runs six threads (commit d048a39), and the machine was given 32 GB of swap
by hand. The first rounds:

.. list-table::
   :header-rows: 1

   * - round
     - violations at its end
     - time (min)
     - memory (GB)
   * - pin access
     -
     - 5
     - 1.1
   * - first
     - 48,594
     - 42
     - 42.5, peak 44.2
   * - second
     - 8,458
     - 49
     - 44.8, peak 46.7
   * - third
     - 6,732
     - 33
     - 43.0

Violations after the second round (``route.log``), mostly end-of-line
keep-outs on M2 and spacing on M3, where the cells' pins are reached:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     M7
   CutSpcTbl            0      0      0      0    137      0     28      0     17      0      0
   EOL                  0    794      0    143      0     69      0      4      0      5      0
   Metal Spacing      130    209      0   1093      0     61      0      8      0     12      0
   Recheck              4    237      0    160      0     21      0      1      0      0      0
   Short                0    465     12    230      0     97      0      1      0      0      1
   eolKeepOut           0   3711      0    477      0    294      0     18      0     18      0

The third round ended with 6,732 violations, and the next three with 220, 12
and 0; the stage took 2 h 36 min in all (``2026-12-20-first-signoff.rst``).

What the next run should change
-------------------------------

- Memory, not the thread count, bounds the stage: 12 threads with swap
  may shorten it, since the first round took 16 minutes at 12 threads and
  42 at six. The machine needs the swap set up by
  hand before the stage.
- The first rounds leave most of their violations on M2 and M3 at the cells'
  pins, where global routing used 43.5% of M2 and 35.7% of M3. The placement
  already fills 51% of the free area by its own count (GPL's minimum
  feasible density) at a target of 60%, so cell padding or a larger M2
  reserve would need a larger outline or fewer cells.
- The cell count itself, three times the planned 50,000, is what makes this
  stage heavy (``2026-12-20-synthesis-count.rst``).
