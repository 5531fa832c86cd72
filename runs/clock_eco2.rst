==========================================================================
Run clock_eco2: ECO clock repair with local scan enables and port windows
==========================================================================

Run clock_eco2 is the ECO stage of commit a36f35d with its clock repairs
switched on (``GFR_ECO_CLOCK_REPAIR=1``), run on the routed database of
run release_1 (``6_1_repair.odb`` and its extraction), and the stages
after it: the ECO round in shift, the ECO's route, the swap round, fill
and GDS.  Each stage ran by itself from a clone of the commit, on 8
threads (12 for the route), as ``make`` runs them.  It repeats run
clock_eco (runs/clock_eco.rst) with the three changes that run asked for.

Changes
-------

* A clock-gate copy takes its scan enable from the scan-enable net of its
  own flops, once that net is found to come from the same port through
  buffers only.  In clock_eco the copies joined their gate's own net,
  which serves up to 50 gates, and took it to 605 ps at SS.  All 275 gate
  copies of this run sit on ``scan_en_chain`` nets.
* A late port register's node net is chosen within 12 ps of the arrival
  that puts the register on the mean (``GFR_ECO_PORT_WINDOW``).  A copy's
  delay from the node net's sinks to its register is taken as 22.6 ps at
  SS (``GFR_ECO_PORT_COPY_DELAY``, read from clock_eco, where
  ``queue_data[2][148]`` came 22.6 ps after the sinks of its node net); a
  driver that moves keeps its own delay.
* Hold paths that start or end on a register clocked from a changed net
  get 10 ps more margin (``GFR_ECO_CLOCK_HOLD_MARGIN``), since the hold
  repair reads those nets on their global-route estimate.  In clock_eco
  the three endpoints that missed at FF (-6.6 ps) were all clocked from
  changed nets.

Results
-------

The R400 round measured the same start as clock_eco (363 of 41,778 clock
pins over 60 ps at TT, 79 leaf drivers over 50 ps) and added the same 289
leaf copies.  The port registers moved as follows.

==========================  ========  =========================  ===============
Register                    Late, SS  New driver                 Node sinks, SS
==========================  ========  =========================  ===============
queue_data[2][148]          68.1 ps   copy on core_node_8_32_y   373.1 ps
t3_data[384]                57.8 ps   copy on core_node_8_32_y   373.1 ps
queue_data[3][284]          42.2 ps   copy on core_node_8_136_y  371.2 ps
queue_data[3][290]          42.2 ps   copy on core_node_8_136_y  371.2 ps
queue_data[1][292]          41.5 ps   driver moves to            369.8 ps
                                      core_node_8_138_y
==========================  ========  =========================  ===============

The copies' target for the node sinks was 382.4 ps (the mean, 405.0 ps,
less 22.6 ps).  On the estimate for the changed nets the round read setup
-40.8 ps and hold -72.0 ps (clock_eco: -90.0 and -79.2 ps).  The hold
repair added 3,278 cells at 3,235 pins, 916 of those pins only because of
the wider margin on the changed clock nets (clock_eco: 2,338); the round
in shift added 795 (clock_eco: 1,121).

The ECO's route ran five steps in 82.3 minutes on 12 threads (26.7, 40.5,
14.0, 1.1 and 0.1 minutes; 56,707, 14,580, 489, 12 and 0 violations).
The swap round then took setup from -44.0 to +7.8 ps with 259 swaps, and
one slew driver.

The flow's probes on the last stage (``6_3_eco_swap`` with the route's
extraction; ``scripts/probe_slack.tcl``, ``scripts/clock_ports.tcl`` and
``flow/clock_slew.tcl``, scan_en held as in sign-off) read the following
figures.

