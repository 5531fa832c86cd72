=============================================
Run place_156k: placement with scan and repair
=============================================

This run placed the 155,890-cell netlist (REASM_CONTEXTS = 8) from the
committed flow: floorplan at 54%, grid, global placement for wire length,
16 chains stitched by location, electrical repair at SS and FF, legalization.
Setup repair was left out (``GFR_SETUP_REPAIR=0``) after the run before it
spent 9 minutes in the first pass over 6,349 failing endpoints.  Placement
took 5.2 minutes on 8 threads.

The first attempt at this netlist stopped for 15 minutes at the start of
electrical repair.  ``scan_en`` then drove all 42,000 scan flops on one net.
Stitching now builds its tree: a BUFx4 for every 48 flops along a chain and
a BUFx12f for each chain.  Electrical repair then took under 2 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 294.7 x 226.8 um, central gap 101.0 um, channels 15.0 um
   * - Design area, utilization
     - 36,650 um2, 55%
   * - Scan flops, chains
     - 40,367 in 16 chains (14 of 2,847 to 2,853 on the core tree, 71 on reg, 360 on cp)
   * - SLVT share
     - 11,059 of 165,640 instances (6.7%)
   * - Worst setup slack, R400 at SS (ideal clock)
     - -468.8 ps
   * - Total negative slack at SS
     - -766,412 ps
   * - Worst hold slack at FF (ideal clock)
     - -12.4 ps

The report groups the paths within 50 ps of failing by the units at their
ends.  Synthesis flattens the logic, so only the flops keep a unit name.
In this run a flop whose name synthesis had dropped was counted as
``port``; the report now calls it ``(unnamed)``.  The worst groups::

   units (start -> end)   paths  worst ps  example endpoint
   u_clkctl -> port           4    -468.8  s_axis_tready
   u_aligner -> u_reasm      11    -463.8  u_reasm.p_store$_SDFFE_PP0P_/D
   port -> u_reasm          538    -455.0  u_reasm.out_data[102]$_DFF_P_/D
   u_clkctl -> u_parser       2    -401.8  u_parser.line_valid[0]$_SDFFE_PP0N_/D
   u_clkctl -> u_reasm       47    -389.0  u_reasm.ctx_complete[6]$_SDFF_PP0_/D
   u_reasm -> u_reasm      3995    -346.9  u_reasm.u_buf0.u_macro/addr_in[7]
   u_record -> u_record     215    -333.1  u_record.rec_rd_data[18]$_DFFE_PP_/D
   u_clkctl -> u_update      14    -323.2  u_update.mover_fails[2]$_SDFFE_PP0P_/D

Most of the failing paths are in the RTL, so setup repair was not the
next step:

* ``s_axis_tready`` is ``ready_q & ~rst`` in the ingress, so the port
  waits for the core reset through its whole buffer tree (955 ps against
  486 ps).  The port must come straight from a flop.
* Paths that start at ``u_clkctl`` start at the core reset synchronizer,
  whose output reaches every unit's synchronous reset.  A reset flop in
  each unit, replicated by fanout, takes the distribution out of the cycle.
* The reassembler's store and replay logic (4,000 paths, ``out_data``,
  ``p_store``, the buffer addresses) and the record read path fail by
  300 to 460 ps.

Not checked here: timing after setup repair, routing congestion, and the
other modes.  The next records give the clock tree.
