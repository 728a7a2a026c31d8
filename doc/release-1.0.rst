Release 1.0
===========

Release 1.0 of ``cdec`` is the third layout of the frozen RTL (commit a9a9b63),
built from commit 955244e by ``make signoff`` from a fresh clone into an empty
build folder on 2026-12-21 from 18:28 (``runs/2026-12-21-release-1.0.rst``).
Every figure below comes from that run unless it says otherwise. The commit
that carries this document also carries the run's records, the hand-off
text views built from its final database (``handoff/``), and flow files
that the run did not read: ``make route-heap-profile`` and its script, which
no stage uses. The synthesis change that follows this commit takes effect
only in a later layout.

The design is not signed off: the sign-off command's verdict on the release
database is SIGNOFF FAIL, and one check stays open.

Known faults
------------

- The layer sequencer's table and the reference model hold shift 23 in
  layer 3, column block 10 of the N = 1296, rate 2/3 code, where IEEE Std
  802.11-2012, Annex F gives 22, so standard codewords of that code decode
  wrongly. Release 1.0's netlists, GDS and hand-off views carry the wrong
  entry. The other eleven codes match the standard.
- The grade script of this release gives the memories 0.90 early at FF,
  without the fast corner's 4% early data term, and the FF constraints and
  timing models of its hand-off carry the same 0.90.

Both are mended in the RTL and the grade script after this release and take
effect in the seventh layout (``runs/2026-12-23-seventh-layout.rst``), whose
views have replaced release 1.0's in ``handoff/``; release 1.0's text views
are those of commit a8a1507.

What is signed off
------------------

``signoff run signoff/cdec.toml -j 10 --record`` on the final database,
21:20 to 22:42:

- pass: size, design, bench, coverage, mutants, structure, equiv, gatesim,
  crossings, placement, grid, macros, power, ir, lvs, drc (138 of the die's
  690 windows), routing, parasitics, corners, slack, exceptions,
  constrained, sdc, goals (24 checks);
- electrical and clocks: every item met; each failed only on a pending row
  that had nothing left to cover. Both rows are removed; on the same
  database ``signoff run --only electrical`` then passed 13 of 13 items and
  ``--only clocks`` 16 of 16;
- lock: not applicable in the clone, which had no locked limits beside it;
  ``signoff run --only lock`` in the project's checkout passed (2 of 2).

Timing with extracted parasitics and the grade: setup +27.6 ps at SS and
+270.8 ps at FF in ``func`` (+780.1 and +1,015.3 ps in ``shift``), hold +18.7
ps at SS and +6.1 ps at FF in both modes. Static IR drop 1.10% on VDD and
1.15% on VSS against 2%, with the bump pads as sources. Power at the bench
workload 127.9 mW at TT. Throughput goals: 19,679 turbo cycles (at most
22,000) and 7,954 LDPC cycles (at most 9,000) at two units.

Still open
----------

Each item stands in ``signoff/pending`` with its figure and the attempts
made at it.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - reason
   * - sign-off ``rtl`` (open)
     - 3 of 19,537 registers not shown equal: ``update_insert`` of check
       lane 0 in each unit, ``u_in_buf.desc_ready``
     - ``desc_ready`` loads from a state machine that synthesis encodes
       anew; the synthesis after this release keeps every state register as
       the RTL encodes it and leaves 2 on a stitched database. For
       ``update_insert`` the cause is not found. ``equiv`` passes, so the
       netlist is equal to the synthesized design
   * - own ``check-transitions`` at SS
     - 1 clock pin at 89.2 ps against 80 ps (``wire7729/A``)
     - a BUFx3 wire buffer that the tree stage's clock-net repair placed on
       macro 10's branch drives 22 um; it is SL already, so the flavour ECO
       cannot help. Sign-off's electrical and clocks, on their own
       extraction, find no clock pin over
   * - own ``check-clock-layers``
     - 239.3 um of non-leaf clock wire off M5 and M6 in 174 of 412 nets
     - short runs of up to 10.4 um, not yet traced to their cause

What was not checked, and why
-----------------------------

- drc ran on 138 of the die's 690 windows, as the command draws them; the
  133,868 markers in 18 rules that stock blocks break too are not judged by
  it.
- lvs traced the GDS's metal and vias to the cells' pins; the kit has no LVS
  deck, so no device was extracted, and the memories are black boxes taken
  as their LEF pins.
- The memories' timing views are typical only, so paths that touch them are
  estimates; their power is what Liberty states.
- Power and IR drop come from activity without cell delays (no glitch
  power), static only.
- antenna, levels, faults, frozen and rebuilt are not applicable to this
  configuration (the kit has no antenna rules; no hardened block, fault
  list, frozen view or rebuilt view is listed).
- The router's memory by owner comes from ``make route-heap-profile`` on
  the release run's global-route database after the run (22.17 GB live
  after 20 min, 91% of it in route workers' set-up and grid graphs;
  ``runs/2026-12-21-router-heap.rst``); it is a probe, not a sign-off
  check.

Hand-off
--------

``make handoff`` builds every view from the final database into
``build/cdec/handoff/``; the text views are committed in ``handoff/`` and
the manifest lists the size and sha256 of every view, the GDS (284 MB),
netlists and SPEF included (``runs/2026-12-21-release-1.0.rst``).
``make check-models`` passed: every port arc of the four model pairs is
within 5 ps of flat STA, and the check fails on a scaled model as it must.
How a slice is placed, clocked, fed and timed is in the integration notes
(``doc/integration.rst``).

Rebuilding
----------

``make signoff CDEC_THREADS=8 CDEC_ROUTE_THREADS=12 SIGNOFF_ARGS=--record``
from a clean checkout of the release commit (whose stages are those of
955244e) rebuilds the database and runs
sign-off and the own checks; then ``make handoff`` (and ``make
check-models``). On the machine of the release run that took 4 h 13 min to
the verdict, with detailed routing at 49.0 GB resident and the stage's swap
file in use.
