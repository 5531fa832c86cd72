=====================================================================
Run route_repair2: repair passes on the route, fill, GDS and checks
=====================================================================

The run reloaded the routed database of ``route_full`` (``6_route.odb``)
with ``flow/drc_repair.tcl`` on 12 threads and a budget of 150 minutes
(``GFR_REPAIR_MINUTES``), alone on the machine with the 48 GB swap file.
The script was that of commit 4b600d9 with the budget added, the same
passes that ``repair_route_steps`` (commit f7872bb) now runs.  It then ran
``flow/finish.tcl`` and ``flow/gds.sh`` on the result.

Repair passes
-------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Mode
     - Minutes
     - Violations after it
   * - 0
     - incremental (keeps every routed net, finds the violations)
     - 58.0
     - 1,254
   * - 1
     - repair (DRC), offset 0
     - 49.3
     - 142

The budget stopped the stage before a third pass, because a pass as long
as the last would have ended past 150 minutes.  The router's memory peaked
at 47.2 GB by its own count, with 21 GB of swap in use.  The 142
violations left, by the router's own check::

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      2      0      2      0      5      0
   Metal Spacing        0     12     13      0      8      0      4      0      2
   Recheck              1     36     16      0     11      0      2      0      0
   Short                0     13      5      0      5      0      3      0      1
   eolKeepOut           0      0      1      0      0      0      0      0      0

The wire length is 1,647,916 um on M2 to M7.  Fill placed 283,092 filler
and decap cells (40,472 um2 of cells, 60%), and KLayout streamed a 284 MB
GDS.  The picture ``routed.png`` is of this layout.

Sign-off checks (run signoff_repair2)
-------------------------------------

``signoff run signoff/gfr.toml -j 10 --only size,structure,crossings,
placement,macros,grid,power,ir,drc,lvs,corners,parasitics,slack,electrical``
on the final database and GDS of this run, with the constraints of commit
f7872bb (scan ports budgeted against the clock of their chain's tree), took
35 minutes.  The checks that depend only on the netlist, and routing,
clocks, sdc, constrained and exceptions, were not run: the netlist is that
of ``route_full``, and the routing check took 158 minutes and the clock and
constraint audits 123 minutes in ``signoff_full``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - size, structure, placement, macros, grid, corners, parasitics
     - pass
     -
   * - power, ir
     - pass
     - 137.6 mW; 1.62% static drop
   * - drc
     - fail, then mended
     - the deck found nothing in its 144 of 720 windows (4 via spacing
       markers on ``route_full``); the check failed only because the row
       gfr:drc was still pending, and the row is now removed
   * - crossings
     - fail, then mended
     - the entry for the scan chain tails matched nothing: with scan_out
       timed against its own tree's clock, a tail is no crossing.  The
       entry is removed, and ``--only crossings`` then passed (14 of 14)
   * - lvs
     - listed (gfr:lvs)
     - 17 shorts (37 on ``route_full``)
   * - slack
     - listed (gfr:slack)
     - setup -30.5 ps R400 SS (142 endpoints), R400 TT and R200 meet; hold
       -21.0 ps SS, -24.6 ps FF (262), -74.6 ps SS in shift
   * - electrical
     - listed (gfr:electrical)
     - 300 pins over 320 ps at SS; 50 ports without a buffer

The scan port budgets alone moved the worst setup at SS from -148.9 ps
(scan_in[15] timed against the core clock into a cp_clk flop) to -30.5 ps;
the core paths are those of ``route_full``.

Own checks
----------

On the final database of this run: the floorplan and scan check passes (0
failed; 16 chains, none leaving its tree or ending on a synchronizer); the
SLVT share is 10.79% of 186,062 cells; the scan shift simulation passes all
16 chains (3,192 shift cycles, 463 s), and its broken copies fail on the
broken chains (chains 3, then 4 and 5).  ``scripts/check_clock`` was not
run, since the sign-off parasitics of this run were written for timing
only and the tree is that of ``route_full``.

Run signoff_repair2_full: the whole command and the own checks
--------------------------------------------------------------

``scripts/signoff_checks`` (10 threads) ran the whole ``signoff run
signoff/gfr.toml`` on the final database of this run, with the
configuration and constraints of commit 7cdabc7, and then the own checks.
The command took 139 minutes (the routing check alone 138), beside other
runs.  Its verdict is SIGNOFF FAIL, with 22 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv,
       structure, placement, macros, grid, power, ir, corners, parasitics,
       sdc, constrained, exceptions, goals
     - pass
     - 137.6 mW, 1.62% drop, 22 of 22 gate-level runs
   * - crossings
     - pass
     - 14 of 14
   * - drc
     - pass
     - no marker in its 144 windows
   * - rtl
     - listed (gfr:rtl)
     - 3,758 of 40,225 registers differ (the netlist of ``route_full``)
   * - routing
     - listed (gfr:routing)
     - 46 violations of the technology LEF's rules (25 shorts, 11 metal
       spacing, 9 cut spacing, 1 end-of-line keep-out) and 24 shorts
       between nets
   * - lvs
     - listed (gfr:lvs)
     - 17 shorts
   * - slack
     - listed (gfr:slack)
     - as in ``signoff_repair2``
   * - clocks
     - listed (gfr:clocks)
     - 51 clock pins over 60 ps at TT, worst 115.0 ps
   * - electrical
     - listed (gfr:electrical)
     - as in ``signoff_repair2``
   * - record
     - fail, listed after the run (gfr:record)
     - setup slack -30.5 ps against -148.9 ps in runs/signoff.csv, and
       704 excepted endpoints against 720

The own checks after it: the floorplan and scan check and the SLVT share
pass; ``scripts/check_clock`` on the run's sign-off parasitics misses as
listed (534.2 ps insertion and 165.7 ps skew at SS in R400, 366.7 and
121.4 ps at FF, 193.5 ps at the tree root); the scan shift simulation
passes all 16 chains and its cut and swapped copies fail on the broken
chains; the four-state reset simulation passes and its bad copy fails.
``scripts/signoff_checks`` took 175 minutes and reported 6 passed, 1
failed (the command's verdict) and 1 listed miss (the clock tree).

Run record_repair2: the record renewed
--------------------------------------

``signoff run signoff/gfr.toml --only slack,exceptions --record`` (10
threads, commit d00cfc1, beside the global-route run ``grt_hold``) ran on
the same layout and wrote its figures to runs/signoff.csv: setup slack
-30.5 ps (-148.9 ps before), hold slack -74.6 ps, 704 excepted endpoints
(720), 53 exceptions, period and max-delay figures unchanged.  It took 91
minutes (slack 24, the exception audit 91 in parallel with it).  slack
gave the same figures as ``signoff_repair2_full`` and exceptions passed
(3 of 3).  Its record check reported that nothing failed under the
pending row gfr:record any more, and the row is removed.  The other
figures in the file (cell area, power, wire length, cell count) are those
of ``signoff_full``; in ``signoff_repair2_full`` only the setup slack and
the excepted endpoints were outside the check's bounds.  The whole command
has not run again since, so its verdict with the renewed file is not
measured.
