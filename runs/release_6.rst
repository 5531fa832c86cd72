=======================================================================
Run release_6: make signoff of commit a75820a, stopped in the ECO route
=======================================================================

Run release_6 was ``SIGNOFF_ARGS=--record make signoff`` from a clean
checkout of commit a75820a (router stages with jemalloc preloaded, clips of
at most 4 gcells and 14 threads; 8 threads for the other stages) on a
machine of 15 cores and 47 GB of memory with no swap. It started at 14:57.
It was in the ECO's route from the guides when this record was written,
and the session's end stops it, so no sign-off figure, own check or view
comes from it. Memory is the resident memory of the OpenROAD processes,
logged every 30 seconds.

Beside it ran, from the same session: CI of the same commit (14:58 to
15:44, with a placement on 8 threads), trial tree_span60 (16:06 to 17:37,
3 threads; runs/tree_span60.rst), the unit suite at the lowest priority
(18:43 to 18:58), and one probe of the routed database (from 20:12, 3
threads). The stages up to the global route shared the cores with them.

Stages
------

==========================  ==========  ==============================================
Stage                       Ends at     Note
==========================  ==========  ==============================================
synthesis                   15:07       158,035 cells
floorplan and grid          15:10
placement                   15:32
tree and tree repair        15:49,      tree repair setup +0.47 ps, hold +1.99 ps
                            16:09
global route and repair     17:14       0 overflow; core sinks on the global route
                                        377.3 to 484.0 ps at SS (spread 106.6 ps)
                                        and 271.3 to 361.9 ps at FF (90.6 ps);
                                        before repair setup -339.54 ps and hold
                                        -31.83 ps, at its end setup +19.96 ps and
                                        hold -12.14 ps (as release_4 and release_5)
detailed route              19:37       six steps on 4-gcell clips and 14 threads:
                                        2,363, 3,820, 1,650, 93, 6 and 17 s
                                        (132.5 minutes), violations 82,052,
                                        21,686, 750, 1, 1, 0 (as release_5);
                                        memory at its highest 34.7 GB in the first
                                        step, 37.5 GB in the second and 31.8 GB
                                        after; MemAvailable 8.8 GB at its lowest
repair passes and           19:45       no repair route needed (the router left no
extraction                              violation)
ECO round in R400           20:01       298 setup swaps (worst setup +2.6 ps);
                                        core sinks on the route 361.0 to 463.0 ps
                                        at SS (spread 102.0 ps) and 257.3 to
                                        341.2 ps at FF (83.9 ps); 304 clock pins
                                        over 60 ps at TT, worst 114.8 ps; 100 leaf
                                        drivers over 50 ps and 330 copies; after
                                        the clock edits 356.3 to 464.3 ps at SS
                                        (108.0 ps) and 253.8 to 339.3 ps at FF
                                        (85.5 ps); 3,946 hold cells at 3,932 pins
ECO round in shift          20:12       1,245 hold cells at 1,244 pins
ECO route                   (stopped)   started about 20:18; first step (from the
                                        guides, 4-gcell clips) at 60% at 20:46
                                        with 35,748 violations; 30.6 GB at its
                                        highest up to then, MemAvailable 15.8 GB
                                        at its lowest
==========================  ==========  ==============================================

Findings
--------

* Every figure that both runs reached equals release_5's, from the global
  route through the ECO's R400 round, although release_5 routed on 12
  threads and this run on 14: the router's violation counts after each
  step are the same.
* The first route fits in 47 GB without swap: 37.5 GB at its highest, in
  its second step, with 8.8 GB of the machine left.
* This machine took longer for the same work: the route's second step
  took 3,820 s on 14 threads with only the lowest-priority unit suite
  beside it for 15 of its 64 minutes, against 2,393 s on 12 threads in
  release_5, and the whole route 132.5 minutes against 82. At that rate
  the stages after the ECO's R400 round (the shift round, the ECO's
  route, the swap and hold rounds with their route in place, fill, GDS
  and the sign-off stage, about 3 hours on release_4's machine) did not
  fit in the session.
* The ECO's clock edits widened the core spread at SS from 102.0 to
  108.0 ps, 4.7 ps of it by making the earliest sink earlier.
* The routed and extracted layout before the ECO (``6_1_repair.odb`` with
  its SPEF, R400 at SS, read by ``scripts/check_clock.tcl`` and a listing
  of its figures by leaf driver that is not committed): core sinks 361.0
  to 463.0 ps, 1st percentile 368.1 ps, median 386.9 ps, 99th percentile
  443.5 ps. The last 19.5 ps belong to a few drivers of the bottom-left
  quarter: leaf buffers core_leaf_56 and core_leaf_43 at x 100 um, y 69
  and 18 um, whose sinks reach 463.0 and 460.1 ps with 27.1 and 18.4 ps
  between their own earliest and latest sink, then gate clones at x 69 to
  107 um, y 15 to 98 um at 445 to 452 ps, and the wide gate clone
  _255702__split31 at 422.2 to 452.0 ps. The earliest 7 ps belong to leaf
  buffers of free flops at x 83 to 148 um, y 154 to 226 um (361.0 to
  368 ps). The earliest sinks of the leaf buffers' groups average 381.5
  ps against 391.6 ps for the gate clones'. No leaf driver has a delay
  buffer ahead of it: on the tree stage's placement estimate the
  drivers' rule (earliest sink within 50 ps of the 99th percentile) found
  none to delay, while on the route 1,556 of 2,208 drivers have their
  earliest sink more than 50 ps before the 99th percentile.

Not measured: the ECO's route to its end, the hold round's route in place,
the sign-off stage, and any figure of the finished layout.
