=====================================================================
Run drt_alloc: the detailed router's allocator and clip size in 47 GB
=====================================================================

The run routed the first steps of the detailed route on run drt_memory's
``5_2_grt.odb`` (a clean clone of commit 4604e24 rebuilt to the global route
on a machine of 15 cores and 47 GB of memory with no swap). The memory
check was set aside (``GFR_DRT_MEMORY_GB=1``) and the process's resident
memory was logged every 10 seconds. A probe was stopped when it passed its
own limit: 42 GB, or 36 GB in a probe that ran beside another process.
Three probes ran:

* ``c7``: the flow of commit 4604e24 (the C library's allocator, 7-gcell
  clips), 12 threads, alone;
* ``je7``: the same with the jemalloc allocator preloaded
  (``LD_PRELOAD``, Debian package libjemalloc2), 12 threads, alone
  except for its last 8 minutes, which ran beside the synthesis of a
  release start that was stopped;
* ``je4``: the flow of commit 57fe653 (jemalloc, clips of 4 gcells), 7
  threads, beside run release_5's stages from synthesis to the global
  route (8 threads).

First step (rip-up-all, from the guides)
----------------------------------------

The router runs a step's clips in four interleaved sets, each in batches of
up to 1,024 clips, and frees a batch's workers when the batch ends. The 7-gcell
clips make four sets of about 1,088 clips, so each set is one batch of 1,024
and one of about 64. The 4-gcell clips make about 13,300 clips, or about
3.25 batches a set.

==========================  ================  ================  ================
Figure                      c7                je7               je4
==========================  ================  ================  ================
Memory at 10% of the step   15.7 GB           15.1 GB           11.2 GB
Minutes to 50%              8.0               6.9               16.0
Violations at 50%           20,810            20,810            not compared
Memory between batches      30.1 GB, then     7.9 to 11.5 GB    7.0 to 9.4 GB
                            34.5 GB
Peak of each set's largest  30.1, 34.7, then  28.6, 33, 38,     24.3, 27.5, 30.8,
batch                       stopped at 42 GB  then stopped at   34.3 GB (router:
                            in the third set  42 GB at about    35,266 MB)
                            (70 to 80%)       95%
Whole step                  not finished      not finished      37.0 minutes,
                                                                82,052 violations
==========================  ================  ================  ================

Memory figures are in GiB: the process's resident set as logged, and at 10%
the router's own figure (printed in MiB) converted.

* With the C library's allocator, the memory freed at the end of a batch
  stayed with the process. Later batches added to it, and the step passed
  42 GB in its third set.
* jemalloc gives that memory back at each batch's end: 8 to 11.5 GB between
  batches. The violation counts at 30, 50, 60 and 70% equal c7's (10,965,
  20,810, 21,084 and 21,084), and half the step took 6.9 minutes against 8.0.
* A batch holds more in each later set, about 4 GB more with 7-gcell clips,
  since each clip's copy of its surroundings is then routed. With 7-gcell
  clips the fourth set's batch passed 42 GB.
* With 4-gcell clips, a batch's memory per clip was 0.7 to 0.8 of the
  7-gcell figure (24.3 against 28.6 GB in the first set's largest batch),
  although the clip's area with its 2 um margin is 0.62 of it. Within a set,
  the batch over the middle of the die was the largest. The step peaked at
  34.4 GB.

Second step (repair of the first step's violations)
---------------------------------------------------

je4's second step, on the routed die with 82,052 violations, held 29.5 GB at
the end of its first batch, against 18.7 GB in the first step. Its second batch
was at 31.3 GB and rising when the probe was stopped, at 38 GB for all
OpenROAD processes together, since release_5's global route ran beside it.
The second step's peak was therefore not measured.

Outcome
-------

Commit ad0b435 made the router stages preload jemalloc (``flow/flow.mk``).
Their check (``check_router_memory`` in ``flow/setup.tcl``) stops a stage
that has not loaded jemalloc, or that has less than 40 GB of memory and swap
together. Commit 57fe653 put every step of the route and of its repair on
clips of at most 4 gcells (``GFR_DRT_CLIP``).

The check was seen to fail on a bad input: without ``LD_PRELOAD``, with a
preload path that does not exist, and with ``GFR_DRT_MEMORY_GB=90`` on this
machine. Run release_5 (runs/release_5.rst) then ran the whole first route
on these settings without swap: 38 GB at its highest, 82 minutes.

Not measured:

* the peak of the second and later steps;
* the ECO's route and the last hold round's route in place;
* any clip size other than 7 and 4;
* the time of a whole route with 4-gcell clips.

The set count suggests that larger clips would lower the batch's memory:
at 10 gcells a set has about 530 clips, one batch. No larger clip size was
run.
