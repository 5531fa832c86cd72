=====================================================================
Run tree_gate: leaf groups by span, with the gate sized by span
=====================================================================

Run tree_gate tried the tree stage's span limit again, on the placement
of the release run (run release_1, the committed flow of commit 229c060
from a clean checkout), to find what the span-limited tree costs and why.
Every variant ran the tree stage (``flow/cts.tcl``) and the tree repair
(``flow/cts_repair.tcl``) on a copy of that run's ``4_place.odb``, on four
to six threads, beside the release run.

Probe
-----

The probe reads each leaf driver's net on placement estimates: TT Liberty
of the three threshold voltages, the R400 constraints, clocks propagated,
the platform's wire RC for clock nets (not the M5 setting of the tree
stage), and reports the worst rising slew at the net's sinks with the half
perimeter of their pins' box.  On the default tree it reads 161.8 ps at
worst, as the probe of run tree_span did.  Sign-off read 130.7 ps at
worst on the routed final layout, but 68.3 ps in the 30 to 50 um band
where this probe reads 49.4 ps (runs/signoff_final.rst): the probe is not
pessimistic on mid-length leaf nets, so a margin is kept below 60 ps.

Worst slew by spread of the gate-driven leaf nets (ps, TT):

=========================  =========  =========  =========  =========
Tree                       0-30 um    30-50 um   50-100 um  over 100
=========================  =========  =========  =========  =========
default (count only)       41.1       49.4       73.9       161.8
span 45, count rule        44.2       59.1       none       none
span 45, ICGx4 over 30 um  44.2       47.4       none       none
span 45, ICGx8DC over 30   44.3       31.3       none       none
=========================  =========  =========  =========  =========

The first three rows and the last come from trees of the stage; the
second and third rows' gate masters were swapped in the probe on the
span-45 tree.  With a 45 um limit the worst nets are ICGx2 gates with 8
to 12 sinks spread over 40 to 45 um, which the count rule gives the weaker
gate.  ICGx8DC, the strongest gate of the library (0.488 fF at ENA against
0.426 fF for ICGx4, 5.94 fF at CLK against 2.20 fF), halves the driver's
share.  The tree stage now gives a group over 30 um ICGx8DC when the span
limit is set (commit of this record); run with ``GFR_LEAF_SPAN_UM=45`` it
made a database equal, byte for byte, to the variant's.

Tree repair
-----------

==========================  =========  =========  =========  ==========  ===========
Tree                        Leaf       Gate       Setup at   Hold at     Hold cells
                            drivers    clones     the end    the end     (scan/other)
==========================  =========  =========  =========  ==========  ===========
default (release_1)         2,208      1,623      +0.10 ps   +1.49 ps    8,679/4,206
span 45, count rule         2,643      2,002      -95.95 ps  +2.18 ps    9,166/6,103
span 45, ICGx8DC over 30    2,643      2,002      -115.84    +2.53 ps    10,312/3,753
==========================  =========  =========  =========  ==========  ===========

The deeper tree has 10 node levels against 9.  In all three the setup
repair first took the worst endpoint, a clock gate's enable (-174.6,
-214.9 and -246.8 ps), to +0.10, +0.09 and +0.05 ps; the enables end met
(+7.2, +2.6 and +1.9 ps at the stage's end).  The misses at the end lie
on the input ports' paths to u_ingress (181 and 161 endpoints, worst
``u_ingress.port_keep[4]`` and ``[5]``), after the hold repair: on the span-45 tree, three hold buffers and
the input buffer take ``s_axis_tkeep[4]`` 484 ps at SS.

The input delays count from a reference flop near the mean clock arrival
at both corners (``at_mean_arrival``), and OpenSTA gives that flop's clock
path and the port flop's no common-path credit.  On the span-45 tree the
reference is ``u_aligner.hold_b_data[230]``, behind a gate clone; the
port flop hangs on a leaf buffer.  Arrival of the reference's clock and the
port flop's (early for hold, late for setup, ps):

