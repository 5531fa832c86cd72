==================================================================
Trial tree_span60: leaf groups split at a 60 um span, not adopted
==================================================================

Run tree_tail found two clock-gate clones, ``_255701__split31`` and
``_255702__split31``, whose groups of 19 flops span over 100 um, at the late
end of the core tree's spread. The trial split every leaf group whose box
has a half perimeter over 60 um (``GFR_LEAF_SPAN_UM=60``), with the gate
master chosen by count as in the default tree (the stage's rule that gives
ICGx8DC to every group over 30 um when a span limit is set was kept to
limits under 60 um in the trial's copy of ``flow/cts.tcl``).

It ran the tree, tree-repair and global-route stages (the global route's
core sinks are reported before its repair) of commit a75820a's
flow on a copy of run release_6's ``4_place.odb``, on 3 threads beside
release_6. A probe (``scripts/check_clock.tcl`` read on the tree stage's
database, placement parasitics, R400) read the core sinks of both trees.
The trial was stopped in the global route's repair, after its first report
of the core sinks, to leave the memory to release_6's detailed route.

==============================  ===================  ===================
Figure                          release_6 (default)  span limit 60 um
==============================  ===================  ===================
leaf drivers                    2,208                2,331
gate clones, leaf buffers       1,623, 520           1,720, 546
leaf drivers delayed            0                    7
probe, core sinks at SS         396.5 to 478.2 ps    391.0 to 467.2 ps
                                (81.8 ps)            (76.2 ps)
probe, core sinks at FF         62.3 ps              58.1 ps
probe, SRAM clock pins at SS    426.9 to 436.1 ps    427.8 to 456.0 ps
tree repair, setup / hold       +0.47 / +1.99 ps     -5.59 / +3.47 ps
global route, core sinks at SS  377.3 to 484.0 ps    369.9 to 520.7 ps
                                (106.6 ps)           (150.8 ps)
==============================  ===================  ===================

On the placement estimate the span limit took the latest sink from 478.2
to 467.2 ps, since the two wide clones were split, but its new small
groups (one to five flops on ICGx2) came earliest, at 391.0 ps. On the
global route the spread grew to 150.8 ps, with the latest sink 36.7 ps
later than the default tree's. Which sinks those were was not read: the
stage was stopped before it wrote its database. So the span limit is not
adopted, and the layout of release_6 has the default tree.
