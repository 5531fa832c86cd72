=====================================================================
Run release_4: make signoff from a clean checkout with the tree mends
=====================================================================

Run release_4 is ``SIGNOFF_ARGS=--record make signoff`` at commit
75586f2, run once from a fresh clone of the repository on the build disk
with an empty build folder (15 cores, 47 GB of memory and a 48 GB swap
file). Its RTL is that of run release_3 (the four mends of the design
review record, section 5); its flow adds the tree mends of
runs/tree_mends.rst (node nets on M6 and M7, nodes off the macros, relief
copies in the ECO's clock repair), the hold repair after the second route
(stages 6_4_eco_hold and 6_4_eco_route) and the bounds of the listed
items. It built the block from the RTL to GDS with the committed flow (8
threads, 12 for the router stages), then ran the sign-off command with
``--record``, the project's own checks and the hand-off views side by
side (``scripts/signoff_checks``). One clean-clone CI run ran beside it
during synthesis and placement (``.ci/run`` with an empty HOME, 23.3
minutes, exit 0, ``unit: 31 passed, 0 failed``).

The sign-off command gave SIGNOFF PASS for gfr, but ``make signoff``
exited 2: the own clock-tree check fails the skew at SS (108.9 ps) against
the figure that signoff/pending forgives (102.1 ps, release_2's). So this
layout is not signed off, and the last signed-off layout stays that of
release 2.0 (commit 275c861, run release_2).

Stages
------

Times are those of the databases that each stage wrote (start 09:22).

==========================  ==========  ==============================================
Stage                       Ends at     Note
==========================  ==========  ==============================================
synthesis to placement      09:37       158,027 cells
tree and tree repair        09:53       core tree mean 417.6 ps at SS on the
                                        estimate; setup and hold met at its end
global route and repair     10:21       0 overflow; core sinks on the global route
                                        latest 484.0 ps at SS and 361.9 ps at FF
                                        (spread 106.6 and 90.6 ps); before repair
                                        setup -339.5 ps and hold -31.8 ps, at its
                                        end setup +20.0 ps and hold -12.1 ps
detailed route              11:13       to 0 violations of the router's check
repair passes and           11:14       routed: setup -38.1 ps and hold -21.1 ps;
extraction                              core sinks latest 459.0 ps at SS and
                                        338.5 ps at FF, spread 100.2 and 82.5 ps
ECO round in R400           11:24       213 setup swaps (+10.9 ps); 90 leaf
                                        drivers over 50 ps and 312 copies, the new
                                        loads of tree nets on relief copies; after
                                        the clock edits latest 461.5 ps at SS and
                                        337.2 ps at FF, spread 107.3 and 84.4 ps;
                                        3,664 hold cells
ECO round in shift          11:28       1,083 hold cells
ECO route                   12:21       from the guides, steps of 16, 24, 9 and
                                        0.5 minutes and two short ones,
                                        violations 57,422, 14,604, 338, 1, 1, 0;
                                        up to 46.7 GB of memory
swap round                  12:26       100 setup swaps and 4 hold swaps
last hold round and route   12:46       5 hold cells at 5 pins, their nets routed
                                        in place to 0 violations
fill and GDS                12:47       KLayout GDS
sign-off, checks, views     13:59       the command at -j 8 beside the own checks
                                        and the views
==========================  ==========  ==============================================

``make signoff`` took 276 minutes of wall time (release_3: 308), the flow
205 of them.

Sign-off command
----------------

``SIGNOFF PASS gfr: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record``. lock is not applicable in a clone that
has no locked limits beside it, as in CI. record wrote its 18 figures to
runs/signoff.csv of the run's clone without a comparison; that file is not
committed, because ``make signoff`` failed, so runs/signoff.csv keeps the
figures of run release_2, the last layout signed off. The figures below
are from build/signoff/gfr/report.json and that file.

======================================  ===============  ===============
Figure                                  release_2        release_4
======================================  ===============  ===============
setup slack, R400, SS                   +4.7 ps          +10.1 ps
hold slack, FF, every mode              +1.7 ps          +2.5 ps
clock slew at TT                        54.7 ps          52.7 ps
pll_a port-register skew                34.2 ps          26.7 ps
power at TT                             126.99 mW        126.99 mW
ir drop                                 1.49% (10.5 mV)  1.40% (9.8 mV)
cell area                               28,249.6 um2     28,293.6 um2
synthesized cells                       157,254          158,027
router and drc violations               0                0
======================================  ===============  ===============

Every check passes: the bench, coverage and mutants, equiv, rtl and
gatesim (22 of 22 runs), crossings (14 of 14), lvs, drc, power, ir,
corners, parasitics, slack (60 of 60 items), electrical (19 of 19),
routing (6 of 6), sdc, constrained, exceptions, goals and clocks (27 of
27).

Own checks and views
--------------------

``signoff_checks: 13 passed, 1 failed, 2 listed misses``.

* floorplan and scan rules, SLVT share (7.90% of 184,880 standard
  cells), scan shift simulation and its broken copy, four-state reset
  simulation and its bad copy, views (every read-back passed): pass.
* clock (``scripts/check_clock``): every register clock pin is reached
  and the 41,311 core sinks agree with the tree. Figures in ps, against
  release_2's (the bounds of signoff/pending):

  ======  ==================  ==================  ==================
  Mode    Insertion SS / FF   Skew SS / FF        Root SS / FF
  ======  ==================  ==================  ==================
  R400    463.7 / 340.3       108.9 / 85.4        79.8 / 49.7
          (494.0 / 374.4)     (102.1 / 88.0)
  R200    461.6 / 338.7       108.9 / 85.4        77.7 / 48.1
          (492.6 / 373.3)     (102.1 / 88.0)
  shift   461.8 / 337.8       108.9 / 85.4        77.8 / 47.2
          (494.5 / 373.3)     (102.1 / 88.0)
  ======  ==================  ==================  ==================

  The core mean is 389.6 ps at SS (release_2: 418.1) and the latest sink
  comes 74.1 ps after it, the earliest 34.8 ps before it. Insertion is
  within its listed figures in every mode at both corners, and at FF it
  meets the 350 ps target (listed miss, 2 of 4 lines fail). Skew is
  within its listed figure at FF and past it at SS in every mode: the
  item fails (``FAIL clock_skew R400/SS 108.9 ps against 80 ps (past its
  listed figure R400/SS<=102.1 in signoff/pending, 6 of 6 lines
  fail)``). The broken copy (one register clock pin outside the trees)
  fails.
* rate_switch (listed): all 94 packets match the reference model at SS
  and FF and the pulses beside both switches are whole (432.4 ps at SS),
  but steady R400 low pulses are 421.6 ps at the switch output, 417.7 ps
  at the tree root and 405.2 ps at the latest ungated sink at SS (414.8
  ps at the latest sink at FF), under 426.7 ps; both latest-sink figures
  are within the listed ones (400.2 and 410.2 ps). Its broken copy and the
  copy that loses a packet fail.

Layout
------

runs/release_4.png is this run's final database drawn by
``flow/picture.tcl`` and reduced by ``convert``, as ``make
picture-routed`` does. runs/routed.png stays that of run release_2, the
last layout signed off.

Not run or not checked
----------------------

- The layout is not signed off: ``make signoff`` failed on the own
  clock-tree check's skew at SS.
- The cause of the skew at SS was not found. The tree mends took the
  latest sink from 524.8 to 463.7 ps and the mean from about 418 to 389.6
  ps, but the spread at SS, read on the flow's extraction, was 100.2 ps on
  the route and 107.3 ps after the ECO's clock edits; which sinks and
  nodes set the tail was not read.
- The figures that ``--record`` wrote are quoted above but not committed
  to runs/signoff.csv.
