==================================================================
Run route_full: detailed route, fill, GDS and the full sign-off run
==================================================================

The run routed the global-route database of ``full_first`` (commit 1e680f4
flow, frozen RTL) with ``flow/droute.tcl`` of commit 0083284 on 14 threads,
less the memory check that was added while it ran.  It then ran
``flow/finish.tcl`` and ``flow/gds.sh``, and the whole sign-off command in
every mode through ``scripts/signoff_checks`` (6 threads) with the sign-off
configuration of commit 0660055.

Detailed route
--------------

The router holds a whole batch of up to 1,024 workers in memory, so on this
die it needs more than the machine's 47 GB.  With a 48 GB swap file on the
build disk and the router's own 7-gcell schedule, the route peaked at
47.8 GB of memory and 27 GB of swap and ran at 90% to 97% of the cores
throughout.  The time budget of 175 minutes stopped it after three steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Mode
     - Minutes
     - Violations after it
   * - 0
     - rip up all, follow guides
     - 31.5
     - 71,270
   * - 1
     - repair (DRC), offset 0
     - 66.6
     - 23,911
   * - 2
     - repair (DRC), offset -1
     - 44.3
     - 700

The 700 violations left, by the router's own check::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     14      0     12      0     19      0
   EOL                  0      8      0      3      0      3      0      1      0      0
   Metal Spacing        1      9      0     47      0     14      0      9      0      7
   Recheck              5    132      0    223      0     52      0      8      0      1
   Short                0     24      1     14      0     14      0      3      0      1
   eolKeepOut           0     39      0     19      0     14      0      3      0      0

Signals use M2 to M7 (1,647,791 um of wire, 2,164,145 vias); M8 and M9
carry power only.  check_antennas finds nothing, since the platform has no
antenna rules.  The fill stage placed 283,092 filler and decap cells, and
KLayout streamed a 284 MB GDS with the platform's layers.  The routed
picture is ``routed.png``.

A later stage, ``flow/drc_repair.tcl`` (run ``route_repair``, 8 threads),
reloads the routed database and first checks it in the router's
incremental mode, which keeps every routed net.  That first pass found 668
violations at 30% and was stopped at 40%, after 31 minutes, because it
held 59 GB of memory and swap while the sign-off run needed memory too.
It has not finished once, and the chain still ends with ``6_route``.

Sign-off
--------

``scripts/signoff_checks`` ran the whole command on the final database,
the GDS and the synthesized netlist (6 threads, patience 4), with
``--record``, which wrote ``signoff.csv``.  The run is named
``signoff_full``; it took 158 minutes, and its verdict is SIGNOFF FAIL.  Its results by check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, bench, coverage, mutants
     - pass
     - 18 of 18 bench runs; coverage and mutant bars met
   * - gatesim
     - pass
     - 22 of 22 runs on the synthesized and the final netlist
   * - size, equiv, structure, placement, macros, grid
     - pass
     -
   * - power, ir
     - pass
     - static drop with the supplies fed over the M9 pins
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     -
   * - crossings
     - fail
     - 1 unlisted crossing per rate mode, u_regs.u_port.reg_rdata[16] to scan_out[14]
   * - rtl
     - listed (gfr:rtl)
     - 3,758 of 40,225 registers' next states differ
   * - slack
     - listed (gfr:slack)
     - setup -148.9 ps R400 SS; hold -21.3 ps SS, -24.7 ps FF, -74.6 ps SS in shift
   * - electrical
     - listed (gfr:electrical)
     - 296 pins over 320 ps at SS; 50 unbuffered input ports
   * - clocks
     - listed (gfr:clocks)
     - 51 clock pins over 60 ps at TT, worst 115.0 ps
   * - drc
     - listed (gfr:drc)
     - 4 via spacing markers in 144 of 720 windows
   * - lvs
     - listed (gfr:lvs)
     - 37 shorts
   * - routing
     - listed (gfr:routing)
     - 229 rule violations, 53 shorts
   * - goals
     - pass
     - 3 of 3
   * - frozen, antenna, rebuilt, levels, faults
     - not applicable
     - nothing listed, or no antenna rules in the kit

Its recorded figures include 137.5 mW of power on the simulated workload,
29,015 um2 of standard-cell area, 1.648 m of wire and 255,230 timed
endpoints.  The worst setup and hold paths as the command reports them::

   fail setup/R400/SS: -0.14893 ns, scan_in[15] to u_update.u_fifo.wr_gray[0]$_SDFF_PP0_/SI; 152 of 84370 endpoints miss
   fail hold/R400/FF: -0.024652 ns, u_reasm.u_replay.queue_data[3][127]$_DFFE_PP_/QN to u_reasm.u_replay.queue_data[11][128]$_DFFE_PP_/SI; 258 of 84350 endpoints miss
   fail hold/shift/SS: -0.074649 ns, u_update.u_fifo.wr_gray[0]$_SDFF_PP0_/QN to u_update.u_fifo.u_wr_gray_sync.stage1[0]$_DFF_P_/D; 10 of 84365 endpoints miss

The crossings entry for the scan chain tails named the flop that ended the
register chain in an earlier placement.  It now names the register port
and event FIFO flops, and ``signoff run --only crossings`` on the same
layout, after the full run, passes (1 of 1).

The own checks on the layout: the floorplan and scan check passes (0
failed) once its routed-wire step was mended (``check_floorplan_fail.rst``);
the SLVT share is 10.79% of 186,062 cells against 32%; ``scripts/check_clock``
on the sign-off parasitics reads 533.2 ps of insertion and 164.8 ps of skew
at SS in R400 (365.5 and 120.3 at FF) and fails, as listed.  The scan shift simulation first stopped on the fill cells, which have no model; with them left out of its netlist it passes all 16 chains on the final database (3,192 shift cycles, 566 s), and its cut and swapped copies of the final database fail on exactly the chains that were broken (chain 3, and chains 4 and 5).

Not run or not finished
-----------------------

The repair stage above, a post-route hold repair on extracted parasitics,
and any rerun of the flow with the synthesis change for the rtl check
(signoff/pending, gfr:rtl).
