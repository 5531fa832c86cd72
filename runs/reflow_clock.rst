=====================================================================
Run reflow_clock: a new pass of the block to global route
=====================================================================

The run built the block from synthesis to global route with the flow of
commit 1cddf4b (``make -f flow/flow.mk grt``, 4 threads, beside the
sign-off run of ``route_repair2``'s layout), in a build folder of its own.
Its placement stage is that of commit 0125a69; the tree stage failed once
(its script was changed while it ran) and was run again with the script
of 1cddf4b.  Stage times: synthesis 6 minutes, floorplan and grid 6,
placement 13, tree 15, tree repair 11, global route with repair 23.

Changes against the pass of ``full_first`` and ``route_full``
-------------------------------------------------------------

* Synthesis maps every array to flops by element (``memory -nowiden
  -nordff`` ahead of ``synth``): 155,872 cells and 32,959 um2 against
  155,572 and 32,923 um2.
* Placement puts the rate switch's gates, the OR and the three scan muxes
  with their select inverters on the two rows under the clock pins,
  legalizes and fixes them, and buffers every switching port (678 input
  and 687 output buffers).
* The tree stage fixes the stage gates while the builder runs, buffers the
  trees' long wires first, then puts buffers ahead of the early gates (109
  in 70 gates), the SRAM clock pins (34) and after the cp and reg scan
  muxes (8 and 11).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - setup -3.45 ps at SS (ideal clocks), hold -11.6 ps at FF, 36,863 um2,
       55% utilization
   * - Tree (``scripts/check_clock`` on ``5_1_tree.odb``, estimated
       parasitics)
     - root 107.0 ps at SS; core insertion 487.6 ps and skew 94.1 ps at SS,
       318.6 ps and 63.6 ps at FF (R400); the cp and reg trees' means 422.5
       and 429.2 ps against the core's 428.5 ps at SS; in shift 448.7 ps and
       94.1 ps at SS
   * - Tree repair
     - setup +1.13 ps, hold -7.6 ps after legalization (+0.5 ps before it)
       with 1,201 hold buffers (18,074 in ``full_first``), 40,712 um2
   * - Global route
     - no overflow, 31.0% of resources; setup -252.1 ps before and +0.08 ps
       after the stage's repair (33 buffers, 18 resized); hold -52.8 ps at
       FF on global-route parasitics (SI inputs of the replay queue, SRAM
       inputs of u_buf3), which the stage does not repair by default

The tree and its clock check meet neither 350 ps of insertion nor 80 ps of
skew at SS; at FF both are met.

Run grt_hold: global route with hold repair
-------------------------------------------

The global-route stage of this commit's ``flow/route.tcl`` ran again on
the tree-repair database of ``reflow_clock`` (4 threads, beside the sign-off
record run), with two changes that the results above called for: hold is
repaired on global-route parasitics by default (``repair_hold_rounds`` with
a 5% buffer cap), and a second ``repair_design`` follows the timing
repairs.

* Hold: 3,608 endpoints at -52.8 ps before; one round inserted 1,491 hold
  buffers (+5.0 ps); after legalization and the incremental route the
  worst is -6.0 ps at FF (u_ingress.port_data[429] SI).
* Slew: the second ``repair_design`` found 19 nets over the limit and
  inserted 33 buffers; one pin is left over, hold23245/Y at 417.6 ps.
* Setup +0.14 ps at SS; no overflow (31.0%); 41,072 um2, 61% utilization.
* The stage took 67 minutes, against 23 without the hold repair.  A stack
  sample of the running stage found it in the resizer's incremental global
  route, which reroutes the nets of each new hold buffer.

A probe in the same session (``grt_clock_spef``, not in the flow) took the
global-route parasitics of the 6,477 clock nets only, with placement
estimates for every other net: it read -91.0 ps of hold at FF and 13,428
failing endpoints, against -52.7 ps and 3,909 with global-route parasitics
on every net, so it would have over-repaired and was not used.

Its detailed route is run ``route_reflow`` (route_reflow.rst).
