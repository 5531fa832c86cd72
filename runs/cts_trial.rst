=========================================
Run cts_trial: first clock-tree trial
=========================================

The trial built the clock trees on the placed database of the
155,890-cell netlist (``place_156k``), with SLVT buffers (BUFx4, BUFx8,
BUFx12f), clock wires estimated on M5 and sink clustering.  Each attempt
took 3.2 to 3.4 minutes on 8 threads.  ``flow/clock_report.tcl`` (since replaced by ``scripts/check_clock``) then read
the tree in each mode at SS and FF.

In the first attempt the builder also took the PLL port nets, and it
balanced the switch's own flops against the core tree::

   Clock pll_a
    621.91 source latency u_clkctl.u_leg_a.enable$_DFF_PN1_/CLK ^
   -149.17 target latency u_clkctl.u_leg_a.u_gate.u_icg/CLK ^
   --------------
    498.34 setup skew

The leg's enable then reached its own gate 500 ps late, and hold failed by
499 ps.  The second attempt lists the nets to build on: the outputs of the
three scan muxes and of the 39 stage clock gates.  The switch's flops then
stand at 136 to 157 ps.

The table gives the insertion delay from the clock pin through the switch
to each register clock pin, as the mean of early and late arrival, for the
second attempt.  The flop rows include the switch's own flops, which give
the minimum.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Flops mean / max (ps)
     - SRAMs min / max (ps)
   * - R400
     - SS
     - 587.5 / 662.7
     - 498.8 / 559.1
   * - R400
     - FF
     - 416.8 / 470.5
     - 361.2 / 416.9
   * - R200
     - SS
     - 587.7 / 663.0
     - 499.1 / 559.3
   * - R200
     - FF
     - 417.2 / 470.9
     - 361.6 / 417.3
   * - shift
     - SS
     - 469.7 / 546.4
     - 382.5 / 442.8
   * - shift
     - FF
     - 330.3 / 384.7
     - 275.4 / 331.1

The tree misses the 350 ps insertion limit at SS by about 310 ps in both
rate modes, and the OpenSTA latency report gives 556 ps between the
earliest and latest flop of pll_a (switch flops included).  The path from
pll_a through the leg's gate and the OR takes about 120 ps more than
scan_clk's path into the same mux, against the 75 ps that the budget gives
the switch and the scan mux.  The 39 stage gates carry up to 5,648 flops
each, and the builder balances the gated branches against each other and
against the ungated one.  Setup after the tree read -494 ps and hold
-488 ps, with ideal-clock causes from ``place_156k`` still in place.

Not done in this trial: a trunk from the north end of the central gap,
splitting the largest stage gates, moving the SRAM clock pins onto the
register tree, hold repair, and a separate skew figure for the core flops
alone (the report now separates the switch's flops).  DR-6 stays open.
