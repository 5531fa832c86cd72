=====================================================================
Run release_2: make signoff from a clean checkout (release 2.0)
=====================================================================

Run release_2 is ``SIGNOFF_ARGS=--record make signoff`` at commit 275c861,
run once from a fresh clone of the repository on the build disk with an
empty build folder (15 cores, 47 GB of memory and a 48 GB swap file).  It
built the block from the RTL to GDS with the committed flow, the ECO's
clock repair on by default (8 threads, 12 for the router stages), then ran
the sign-off command with ``--record``, the project's own checks and the
hand-off views side by side (``scripts/signoff_checks``).  Nothing else ran
on the machine but short unit simulations during synthesis and one
clean-clone CI run from placement to the start of global route.

Stages
------

Times are those of the databases and logs that each stage wrote.

==========================  ==========  ==============================================
Stage                       Minutes     Note
==========================  ==========  ==============================================
synthesis                   6.0         157,254 cells, 33,105 um2 (synth_stat.txt)
floorplan and grid          2.2
placement                   14.8        one instance mirrored otherwise than in
                                        release_1 (47,078 against 47,079)
tree                        13.4        database equal to release_1's
tree repair                 11.8        HPWL 0.4 um over release_1's after the
                                        legalization
global route and repair     59.4        0 overflow (33.79% of resources); at its end
                                        setup -28.6 ps and hold -24.4 ps
detailed route              81.5        12 threads, steps of 22.9, 36.8, 13.3 and
                                        1.1 minutes, violations 55,492, 13,895,
                                        571, 0; 47.7 GB at most
repair passes               2.2         none needed: the route had no violation
extraction                  3.6
ECO round in R400           12.9        396 of 41,778 clock pins over 60 ps at TT
                                        (129.7 ps), 75 leaf drivers over 50 ps and
                                        280 copies; five late port registers (up to
                                        67.7 ps after the mean of 406.6 ps at SS)
                                        given a driver of their own; 695 setup
                                        swaps; 3,282 hold cells at 3,226 pins, 920
                                        of them with the 10 ps more on the changed
                                        clock nets (the extraction included)
ECO round in shift          2.9         769 hold cells, hold -52.0 to -6.1 ps on
                                        the estimate for the new nets
ECO route                   59.4        from the guides, five steps of 17.8, 26.3,
                                        9.7, 0.9 and 0.1 minutes, violations
                                        56,629, 14,622, 537, 1, 0; 47.7 GB at most
extraction                  3.0
swap round                  2.6         on the route's extraction: setup -49.7 ps and
                                        hold +1.73 ps before, 250 swaps and one slew
                                        driver, setup +4.69 ps after
fill and GDS                1.4         KLayout GDS
sign-off, checks, views     67.4        the command at -j 8 beside the own checks
                                        and the views
==========================  ==========  ==============================================

The stages took 277 minutes (4.6 hours) against 272 in release_1, with
the detailed route as long and the ECO's route 20 minutes shorter.  The
machine used up to 48.3 GB of memory in both routes, 0.95 GB of it in swap
at most (the router's peak was 47.7 GB).

Release_1's routed database was not the start of this run.  The detailed
placement mirrored one instance otherwise than release_1 did, at the same
thread count, and the tree stage's database came out equal, but the tree
repair's legalization differed again by 0.4 um of wire, and the global
route from there on.  The flow therefore repeats to within the detailed
placer's mirroring, not bit for bit, and the layout of this run is not that
of clock_eco2, whose ECO started from release_1's route.

``make signoff`` took 345 minutes (5 hours 45 minutes) of wall time and
exited 0: ``signoff_checks: 9 passed, 0 failed, 2 listed misses``.

Sign-off command
----------------

``SIGNOFF PASS gfr: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record``.  lock is not applicable in a clone that
has no locked limits beside it, as in CI, and record wrote its 18 figures
to runs/signoff.csv without a comparison.  The command took 67 minutes,
with routing (67 minutes), the constraint audits and clocks (59 minutes)
and ir (59 minutes) the longest checks.

Figures from build/signoff/gfr/report.json:

======================================  ===============  ===============
Figure                                  release_1        release_2
======================================  ===============  ===============
setup slack, R400, SS                   +9.5 ps          +4.7 ps
hold slack, FF, every mode              +2.2 ps          +1.7 ps
clock slew at TT                        127.4 ps (open)  54.7 ps
pll_a port-register skew                56.9 ps (open)   34.2 ps
power at TT                             125.39 mW        126.99 mW
ir drop                                 1.45%            1.49% (10.5 mV)
cell area                               27,961.5 um2     28,249.6 um2
placed cells                                             184,212
router and drc violations               0                0
======================================  ===============  ===============

Own checks and views
--------------------

* floorplan and scan rules, SLVT share (8.59% of 184,212 cells), scan
  shift simulation and its broken copy, four-state reset simulation and
  its bad copy, views: pass.
* clock (``scripts/check_clock``, listed as clock_insertion_delay and
  clock_skew): insertion 494.0 ps at SS and 374.4 ps at FF in R400 (mean
  418.1 ps, latest sink 75.9 ps after it), skew 102.1 and 88.0 ps, 79.8 ps
  ahead of the tree root at SS.
* rate_switch (listed): all 94 packets match the reference model at SS and
  FF, the pulses beside both switches are whole (432.3 ps at SS), but
  steady R400 low pulses are 421.7 ps at the switch output, 417.7 ps at the
  tree root and 400.2 ps at the latest ungated sink at SS (426.0, 424.7
  and 410.2 ps at FF), under 426.7 ps.  Its broken copy fails on a 335.3 ps
  high pulse beside switch 1, as it should.

Release
-------

Commit 275c861 is release 2.0 of gfr, the commit whose clean-checkout
``make signoff`` this is.  Its layout is the final layout, signed off by
the command, with the misses of ``signoff/pending``.  Later commits add
the reset-sequence unit test and change records and documents.
