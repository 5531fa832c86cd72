======================================================================
Run drt_memory: the detailed router's memory on a machine without swap
======================================================================

``make signoff`` from a clean checkout of commit 4604e24 on a machine of
15 cores and 47 GB of memory with no swap stops at ``flow/droute.tcl``'s
check: ``detailed route needs 90 GB of memory and swap, the machine has
47 GB``.  The setup, hold and slew violations printed before it (hold
-12.1 ps at u_reasm.skid_second[141], slew 431.6 ps at
u_reasm.skid_second[399]) are the global-route stage's own reports on
its estimated parasitics (this run's ``5_2_grt.log`` ends with the same
lines: worst hold -12.14 ps, worst setup +19.96 ps), which the later
stages repair (release_4 read
hold -12.1 ps at the end of that stage and passed the sign-off slack and
electrical checks); since commit 6259c17 those stages close with a line
that says so.

This run rebuilt the stages to the global route from a clean clone of
commit 4604e24 on such a machine (no swap; synthesis to global route in
68 minutes at 8 threads, 158,035 cells by the synthesis statistics) and ran the detailed-route stage on its
``5_2_grt.odb`` with the memory check set aside (``GFR_DRT_MEMORY_GB=1``),
one step (``GFR_DRT_STEPS=1``), logging the process's resident memory
every 10 seconds, and stopped it after its first tenth.

=============================================  ==========  ==========
Figure                                         12 threads  6 threads
=============================================  ==========  ==========
Router's memory at the first step's start      7.0 GB      6.8 GB
Router's memory at 10% of the first step       16.0 GB     15.1 GB
Minutes from the step's start to 10%           1.5         2.6
Resident memory when stopped, before 20%       21.0 GB     25.8 GB
=============================================  ==========  ==========

The global route's gcells are 0.57 um (525 by 405); with the 7-gcell clips
the first step has about 4,350 clips, in four interleaved sets of about
1,088, and the router runs each set in batches of up to 1,024 clips.  The
memory grew by about 20 MB for each clip done (9.0 GB over the 435 clips of
the first tenth at 12 threads, 8.3 GB at 6), and it does not follow the
thread count.  This agrees with the router keeping every worker of a batch,
with its copy of the clip and 2 um around it, until the batch ends
(runs/full_first.rst, runs/stage_times.rst section 7): a batch of 1,024
clips holds about 20 GB over the 7 GB base, and the full routes of
release_2 to release_4 peaked at 43 to 47.7 GB with the swap file behind
them.  Fewer threads therefore do not bring the route within 47 GB.

Not done: a route configuration that fits in 47 GB without swap (smaller
clips give smaller batches but more of them and longer steps: 2-gcell
clips took about 85 minutes a step in run full_first; the router's batch
size has no Tcl setting), and a whole first step or route without swap.
