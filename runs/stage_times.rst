=====================================================================
Run stage_times: where the time of make signoff goes
=====================================================================

The figures come from the logs of ``reflow_clock``, ``grt_hold``,
``route_reflow`` and ``signoff_repair2_full``, and from probes that read
databases only (4 threads, at most 5.7 GB).

1. Measured times
-----------------

The stages and the sign-off take 7.1 hours in all, against about six.

====================  =======  =======  ===============================
Stage                 Minutes  Threads  Peak memory
====================  =======  =======  ===============================
Synthesis                 6.1        1  1.6 GB
Floorplan and grid        3.9        4  not logged
Placement                13.3        4  not logged
Tree and tree repair     26.8        4  not logged
Global route, hold       66.7        4  3.2 GB at pin access
Detailed route          133.1       12  47.8 GB and about 25 GB of swap
Repair, fill, GDS         2.7        8  not logged
Sign-off command        138.0     -j10  8.1 GB reserved per OpenROAD run
Own checks               37.0        1  not logged
====================  =======  =======  ===============================

2. Detailed route
-----------------

The steps took 30.3, 56.9, 35.9, 2.9, 0.2 and 1.8 minutes.  Step 0 left
71,623 violations, 86% on M2 and M3, while the global route used 54.5% of
M2 and 16.0, 21.2 and 2.0% of M5 to M7.  The memory follows the router's
batch of 1,024 clips, not violations, threads or clip size.  It reached
21.5 and 39.4 GB at 10 and 20% of step 0 (about 35 MB a finished clip),
stayed near 40 GB with 819 to 0 violations, and was 32 to 40 GB at 20% in
every earlier trial (2 to 7 gcells, 5 to 14 threads).  No fill is present
and the guides add 0.7 GB.  The M1 to M2 rail vias, a cut every 36 nm,
make 5.63 of the 6.25 million V1 shapes.

3. Hold repair at global route
------------------------------

The stage took 66.7 minutes against 24.6 without it, for 1,491 hold
buffers, each followed by an incremental global route (about 1.7 s).  On
global-route parasitics 1,148 endpoints miss, against 159 on placement
ones.  At those the data arrives 4.0 ps later, but the capture clock and
hold requirement 30.1 ps later, which is the tree's skew on routed wires.
A 40 ps margin in the tree repair would miss 104 of them and put 50,983
endpoints under it.

4. Sign-off
-----------

The command reserves 22 bytes per byte of the database for each
OpenROAD run and 60 for itself, within 80% of the memory, so with the
369 MB database two runs fit side by side and a routing run fits alone.
The other checks ended 27 minutes in.  The nine timing runs then went two
at a time (34 minutes), the audits took 71, and the 18 routing runs
waited from 11:43 and took the last 30.  The guides (1,878,094) and access
points (32,558) hold 62 MB, and at 307 MB three runs fit, or a routing
run and one other.

5. Changes
----------

The changes below are ranked by saving against risk.  The first two are
made, the third was tried and dropped, and the fourth is in the pass of
run reflow_tree.

==  ================================  =======  ======  =====================
#   Change                            Saving   Risk    Judged by
==  ================================  =======  ======  =====================
1   Guides and access points dropped  40 min   low     sign-off time line
2   Own checks side by side           20 min   low     their wall time
3   Other allocator in the route      swap     low     memory at 10 and 20%
                                                       of step 0
4   M2 and M3 adjustment raised       30 min   medium  layer use, step 0
5   Sparser M1 to M2 rail vias        memory   medium  V1 count, ir, step 0
==  ================================  =======  ======  =====================

* Guides: ``flow/finish.tcl`` now removes the 1,878,094 guides before it
  writes the final database, which took route_reflow's file from 369 to
  318 MB (a copy, run fin_trim), so three tool runs of the sign-off command
  fit side by side.  The access points stay: their list is not reachable
  from Tcl.
* ``scripts/signoff_checks`` runs the own checks side by side, the two
  scan simulations in folders of their own.
* Allocator (run drt_jemalloc): the detailed route of route_reflow's
  global route with jemalloc preloaded, 12 threads, stopped at 20% of step
  0.  It used 20.4 and 37.5 GB at 10 and 20% (1:12 and 2:52 in), against
  21.5 and 39.4 GB without it, so the memory is real and the change was
  dropped.
