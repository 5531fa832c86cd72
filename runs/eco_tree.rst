=====================================================================
Run eco_tree: the ECO stage on the routed layout of reflow_tree
=====================================================================

The run took the repaired route of reflow_tree (``6_1_repair.odb``, no
router violation) through the ECO stage of commit 612325b, one round in
R400 and one in shift, at 8 threads.  Each round extracts the routed wires
in a process of its own (``flow/extract.tcl``) and reads the SPEF at SS and
FF.  Before any edit the round's figures equal those of the sign-off
command on the same layout (run signoff_tree): setup -65.88 ps and hold
-24.88 ps in R400, hold -52.61 ps in shift, and 8 slew violations.

Edits
-----

The stage changes the fewest cells it can.  Setup is repaired by
threshold-voltage swaps only, RVT to LVT and LVT to SLVT on the data cells
of every path under 10 ps, so no cell changes its footprint and no wire
moves.  What is over the slew limit goes to ``repair_design``.  Hold cells
(HB1xp67 to HB4xp67) go in at the pins that miss hold by less than 5 ps,
sized by the miss, only where the pin keeps twice their delay in setup
slack.  Every cell that was there before is locked while the new ones are
legalized, and only the nets on new or resized cells lose their wires.

The edits of the two rounds are as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - R400 round
     - shift round
   * - Before (worst setup, worst hold, slew pins)
     - -65.88 ps, -24.88 ps, 8
     - +381.49 ps, -52.61 ps, 0
   * - Threshold-voltage swaps
     - 695 cells in six rounds (164 paths under 10 ps at first): setup
       +2.63 ps, hold unchanged
     - none needed
   * - ``repair_design``
     - 4 buffers in 3 nets, 1 cell resized: no slew violation left
     - nothing to do
   * - Hold cells at the pins
     - 639 at 639 pins, none limited by setup slack: hold -1.71 ps with
       the new nets as lumped loads
     - 195 at 189 pins: hold +3.62 ps
   * - Legalization
     - 644 cells moved, at most 2.5 um; 639 nets cleared
     - 195 cells; 124 nets cleared
   * - Time
     - 261 s with the extraction
     - 269 s with the extraction

The earlier form of the stage (runs/eco_first.rst) moved 1,793 cells and
cleared 2,114 nets on the layout of route_repair2.  Here 839 cells are new
or resized and 763 nets lost their wires.  The swapped cells keep their
pins and their nets keep their wires.

Routing in place
----------------

The routing stage of the repair passes (``flow/drc_repair.tcl``) first
routed the cleared nets around the standing wires, then ran the router's
repair steps, on 12 threads with swap behind memory (47.2 GB peak).

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Violations after it
   * - 0, routes the cleared nets
     - 28.7
     - 5,286
   * - 1, repair
     - 34.0
     - 1,564
   * - 2, repair
     - stopped near its end
     - 391 when it stopped

The third step stopped with ``[ERROR DRT-1231] Pin
u_reasm.u_replay.queue_data[15][373]$_DFFE_PP_/SE does not have access
point``, 71 minutes in.  No edit touched that flop or a cell within 2 um of
it, and its scan enable net kept its wires.  No database was saved.

Routing again from the guides
-----------------------------

The detailed-route stage now also takes a routed database: it clears every
signal and clock wire and routes the whole block again from the guides,
which the ECO's incremental global route had renewed for the changed nets.
The run used the stage as committed in e7ea67e (``GFR_ROUTE_FROM=6_2_eco_edit``),
on 12 threads with swap behind memory (46.3 GB peak by the router's count,
up to 30 GB of swap).  It cleared the wires of 179,000 nets and took four
steps, like the first route of reflow_tree.

.. list-table::
   :header-rows: 1

   * - Step
     - eco_tree (minutes)
     - Violations after it
     - reflow_tree (violations)
   * - 0
     - 23.7
     - 55,835
     - 55,492
   * - 1
     - 58.3
     - 14,280
     - 13,895
   * - 2
     - 19.4
     - 479
     - 571
   * - 3
     - 0.8
     - 0
     - 0

