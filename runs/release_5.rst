=======================================================================
Run release_5: make signoff of commit 57fe653, stopped in the ECO route
=======================================================================

Run release_5 was ``SIGNOFF_ARGS=--record make signoff`` from a clean
checkout of commit 57fe653 (router stages with jemalloc preloaded and clips
of at most 4 gcells, 12 router threads, 8 for the other stages) on a
machine of 15 cores and 47 GB of memory with no swap. It started at 03:24
and was stopped at about 06:40, in the ECO's route from the guides, when
the machine's session ended; every process ended with it. The machine was
then replaced, so the run's logs and databases are gone. The figures below
were read from its stage logs and from a trace of the OpenROAD processes'
resident memory (every 30 seconds) while it ran. No sign-off figure, own
check or view came from this run.

Stages
------

==========================  ==========  ==============================================
Stage                       Ends at     Note
==========================  ==========  ==============================================
floorplan                   03:29
placement                   03:42
tree and tree repair        03:53,
                            04:01
global route and repair     04:30       the same figures as release_4's global
                                        route: core sinks latest 484.0 ps at SS and
                                        361.9 ps at FF (spread 106.6 and 90.6 ps),
                                        setup +19.96 ps and hold -12.14 ps at its
                                        end, 0 overflow
detailed route              05:56       six steps on 4-gcell clips: 1,285, 2,393,
                                        1,160, 63, 7 and 15 s (82 minutes),
                                        violations 82,052, 21,686, 750, 1, 1, 0;
                                        peak 38 GB of memory
repair passes and           05:58       no repair route needed
extraction
ECO round in R400           06:10       setup swaps +2.6 ps; core sinks on the
                                        route: spread 102.0 ps at SS (361.0 to
                                        463.0 ps) and 83.9 ps at FF; 100 leaf
                                        drivers over 50 ps of clock slew at TT
                                        and 330 copies; after the clock edits
                                        spread 108.0 ps at SS (356.3 to
                                        464.3 ps) and 85.5 ps at FF; 3,946 hold
                                        cells
ECO round in shift          06:16       1,245 hold cells
ECO route                   (stopped)   started about 06:20; 35 GB of memory at
                                        its highest by 06:40, when it was stopped
==========================  ==========  ==============================================

Findings
--------

* The first route ran to 0 violations of the router's check without swap,
  with 38 GB at its highest, in 82 minutes on 12 threads (release_4, on
  7-gcell clips with swap: 52 minutes).
* The clock edits of the ECO's R400 round widened the spread of the core
  sinks at SS by 6.0 ps, by 4.7 ps at its early end (the earliest sink
  from 361.0 to 356.3 ps) and 1.3 ps at its late end. In release_4 the
  same edits took it from 100.2 to 107.3 ps.

Not measured: the ECO route's whole run and peak, the hold round's route in
place, the sign-off stage's memory, and any figure of the finished layout.
