==================================================================
Run route_reflow: detailed route, fill and GDS of the new pass
==================================================================

The run routed the global-route database of ``grt_hold`` (the pass of
``reflow_clock``, runs/reflow_clock.rst) with ``flow/droute.tcl`` of
commit 1688aea on 12 threads and a budget of 175 minutes
(``GFR_DRT_MINUTES``), with the 48 GB swap file.  For its first 14 minutes
it shared the machine with the sign-off record run ``record_repair2``,
which pushed more of the router into swap than in ``route_full``.  It then
ran the repair stage of commit 0c8a2cd, ``flow/finish.tcl`` and
``flow/gds.sh`` on 8 threads.

Detailed route
--------------

The router's own schedule ran to the end of its fifth repair step, where
its check found no violation, after 139 minutes in all:

.. list-table::
   :header-rows: 1

   * - Step
     - Mode
     - Minutes
     - Violations after it
   * - 0
     - rip up all, follow guides
     - 30.4
     - 71,623
   * - 1
     - repair (DRC), offset 0
     - 56.9
     - 25,860
   * - 2
     - repair (DRC), offset -1
     - 35.9
     - 819
   * - 3
     - repair (DRC), offset -2
     - 3.0
     - 5
   * - 4
     - repair (DRC), offset -3
     - 0.2
     - 5
   * - 5
     - repair (DRC), offset -4
     - 1.8
     - 0

The router's memory peaked at 47.8 GB by its own count, with about 25 GB
of swap in use.  Signals use M2 to M7 (1,607,213 um of wire, 16,187 um of
it on M7, and 2,168,776 vias); M8 and M9 carry power only.  The pass of
``route_full`` had stopped after step 2 with 700 violations, where its
budget ended; this route needed 819 after the same step and closed them in
three short steps.

The repair stage found the route's report empty and saved the database
unchanged, as the stage now does (commit 0c8a2cd).  Fill placed 284,225
filler and decap cells (41,072 um2 of cells, 61% utilization), and
KLayout streamed a 284 MB GDS with the platform's layers.  The picture
``routed.png`` is of this layout.

Clock tree on the routed wires
------------------------------

``scripts/check_clock`` read the routed database with parasitics that
OpenRCX extracted from it (``flow/extract.tcl``, the platform's one rule
set, so SS and FF share one SPEF).  These are the flow's parasitics, not
the sign-off command's:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Root (ps)
     - Core insertion (ps)
     - Core skew (ps)
     - SRAM mean against flop mean (ps)
   * - R400
     - SS
     - 92.6
     - 483.7
     - 114.9
     - 442.5 / 410.0
   * - R400
     - FF
     - 46.9
     - 334.3
     - 91.3
     - 292.8 / 271.1
   * - R200
     - SS
     - 92.3
     - 483.4
     - 114.9
     - 442.1 / 409.7
   * - shift
     - SS
     - 53.7
     - 444.7
     - 114.9
     - 403.5 / 371.0
   * - shift
     - FF
     - 23.3
     - 310.7
     - 91.3
     - 269.2 / 247.4

Against ``route_repair2`` (534.2 ps and 165.7 ps at SS, 366.7 ps and
121.4 ps at FF, 193.5 ps at the root, on the sign-off parasitics) the
root is 101 ps earlier, the latest sink 51 ps earlier and the skew 51 ps
smaller at SS.  The sign-off parasitics of run ``signoff_reflow`` (below) give the same
figures in every row.  The check still fails: insertion over 350 ps at SS in
R400 and R200, and skew over 80 ps in every mode at both corners.  On
routed wires the skew is 20.8 ps larger at SS than on the tree stage's
estimate (94.1 ps), and the SRAMs now arrive 32.5 ps after the mean flop
at SS, where the tree stage had put them on it.  The cp and reg trees
arrive at 393.3 and 410.0 ps against the core mean of 410.0 ps at SS in
R400; in shift the core mean is 371.0 ps, so both lie after it.