The whole stage took 107 minutes against 74.6 for the route of
reflow_tree.  During most of its second step a sign-off run of the old
layout ran beside it (a dry run of ``make signoff`` executed the recipe
line that named ``$(MAKE)``, since fixed), and the router worked from swap
(up to 30 GB); that step took 58 minutes.  Fill and GDS then took 75
seconds, and ``make picture-routed`` drew runs/routed.png from the final
database.

Sign-off of the routed ECO (run signoff_eco)
--------------------------------------------

Run signoff_eco read the final database of the second route with the
configuration of commit e7ea67e (``--only`` with every layout check but the
three constraint audits, ``--record``, ``-j 10``), and the own checks ran
beside it.  Its results are as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, placement, grid, equiv, macros, rtl, gatesim,
       power, crossings, parasitics, corners, lvs, drc
     - pass
   * - ir
     - pass: 1.40% on VDD, 1.14% on VSS
   * - slack
     - listed: setup -9.1 ps in R400 at SS (2 of 86,209 endpoints, worst
       u_reasm.skid_full to out_data[332]); hold met in every mode and
       corner
   * - electrical
     - listed: 3 pins over the 320 ps slew limit at SS in every mode,
       worst _157614_/A at 347 ps
   * - routing, clocks
     - stopped before they ended (58 minutes in), once the swap round had
       made a new final layout with the same wires and clock tree; the
       routing check then read part of that layout (run signoff_routing),
       and the clocks check did not end there either (run signoff_rc)
   * - own checks
     - floorplan and scan check, SLVT share and scan shift pass;
       ``scripts/check_clock`` misses (below); the rate switch stopped
       before its netlist step, because its build folder was given as a
       relative path (fixed in commit 1009f75), and ran on the final
       layout instead

Every hold check now passes, in every mode at SS, TT and FF (-24.9 ps at
FF in the rate modes and -52.6 ps at FF in shift before).  Setup missed by
9.1 ps at two endpoints in R400 at SS (u_reasm.skid_full to
out_data[332]), and three pins were over the slew limit at SS, because the
second route moved the clock arrivals: ``scripts/check_clock`` reads 508.9
ps of insertion and 118.3 ps of skew at SS in R400, against 503.3 and 112.8
ps on the route of reflow_tree.

Swap round (run eco_swap)
-------------------------

The ECO stage then ran once more on the routed database, in R400, with
``GFR_ECO_SWAPS_ONLY=1`` (``6_3_eco_swap``, commit 1009f75): the same
threshold-voltage swaps for the paths under 10 ps, then the drivers of the
pins over the slew limit take a faster flavour, and nothing else changes.
On the flow's extraction, which gave the same -9.10 ps as the sign-off
command, 38 swaps in six rounds took setup to +4.51 ps and one driver swap
left no pin over the slew limit; hold stayed at +0.28 ps.  The wires are
those of the second route, and fill and GDS took 75 seconds.

Sign-off of the final layout (run signoff_swap)
-----------------------------------------------

Run signoff_swap read the final database with the configuration of
commit 1009f75, 17 checks with ``--record`` at ``-j 8`` (26 minutes), and
the own checks ran beside it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, placement, grid, equiv, macros, lvs, crossings,
       power (125.39 mW), gatesim, rtl, parasitics, corners, drc
     - pass
   * - slack
     - pass: setup +4.5 ps in R400 at SS, hold +0.3 ps at FF in every
       mode; the only failed item was the pending row gfr:slack, which is
       removed
   * - electrical
     - pass but for the pending row gfr:electrical, which is removed
   * - ``scripts/check_floorplan``, ``scripts/check_slvt`` (8.59% of
       180,711 cells), scan shift simulation (16 chains)
     - pass
   * - ``scripts/check_clock``
     - misses: 508.9 ps insertion and 118.3 ps skew at SS in R400, 379.4
       and 94.2 ps at FF (listed)
   * - timed rate switch
     - fails as listed (run rate_switch_swap): all 94 packets match the
       reference model at SS and FF, and no pulse beside either switch is
       short (428.0 ps at FF), but every low pulse of steady R400 is under
       half a pll_a period, 402.2 ps at the latest core sink at SS and
       411.5 ps at FF, as in run rate_switch_first.  Each run's log holds one
       Icarus message, ``VVP ERROR: %cmp/u operand width mismatch``, on a
       comparison with the string "workload" in the testbench; the run goes
       on and its checks pass, and the message was not traced further