=====================  ===============  ===============  ===============
Tree                   FF, reference    FF, port flop    hold need at FF
                       (early)          (late)
=====================  ===============  ===============  ===============
default                246.7            309.3            67 ps
span 45, count rule    243.5            338.6            99 ps
=====================  ===============  ===============  ===============

The hold cells that give 99 ps at FF take 484 ps at SS, against the 388
ps that the input delay and the two clock arrivals leave there.  The span-limited tree puts the
port flops of u_ingress 29 ps later at FF against the reference than the
default tree does; on the default tree the same window closes with 5.1
ps to spare.  The same pin's early and late arrivals differ by 80 ps at
SS and 60 ps at FF (derates of 5% each way and the early and late slews),
so the window has little room for any change of the tree.  This, not the
enables' fan-out as chain_clean's record supposed, is the setup that the
span limit costs at the tree repair; the -24.5 ps left after chain_clean's
ECO were not read.

Next steps: keep the port
flops' leaf drivers on the reference's branch, or balance the tree's node
loads so that the free and gated leaves of one level arrive together at
both corners.

Run with a fan-out of 11
------------------------

Variant nf11 kept the 45 um limit and the gate rule with a node fan-out
of 11 (``GFR_NODE_FANOUT=11``), which keeps the 2,643 leaf drivers under 9
node levels, as in the default tree (2,208 drivers), where the span-45
tree has 10.  The tree repair
then ended at -0.65 ps of setup (total -1.23 ps, on u_reasm's own paths)
and +2.34 ps of hold; the input ports' paths to u_ingress are no longer
among the misses, and the enables end at +1.4 ps.  It took 10,553 hold
cells at scan inputs and 5,176 hold buffers, 2,844 more than the default
tree.  The probe reads 44.5 ps at worst after the repair (an ICGx2 of 8
sinks over 28 um); the 682 ICGx8DC nets read 31.5 ps at worst.

The probe's row reads each stage's saved database after the repair.

========================  ==========  ==========  ==========
Tree repair's end         default     span 45     nf11
========================  ==========  ==========  ==========
setup, SS, R400           +0.10 ps    -95.95 ps   -0.65 ps
hold, FF                  +1.49 ps    +2.18 ps    +2.34 ps
hold cells                12,885      15,269      15,729
worst probe slew, TT      163.3 ps    59.9 ps     44.5 ps
========================  ==========  ==========  ==========

Global route
------------

Variant nf11 then ran the global-route stage (``flow/route.tcl``) on four
threads, beside the release run's detailed route, and was judged there
against the release run's own global route:

========================================  ==============  ==============
Global route                              release_1       nf11
========================================  ==============  ==============
setup before repair, SS, R400             -263.3 ps       -396.0 ps
hold before repair, FF                    -52.1 ps        -145.8 ps
hold endpoints at the first hold repair   849             2,271
hold cells (scan/other)                   278/867         976/2,273
setup at the stage's end                  -52.4 ps        -189.9 ps
hold at the stage's end                   -25.2 ps        -40.0 ps
========================================  ==============  ==============

On nf11 the first hold repair started at -160.2 ps on
``u_reasm.u_replay.t3_rot_lane[32]``, a path inside one unit, where the
release run's started at -37.7 ps: on the routed estimates the tree's
branches part further at FF than on placement estimates.  Its 2,273 hold
buffers then cost setup: at the stage's end the misses are the scan input
of ``u_reasm.u_replay.queue_data[2][148]`` (-189.9 ps, a port path in the
flow, whose scan enable it leaves free), u_reasm's own paths (-92.4 ps on
1,662 endpoints) and the input ports to u_ingress (-83.0 ps).  The
span-limited tree is not a candidate for the default in this form, and was
not routed.  Both the span limit and the gate rule stay options, off by
default; the listed clock slew stays open.  What the next tree needs is
node branches balanced by load and by corner, so that its leaves meet at
FF as well as at SS, before the leaf groups are cut smaller.
