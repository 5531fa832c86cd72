================================================================
Run tree_tail: which nodes and sinks set the core tree's spread
================================================================

The run read the core tree of run drt_memory's ``5_2_grt.odb`` (the flow of
commit 4604e24, rebuilt from a clean clone; the same tree code as release_4)
in R400 at SS on the global route's parasitics. It used
``scripts/check_clock.tcl``'s arrivals and listed every core sink, every
tree node and every leaf driver with its place, its output's arrival and
its distance to its parent. The scripts were outside the tree, and their
output was read by hand. Release_4's routed layout was not available, so
the figures are the global route's, not the sign-off's.

Sinks
-----

The run read 41,311 core sinks: earliest 377.1 ps, mean 402.8 ps, latest
467.0 ps, a spread of 89.9 ps. On the same tree, release_4 read 100.2 ps
after the route and 108.9 ps at sign-off. Most sinks lie between 380 and
415 ps. About 1% lie above 446 ps, in a tail that thins out to 467 ps.

The 60 latest sinks (452.1 to 467.0 ps) hang from nine drivers. Seven of
them stand at x = 100 to 110 um and y = 5 to 80 um, in the bottom-left
quarter of the die: the leaf buffers core_leaf_43, 46 and 56 and the
clock gates _255738_, _255739_, _255730_ and _255705__split17. The other
two are clock-gate clones at (35, 125), _255701__split31 and
_255702__split31. Each drives 19 flops spread over x = 30 to 102 um and
y = 113 to 177 um. The latest sink of all, at 467.0 ps, is one of those
flops: it stands at (102.0, 177.1), 119 um from its gate. A gate's group
is split by count alone, since the tree stage's span limit is off.

Nodes
-----

The tree cuts the leaf drivers at their median, alternately across y and
x, so each group of a level holds the same number of drivers. Leaf drivers
are sparse in the bottom-left quarter, so its groups are wide and its
nodes far apart.

======  =====  =============================  ===============================
Level   Nodes  Output arrival, min/mean/max   Distance to parent, mean / max
======  =====  =============================  ===============================
2       4      232.7 / 233.2 / 233.9 ps       52.9 / 54.8 um
3       8      277.1 / 283.8 / 302.9 ps       42.0 / 56.9 um
4       16     279.5 / 286.1 / 303.7 ps       28.0 / 38.4 um
5       32     317.0 / 326.6 / 354.8 ps       20.1 / 47.9 um
6       64     313.4 / 322.9 / 354.4 ps       15.3 / 40.2 um
7       128    348.0 / 359.4 / 400.4 ps       10.2 / 25.9 um
8       256    347.7 / 360.9 / 405.7 ps       7.8 / 43.0 um
leaves  520    376.0 / 392.1 / 442.4 ps       9.7 / 49.5 um
======  =====  =============================  ===============================

The level-2 nodes reach their outputs within 1.2 ps of each other. Each
leaf driver's output arrival follows the length of the tree's wire from
the top node down to it: 221 to 355 um, with a correlation of 0.86 and
0.47 ps per um. The parents sit at their children's midpoints, so the
two branches below a node have the same wire down to the children. But
the wire below the children differs: by up to 106 um at level 2 and 95 um
at level 1.

* core_node_2_0 (95.7, 87.5) drives core_node_3_0 and core_node_3_1 over
  56.5 and 56.9 um. The other level-3 nodes sit 35.3 to 39.7 um from their
  parents. Its children's inputs come 11 to 19 ps after the others'.
* core_node_3_0 drives its level-4 children over 18.7 um. Their outputs
  come 25 ps after those of the early quarters (303.7 against 277.6 to
  280.3 ps).
* core_node_4_0 drives core_node_5_0 and core_node_5_1 over 47.9 and 46.7
  um, against 20.1 um on average at level 5. Their outputs come 36 ps after
  the early quarters'.
* The lead grows to 51 ps at level 7 and to 56 ps at level 8.

All nodes of levels 3 to 7 are CKINVDCx12 and all of level 8 are CKINVDCx8,
whatever their wire. On 60 um squares of the die, the leaf drivers' mean
output arrival is 422.8 to 427.6 ps in the two bottom-left squares against
381.8 to 395.1 ps in the squares right of x = 120 um.

The leaf-driver delay buffers of the tree stage raise drivers whose flops
come more than 50 ps before the 99th percentile of the placement estimate.
They do not reach this tail. On the global route, 12,557 sinks lie below
395 ps.

Drivers
-------

The tree balances its drivers' inputs, but gates and buffers differ
downstream of them. On this global route, the 29,773 sinks behind
ICGx4 gate clones read 384.5 to 467.0 ps (mean 406.1, 99th percentile
446.6). The 11,530 sinks behind BUFx12f leaf buffers read 377.1 to 467.0
ps (mean 394.1, 99th percentile 438.5), and the eight SRAM clock pins
behind BUFx16f read 409.3 to 433.3 ps. Gated flops therefore come about 12
ps after free ones. Within each kind, the 10th to 99th percentile spans
53 ps.

Trial tree_dme: parents placed by the wire below them
-----------------------------------------------------

For this trial, the tree stage of a clone placed each parent on the line
between its children. It chose the point where the two paths down to the
midrange of each child's nearest and farthest leaf drivers are equal, and
clamped it to a child where no such point exists. On an SRAM the parent
took the point off the macros, within 20 um, nearest to equal. The trial
ran the tree, tree-repair and global-route stages of commit 57fe653's flow
with that change, on drt_memory's placement, on 3 threads beside
release_5.

==================================  ===============  ===============
Figure (global route, R400, SS)     tree of 4604e24  tree_dme
==================================  ===============  ===============
Wire from top node to leaf buffers  221 to 355 um    216 to 305 um
Level-8 node outputs                347.7 to 405.7   345.7 to 400.3
Leaf buffer outputs                 376.0 to 442.4   373.0 to 430.8
Core sinks, earliest / latest       377.1 / 467.0    373.8 / 462.8
Spread                              89.9 ps          89.0 ps
Gated sinks, mean / latest          406.1 / 467.0    411.4 / 461.1
Free sinks, mean / latest           394.1 / 467.0    393.0 / 462.8
Setup / hold at the stage's end     +20.0 / -12.1    +3.5 / -30.1
==================================  ===============  ===============

The wire was balanced better, and the leaf buffers' spread fell by 8.6 ps.
The level-8 outputs still span 54.6 ps, so a path's wire length does not
set its delay by itself: the nodes' loads and strengths matter too. The
spread of the sinks did not change. The gates moved 5 ps later against
the buffers, and two SRAM pins that the tree stage now delayed (BUFx4
ahead of the pin) read 461.3 ps. The global route ended with worse setup
and hold. The change was not adopted, and the flow keeps the midpoints.

Cause and what was not done
---------------------------

On this layout the spread at SS comes mostly from the bottom-left quarter.
There, the count-balanced cuts give groups that span the macros, so the
level-3, 5 and 8 wires are 40 to 57 um long against 10 to 40 um elsewhere.
Nodes of a fixed strength drive those wires 25 to 56 ps later than the rest
of the tree. Two gate clones with groups over 100 um wide add the very
latest sinks.

Balancing the wire alone (trial tree_dme) did not narrow the spread. Two
mends were not tried: node strength or delay chosen from the arrivals the
tree stage reads, rather than from the wire, with the gate-buffer offset
counted; and a span limit on the gates' groups. Neither was the ECO's share of the
spread read (release_4: 100.2 to 107.3 ps across its clock edits). The
tail of a routed, extracted layout of the head was not read either.
