=====================================================================
Tree mends: the clock figures of run release_3 and the trials on them
=====================================================================

The final layout of run release_3 read, by ``scripts/check_clock`` with its
sign-off parasitics, a latest core sink of 524.8 ps at SS and 388.5 ps at
FF in R400 and a skew of 131.1 ps at SS and 101.7 ps at FF, against
release_2's 494.0 / 374.4 ps and 102.1 / 88.0 ps. This record gives the
causes found on that layout and the trials that led to the flow of commit
75586f2. All trials started from release_3's databases (commit c83a6fe's
flow up to the changed stage), each from a clone of the repository on the
build disk, at 4 threads, and read the core sinks with the flow's
``report_core_sinks`` (OpenSTA, propagated clocks, every register clock pin
of the core clock but those of u_clkctl, each corner's latest arrival).

Causes on release_3's final layout
----------------------------------

Read with the sign-off parasitics in R400 at SS:

* Slew copies of the ECO's clock repair: 312 copies of 86 leaf drivers,
  hung on 41 last-level nodes. A node that took 23 copies (core_node_8_208,
  31 loads) drove its net in 93 ps against a median of 25 ps for the
  level, and core_node_8_11 (17 loads) in 61 ps; the latest sinks lie under
  core_node_8_11 and core_node_8_2.
* Port-register drivers of the same repair, 43 to 51 um from
  core_node_6_0 and core_node_6_2, whose nets they joined: 13 ps more on
  every sink of those branches.
* Upper tree levels slower on the route than on the tree stage's estimate:
  core_node_0_0 72 ps against 60.8 ps (one branch of 61 um on M4), and
  core_node_2_0 53.6 ps against 39.8 ps. That node's midpoint (91.3, 78.4)
  lay on the SRAM u_reasm.u_buf3 (82.3 to 99.0 by 2.2 to 86.2 um), and
  legalization moved it to (100.3, 78.3), 61 and 43 um from its two
  children; its net routed 134.7 um for a half perimeter of 104.5 um.
* Before the ECO, on the flow's extraction of the first route, the latest
  sink read 538.6 ps at SS and 413.7 ps at FF, with a spread of 145.9 and
  127.6 ps: the node nets on M4 and M5 (20 ohm/um) set most of it.

Trials
------

=============  =================================================  ================  ================
Run            What                                               SS latest /       FF latest /
                                                                  spread (ps)       spread (ps)
=============  =================================================  ================  ================
relief_off     ECO round in R400 on release_3's route, its clock  526.4 / 133.7     390.2 / 104.2
               repairs as in release_3, after the clock edits
relief         the same with the new loads of each tree net on    519.6 / 126.9     389.0 / 102.9
               copies of its driver, at most 8 each
grt_m4         global route of release_3's tree, clock nets on    543.2 / 136.8     417.7 / 121.9
               M4 to M7 (the flow's layers then), before repair
grt_m6         the same with the node nets on M6 and M7           505.4 / 119.2     383.4 / 104.5
               (12 ohm/um)
=============  =================================================  ================  ================

Run grt_m6 went on through the global route's repair: before it setup
-294.7 ps and hold -30.3 ps (release_3's global route: -340.1 and -51.5
ps), at its end setup -7.6 ps on one u_reasm endpoint and hold
-36.7 ps (release_3: +14.8 and -22.8 ps). It was not routed in detail.

Run tree_site is the tree stage with the parent nodes moved off the macros
(node nets still on M4): the 99th percentile of the core sinks on the
estimate 453.3 ps at SS and the latest 481.3 ps (release_3's tree: 458.6
and 489.3 ps); the tree repair ended with setup +0.24 ps and hold +2.00
ps. It was stopped before the global route.

Run tree_mends is the tree, tree repair and global route of the flow of
commit 75586f2 (the three mends together) on release_3's placement: on the
tree stage's estimate the 99th percentile 449.8 ps, the latest 478.2 ps
and the mean 417.6 ps at SS; the tree repair ended with setup +0.47 ps and
hold +1.99 ps. Its global route did not finish within the session, so no
routed figure of it exists; the layout of the flow of commit 75586f2 is
that of the next release run.

What the flow keeps
-------------------

* Node nets (the clock nets above the leaf drivers) route on M6 and M7
  (``clock_tree_layer`` in flow/settings.tcl); leaf nets stay on the
  signal layers.
* A parent node whose midpoint lies on an SRAM (its box grown by 1 um)
  takes the point nearest the midpoint, off the macros and within 20 um of
  its children's box, whose Manhattan distances to the two children differ
  by at most the 0.5 um grid; the tree stage prints each such node.
* The ECO's clock repair hangs the new loads of each tree net (slew
  copies, port-register drivers and moved port-register drivers) on copies
  of the net's driver placed beside it, at most ``GFR_ECO_RELIEF_LOADS``
  (default 8) each, cut by location; the net itself keeps its own loads and
  its wire.
* ``report_core_sinks`` logs the figures above on the global route and
  before and after the ECO's clock edits.
