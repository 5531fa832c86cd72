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
skew at SS; at FF both are met.  Detailed routing of this pass has not
started.
