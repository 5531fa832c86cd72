==========================================
Run place_first: first placement of the RTL
==========================================

The first placement used the first netlist (41,141 cells) and ran through
floorplan, grid, placement with scan flops and repair at SS and FF in 7.5
minutes on 8 threads.  Its worst setup slack was -349 ps, on one path::

   Startpoint: u_clkctl.u_leg_b.enable$_DFF_PN0_ (clocked by pll_b)
   Endpoint: u_regs.u_port.u_sync.stage1[0]$_DFF_P_ (clocked by reg_clk)
   -349.35   slack (VIOLATED)

The register port reads each leg's enable through its own synchronizer,
so the switch's pll_b flop is read in the reg_clk domain.  The R400
constraints bounded pll_b only against pll_a.  Both rate modes now bound
the idle leg against reg_clk with ``set_max_delay -ignore_clock_latency``
and ``set_false_path -hold``.

The slew report showed two nets that repair had left alone::

   u_teid.out_keep[49]$_DFF_P_/SE   320.00 68807.97 -68487.97 (VIOLATED)
   u_clkctl.u_leg_b.u_gate.u_icg/SE 320.00   486.74   -166.74 (VIOLATED)

The first is ``scan_en``, which reaches every scan flop and stage clock
gate.  The resizer does not buffer a net under case analysis, and the
sign-off constraints hold ``scan_en`` in every mode.  The flow now lifts
that case analysis after reading the constraints and gives ``scan_en`` an
input delay on the core clock, so the net gets a buffer tree and the scan
paths are timed.  The second is the single tie cell that synthesis leaves
for every constant.  The floorplan stage now gives each load its own tie
(``repair_tie_fanout``).

The placed core clock paths met the period before the tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst pll_a setup slack at SS (ideal clock)
     - +45.0 ps (u_reasm.u_replay.t4_data[8])
   * - Worst hold slack at FF (ideal clock)
     - -11.7 ps (reset removal at the reset synchronizers)
   * - Design area
     - 17,602 um2, 54% of the core
   * - Scan chains
     - 16 (14 on core_clk, 1 on cp_clk_t, 1 on reg_clk_t)

This run was not checked by ``signoff --early``, and its clock tree was not
built.
