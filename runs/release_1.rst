=====================================================================
Run release_1: make signoff from a clean checkout (release 1.0)
=====================================================================

Run release_1 is ``make signoff`` at commit 229c060, run once from a fresh
clone of the repository on the build disk with an empty build folder, on
a new machine (15 cores, 47 GB of memory and a 48 GB swap file on the
build disk).  It built the block from the RTL to GDS with the committed
flow (8 threads, 12 for the router stages), then ran the sign-off command,
the project's own checks and the hand-off views side by side
(``scripts/signoff_checks``).  The command ran without ``--record``, so
runs/signoff.csv keeps the figures of run signoff_final.  Run tree_gate
ran beside the stages up to the ECO's route, on four to six threads and up
to 6.5 GB (runs/tree_gate.rst); the detailed routes used up to 8 GB of
swap while it ran.

Stages
------

Times are those of the databases and logs that each stage wrote.

==========================  ==========  ==============================================
Stage                       Minutes     Note
==========================  ==========  ==============================================
synthesis                   2           157,254 cells, 33,105 um2 (synth_stat.txt)
floorplan and grid          2           M1-M2 rail cuts every 216 nm
placement                   12
tree                        10          1,623 gate clones, 2,208 leaf drivers, 9 node
                                        levels
tree repair                 9           setup +0.10 ps, hold +1.49 ps; 8,679 hold
                                        cells at scan inputs and 4,206 hold buffers
global route and repair     47          0 overflow (33.79% of resources); before
                                        repair setup -263.3 ps and hold -52.1 ps, at
                                        its end -52.4 ps (u_clkctl to u_ingress, 222
                                        endpoints) and -25.2 ps
detailed route              80          12 threads, steps of 22.5, 35.4, 13.7, 1.2
                                        and 0.1 minutes, violations 55,654, 14,068,
                                        472, 16, 0; 44.5 GB at most
repair passes               3           none needed: the route had no violation
ECO round in R400           13          routed: setup -60.4 ps, hold -24.6 ps; 780
                                        threshold-voltage swaps, 5 slew buffers and
                                        624 hold cells: setup +1.13 ps, hold +4.88 ps
                                        (the extraction included)
ECO round in shift          4           209 cells: hold +3.62 ps
ECO route                   79          from the guides, four steps of 21.7, 37.1,
                                        14.5 and 1.1 minutes, violations 56,114,
                                        14,151, 456, 0; 44.4 GB at most
swap round                  7           on the route's extraction: setup +1.57 ps and
                                        hold +2.15 ps before, 53 swaps, setup +9.45
                                        ps after
fill and GDS                2           292,347 filler cells; KLayout GDS
sign-off, checks, views     90          the command (89.8 minutes at -j 8) beside
                                        the own checks and the views (THREADS=4)
==========================  ==========  ==============================================

``make signoff`` took 363 minutes (6 hours 3 minutes) of wall time and
exited 0: ``signoff_checks: 8 passed, 0 failed, 3 listed misses``.  The
stages took about 4.6 hours, over the 3.6 hours estimated from run
chain_clean, mostly in the two detailed routes (80 and 79 minutes against
56), which shared the machine with run tree_gate and some swap.

Sign-off command
----------------

``SIGNOFF OPEN gfr (not signed off): 27 passed; open: clocks; not
applicable: lock, frozen, antenna, rebuilt, levels, faults``.  lock is not
applicable in a clone that has no locked limits beside it, as in CI.

Passing checks with their figures (build/signoff/gfr/report.json):

* slack: setup +9.5 ps in R400 at SS (+144.6 ps at TT, +215.9 ps at FF;
  +369.4 ps in R200 and +390.9 ps in shift at SS), hold +2.2 ps at FF in
  every mode (+10.9 ps at TT, +16.7 ps at SS in the rate modes).
* electrical, routing (6 of 6 items), lvs, drc, ir (1.45% drop, 10.1 mV),
  power (125.39 mW at TT), parasitics, corners, grid (the rail cuts every
  216 nm), placement, macros, size, structure, equiv, rtl, gatesim (22 of
  22), crossings (14 of 14), sdc, constrained, exceptions, goals, record
  (20 of 20), design, bench, coverage and mutants.

The open check, clocks, fails five items, all listed under gfr:clocks:

* slew at TT in R400, R200 and shift: 127.37 ps against 60 ps at
  ``u_reasm.b_count[6]$_DFFE_PP_/CLK``; 366 of 41,770 clock pins over
  (130.7 ps and 384 pins on eco_swap).
* port_skew of pll_a in R400 at SS: 56.9 ps against 42.7 ps at
  ``u_reasm.u_replay.queue_data[2][148]$_DFFE_PP_/CLK`` (430.9 ps against
  a mean of 373.9 ps), 2 of 1,245 port registers over; at TT 45.6 ps, 1
  over.

Own checks and views
--------------------

* floorplan and scan rules, SLVT share, scan shift simulation and its
  broken copy, four-state reset simulation and its bad copy: pass.
* clock (``scripts/check_clock``, listed as clock_insertion_delay and
  clock_skew): insertion 507.7 ps at SS and 378.2 ps at FF in R400, skew
  118.1 and 92.1 ps (doc/plan.rst, section 8.2, gives every mode).
* rate_switch (listed): all 94 packets match the reference model at SS and
  FF; the pulses beside both switches are whole (432.3 ps at SS, 428.0 ps
  at FF, switch output), but steady R400 low pulses are 421.7 ps at the
  switch output, 417.8 ps at the tree root and 402.5 ps at the latest sink
  at SS (426.0, 424.7 and 412.0 ps at FF), under 426.7 ps.  Its broken copy
  (the gate without its latch) fails, as it should.
* views: every view was written and read back.

Release
-------

Commit 229c060 is release 1.0 of gfr: the commit whose clean-checkout
``make signoff`` this is.  Its layout is the final layout, not signed off,
with the misses above and those of ``signoff/pending``.  Later commits
change tree options that are off by default, records and documents.