* The global route of the new pass holds back 0.45 of M2 and 0.35 of M3
  (``flow/route.tcl``).  On the pass of run reflow_tree the first step of
  the detailed route left 55,492 violations in 20.2 minutes, against
  71,623 in 30.3 minutes on route_reflow (a netlist of 157,254 cells
  against 155,872, and another tree), with 4,604 shorts on M2 against
  7,633; its peak memory was 47.8 GB as before.  The whole route took
  four steps and 74.6 minutes, against six steps and 133.1 minutes.

With these changes the stages of run reflow_tree took 3.6 minutes of
synthesis, 11 of floorplan, grid and placement, 8 of tree, 7 of tree
repair, 40 of global route with its repair, 74.6 of detailed route and 3
of repair, fill and GDS, about 2.5 hours in all at 8 threads (12 for the
detailed route).  The 17 sign-off checks on its 309 MB database took 20
minutes at ``-j 10`` (28 on the 369 MB database of route_reflow).

Not checked: where step 0 leaves its violations, and the earlier memory.
The figures above are from the runs named; ``make signoff`` has not run
whole.

6. The ECO stages
-----------------

The ECO stage of run eco_tree added the following to the chain, at 8
threads and 12 for the route.

=========================  =======  ====================================
Stage                      Minutes  Note
=========================  =======  ====================================
ECO round in R400              4.4  extraction included
ECO round in shift             4.5  extraction included
Second detailed route        107.0  four steps, 12 threads, swap behind
                                    memory; one step slowed by a sign-off
                                    run beside it
Swap round                     5.4  extraction included
Fill and GDS                   2.1
=========================  =======  ====================================

With the stages of reflow_tree (about 2.5 hours to the first route's GDS)
the chain to the final GDS takes about 4.5 hours, and the sign-off command
(about 2.3 hours whole, 26 minutes for the 17 checks of run signoff_swap),
the rate switch (about 25 minutes, beside the command's last checks) and
the views (13 minutes) bring ``make signoff`` to about 7 hours, against the
six-hour goal.  The second route is the largest new term: routing the
ECO's nets in place instead stopped with DRT-1231 (runs/eco_tree.rst).
``make signoff`` had not run as one command when this section was
written; run release_1 later took 363 minutes from a clean checkout
(runs/release_1.rst).

7. Router memory and the rail cuts (run v1_pitch)
-------------------------------------------------

Runs v1_pitch and v1_base routed the same global route (run chain_clean's
``5_2_grt.odb``, the final layout's pass) with the committed detailed-route
stage on 12 threads and logged the router's memory every 20 seconds.  For
v1_pitch the grid was made again on that database with the M1-M2 rail cuts
at a pitch of 216 nm (``add_pdn_connect -cut_pitch``), and pdngen reported
both supplies connected, with the same 109 warnings about the SRAM rails as
the flow's grid stage.  v1_base kept the flow's grid, whose rail cuts stand
at the minimum pitch of 36 nm.  Both were stopped once the figures below
were read; v1_base ran beside the tree-repair and global-route stages of
chain_clean, v1_pitch beside its grid and placement.

=================  ================================  ================================
First step         v1_pitch (cuts every 216 nm)      v1_base (cuts every 36 nm)
=================  ================================  ================================
10%                23.4 GB                           24.0 to 35.4 GB
20%                29.4 GB                           42.7 GB
30%                30.9 GB                           43.9 GB
50%                35.6 GB                           about 44 GB and 4 to 5 GB of swap
100%               45.2 GB, 0.5 GB of swap, 1,053 s  80% after 1,242 s, 44 GB and
                   (55,579 violations)               10 GB of swap
=================  ================================  ================================

The sparser cuts take 10 to 13 GB off the router's memory through most of
the first step, which then ran without swap until its end, and the step
took 17.5 minutes against 20.2 for the route of reflow_tree.  The grid
stage (``flow/pdn.tcl``) now places the rail cuts every 216 nm.  The rails
carry a cell's current less than 0.11 um to a cut, against 0.018 um
before; the sign-off checks (grid, ir, drc, lvs) have not read a layout
with the sparser cuts.

8. Sign-off beside the own checks
---------------------------------

Run signoff_final took 86 minutes for the whole command with ``-j 10``,
against 138 minutes for run signoff_repair2_full, with the guides removed
from the final database.  ``scripts/signoff_checks`` now starts the views
(two sessions of two threads) with the other own checks, and the clock
check and the rate switch once the command's parasitics check has a
verdict (29 minutes into run signoff_final), so that the three end with or
before the command instead of after it (about 40 minutes).