The worst setup and hold slack of each mode and corner on the final
layout are as follows, in ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - R400
     - +4.5
     - +166.9
     - +225.2
     - +16.2
     - +8.0
     - +0.3
   * - R200
     - +369.7
     - +533.6
     - +596.5
     - +16.2
     - +8.0
     - +0.3
   * - shift
     - +382.4
     - +499.8
     - +561.3
     - +10.9
     - +8.0
     - +0.3

``runs/signoff.csv`` holds the figures that this run renewed: setup
+0.0045 ns, hold +0.0003 ns, 125.388 mW, 27,961.5 um2 of cells and 157,246
synthesized cells.

The routing and clocks checks then read the same layout (run signoff_rc,
``--only routing,clocks --record``).  Its clocks audit had not ended 9
minutes in and held the memory that the routing tiles wait for, so the run
was stopped, and run signoff_routing (``--only routing --record``, commit
1009f75) read the layout: it had not ended when this record was written.  It had read two of its 18 tiles, each
with re-checks.  The first checks held 45 and 8 markers; the first tile's
45 were 29 end-of-line keep-out, 7 metal spacing, 3 corner spacing, 3
minimum width and 3 end-of-line spacing markers, 36 of them on M2 and many
along y = 97.956 um, and its re-checks held 36 to 47.  The router's own
check had found none on this route.  The markers have not been read
further, so the gfr:routing row stays with these figures.

Later note: run signoff_routing ended after this record was written (1,222
s), with no rule violation, short or open: the markers of the first checks
were not confirmed by the re-checks.  Run signoff_final confirmed it
(runs/signoff_final.rst), and the gfr:routing row was removed.

Views of the final layout (run views_swap)
------------------------------------------

``make views THREADS=6`` (commit 1009f75) built every hand-off view of the
final layout and read each back in 818 seconds, the whole target in one
run.  Its table (``flow/views_table.sh``)::

   Views in /work/main/build/flow/views
   Step                Seconds  Peak GB  Files (MB)
   gds                     0.1      0.0  gfr.gds (267.6)
   lef_netlists           54.6      1.6  gfr.lef (0.2) gfr.v (23.6) gfr_physical.v (48.6)
   spef                  114.6      1.6  gfr_SS.spef (338.0) gfr_TT.spef (338.0) gfr_FF.spef (338.0)
   lib_R400_SS           151.2      2.6  gfr_R400_SS.lib (1.2)
   lib_R400_TT           149.2      2.7  gfr_R400_TT.lib (1.2)
   lib_R400_FF           151.8      2.7  gfr_R400_FF.lib (1.2)
   lib_R200_SS           178.3      2.6  gfr_R200_SS.lib (1.2)
   lib_R200_TT           178.5      2.7  gfr_R200_TT.lib (1.2)
   lib_R200_FF           189.4      2.7  gfr_R200_FF.lib (1.2)
   lib_shift_SS          116.2      2.4  gfr_shift_SS.lib (1.2)
   lib_shift_TT          116.0      2.5  gfr_shift_TT.lib (1.2)
   lib_shift_FF          119.6      2.5  gfr_shift_FF.lib (1.2)
   sdc_R400              161.7      4.2  gfr_R400.sdc (0.6)
   sdc_R200              165.1      4.2  gfr_R200.sdc (0.6)
   sdc_shift             134.8      3.8  gfr_shift.sdc (0.6)
   
   Read-back           Seconds  Peak GB  Result
   check_abstract          1.0      0.1  PASS  abstract and Liberty models
   check_netlist_SS       75.0      2.4  PASS  gfr.v, gfr_SS.spef and gfr_R400.sdc at SS
   check_netlist_TT       76.6      2.4  PASS  gfr.v, gfr_TT.spef and gfr_R200.sdc at TT
   check_netlist_FF       71.3      2.3  PASS  gfr.v, gfr_FF.spef and gfr_shift.sdc at FF
   check_physical         21.3      1.6  PASS  gfr_physical.v
   check_gds               6.0      0.6  PASS  gfr.gds
   Read-back: 0 failed

Not run
-------

The constraint audits (sdc, constrained, exceptions) and the goals and
record checks of the whole command did not run on these layouts, and the
command has not run whole on them.  The RTL checks (lock, design, bench,
coverage, mutants) pass in CI on the same RTL.