Sign-off checks (run signoff_reflow)
------------------------------------

``signoff run signoff/gfr.toml -j 10 --only size,gatesim,equiv,rtl,
structure,crossings,placement,macros,grid,antenna,drc,lvs,corners,
parasitics,slack,electrical,power`` on the final database, the GDS and the
netlist of this pass, with the configuration and constraints of commit
1390d42, took 28 minutes beside the clock check.  The routing check
(about 140 minutes), ir (run apart, below), and the clock and constraint audits (clocks, sdc,
constrained, exceptions, about 110 minutes) were left for the whole run.

.. list-table::
   :header-rows: 1

   * - Check
     - route_repair2 (signoff_repair2_full)
     - route_reflow (signoff_reflow)
   * - size, structure, grid, macros, placement, corners, parasitics,
       power
     - pass
     - pass (137.65 mW)
   * - equiv, gatesim
     - pass
     - pass (22 of 22 gate-level runs)
   * - crossings
     - pass (14 of 14)
     - pass (14 of 14)
   * - drc
     - pass, no marker in 144 windows
     - pass, no marker in 144 windows
   * - lvs
     - 17 shorts
     - pass (its record check asked that the gfr:lvs row be removed)
   * - rtl
     - 3,758 registers, 1,737 RTL registers unpaired
     - 3,584 registers, 195 RTL registers unpaired
   * - slack, setup R400 SS
     - -30.5 ps, 142 endpoints
     - -52.5 ps, 181 endpoints
   * - slack, hold R400 and R200
     - -21.0 ps SS, -24.6 ps FF (262 endpoints)
     - met at SS and TT, -8.4 ps FF (52 endpoints)
   * - slack, hold shift
     - -74.6 ps SS
     - -50.4 ps SS, -46.9 ps FF
   * - electrical
     - 300 slew pins at SS, 50 unbuffered ports
     - 259 slew pins at SS, the 3 clock ports unbuffered

Some lines of the run::

   PASS  lvs ... (7 of 8 items; fail pending/*: nothing fails under the
         pending row gfr:lvs: remove the row)
   fail setup/R400/SS: -0.052501 ns (at least 0), u_reasm.b_data[490]$_DFFE_PP_/QN
        to u_reasm.out_data[490]$_DFF_P_/D; 181 of 84348 endpoints miss
   fail hold/shift/SS: -0.050376 ns (at least 0), u_update.core_open$_SDFF_PP0_/QN
        to u_update.u_open_sync.stage1$_DFF_P_/D; 5 of 84343 endpoints miss
   fail slew/R400/SS: 259 pins over; worst hold23245/Y 0.4409 ns (at most 0.32)

Setup lost 22 ps against route_repair2, on the egress data path from the
reassembler's b_data to out_data, and the worst slew pin is a hold buffer
that the global-route hold repair inserted (hold23245, already 417.6 ps
at global route).  The shift hold miss moved from the cp tree's FIFO
pointer to the core tree's u_update.core_open into its cp-side
synchronizer: in shift the cp tree arrives about 24 ps after the core mean
at SS, which helps the cp-to-core paths and hurts the core-to-cp ones.

``signoff run --only ir`` then ran on the same layout (run ``ir_reflow``,
4 threads, 16 minutes) and passed: 1.42% drop on VDD (9.97 mV, at the
SRAM u_reasm.u_buf1) and 1.40% on VSS, against 3% (1.62% on
``route_repair2``).

Own checks
----------

The own checks of ``scripts/signoff_checks`` ran one by one on this layout
(the sign-off command's whole run did not, so the script itself was not
run): the floorplan and scan check passes (16 chains, lengths 2,936 down
to 71, none leaving its tree or ending on a synchronizer); the SLVT share
is 11.79% of 191,954 cells; the scan shift simulation passes all 16 chains
(3,192 shift cycles, 492 s) and its broken copies fail on the broken
chains; the four-state reset simulation passes and its bad copy fails as it
should.  The clock check fails as
tabled above.