===========================  ===================  ===================
Item                         clock_eco            clock_eco2
===========================  ===================  ===================
clock pins over 60 ps, TT    0 (51.3 ps worst)    0 (52.0 ps worst)
pll_a port registers, SS     45.1 ps, 1 over      31.3 ps, none over
same, TT                     33.8 ps              27.9 ps
same, FF                     28.3 ps              26.5 ps
setup, R400, SS              +10.65 ps            +7.79 ps
hold, R400, FF               -6.59 ps             +2.26 ps
hold, shift, FF              +2.88 ps             +2.26 ps
slew and capacitance         287 pins over        none over
===========================  ===================  ===================

The farthest port registers are now ``u_egress.m_axis_tdata[298]`` and
its neighbours, 31.3 ps after the mean at SS, which no repair touched.

Sign-off
--------

The whole sign-off command then read the final layout (run
signoff_clock_eco2: ``scripts/signoff_checks`` from the clone, with the
configuration of commit a36f35d and its pending rows, 8 threads, 109
minutes).  27 checks pass, slack, electrical, routing, drc, LVS, ir and
the constraint audits among them.  The clocks check passes every item
of its own and fails one item only, because its pending row
(gfr:clocks) no longer covers any failure::

    FAIL  clocks       27 of 28 items passed, 5878 s
            fail pending/*: nothing fails under the pending row gfr:clocks: remove the row
    SIGNOFF FAIL gfr (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures: setup +7.8 ps (R400 at SS), hold +2.3 ps (FF, every
mode), 127.04 mW, 1,616,500 um of wire.  The row is removed, and the
ECO's clock repair is now on by default (commit 5b7e572).

The own checks beside it passed (floorplan and scan rules, SLVT share
8.59% of 184,230 cells, scan shift of 16 chains with its broken copies,
four-state reset and its broken copy, and the views read back), and the
clock-tree check missed as listed: insertion 490.3 ps at SS and 374.6 ps
at FF, skew 99.1 and 88.5 ps (release_1: 507.7, 378.2, 118.1 and
92.1 ps).  The copies took the far sinks of the slow leaf groups earlier,
so the latest sink now comes 73.5 ps after the mean of 416.8 ps at SS.

The timed rate switch failed in a way its test did not foresee.  Its
latest core sink is the register with the latest clock arrival, now
``u_reasm.b_data[35]`` at SS and ``u_reasm.ctx_qfi[1][1]`` at FF, both
behind clock gates whose enables were low for most of the run.  The
pulse monitor read the stopped clock as a gap of 689.6 ns, and the
broken copy stopped on it before the first switch, so it missed the
failure it must show.  The test now takes the earliest and latest
ungated registers (``u_reasm.u_replay.t3_rot_lane[2]``, 430.2 ps at SS,
of 11,528).

With that change (run rate_switch_eco2, commit a064ab5, on this layout
with the sign-off parasitics of signoff_clock_eco2) all 94 packets match
at SS and FF, and the broken copy fails on a 334.2 ps high pulse at the
switch output beside the first switch, as on release_1.  The pulse limit
is missed as listed.

=======================  ================  ================
Shortest low pulse, SS   release_1         clock_eco2
=======================  ================  ================
switch output            421.7 ps          421.7 ps
tree root                417.8 ps          417.7 ps
latest sink              402.5 ps          400.5 ps
beside the switches      432.3 ps (high)   432.3 ps (high)
=======================  ================  ================

What was not run
----------------

A second whole run of the command on this layout, with the row removed
and ``--record`` (commit 5b7e572, 6 threads), was stopped for landing
after 110 minutes: 21 checks had passed (electrical, slack, LVS, drc and
ir among them), and the constraint audits, clocks and routing had not
ended.  So it gave no verdict, and runs/signoff.csv is not renewed.

``make signoff`` from a clean checkout has not run with the repair on.
Its layout should be this one, since every stage before the ECO runs
as in release_1 with its defaults (the tree stage's span option, added
since, is off) and each stage repeats at a fixed thread count (run
chain_clean), but that has not been shown.  R200 was not probed by
the flow's scripts; sign-off timed it.
