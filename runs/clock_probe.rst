==========================================================
Run clock_probe: clock-tree trials on the placed database
==========================================================

The run repeated the tree stage (``flow/cts.tcl``) on the placed database
of the chain that led to ``route_full`` (155,572 cells), on 2 to 3 threads
beside other runs, and read each tree with ``scripts/check_clock``
(parasitics estimated from placement, R400 at SS and FF).  Each step kept
the changes of the steps before it.  The figures are for the core tree;
the cp and reg trees are given where they changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Root (SS)
     - Core flops, SS (ps)
     - SRAMs, SS (ps)
     - Insertion / skew, SS
     - Insertion / skew, FF
   * - A. The stage as it built the tree of ``route_full``
     - 220.6
     - 441.6 to 568.1
     - 400.3 to 439.0
     - 568.1 / 167.8
     - 388.3 / 115.7
   * - B. Switch cells and scan muxes fixed beside the clock pins
     - 107.9
     - 372.1 to 499.3
     - 331.6 to 370.3
     - 499.3 / 167.8
     - 333.2 / 115.7
   * - C. Stage gates fixed while the builder runs, SRAM clocks delayed
     - 107.6
     - 373.6 to 486.4
     - 409.5 to 441.3
     - 486.4 / 112.8
     - 326.4 / 92.9
   * - D. Early stage gates delayed, cp and reg roots delayed
     - 107.6
     - 389.8 to 486.4
     - 427.7 to 441.7
     - 486.4 / 96.7
     - 326.4 / 79.6

Findings
--------

* The committed tree stage stopped when it read the mode's constraints:
  the scan port budgets (commit f7872bb) look up the clock of each
  chain's end flop, and met the stage's own tree clock there (``key
  "cp_clk_t" not known``).  The stage now deletes its tree clocks first.
  The routed layouts predate that commit, so no layout was affected.
* In the placed database the three scan muxes stood beside the clock
  pins, but the legs' clock gates and the OR sat beside their enable
  flops, 166 um north, and the tree builder moved each mux to the centre
  of the tree it drives (the core mux to y = 115 um, the cp mux to
  (260, 217) um).  The pins to the tree root then took 220.6 ps at SS.
  With the nine cells legalized and fixed on the two rows under the pins
  (placement), 107.9 ps.  A fixed cell is not moved by the builder.
* The builder also moved split stage gates, one 36 um away from its
  flops, whose branch then came about 50 ps late.  The stage fixes the
  gates while the builder runs.
* The core tree is built as two trees: one for 207 "macro" sinks (199
  stage gates and the 8 SRAMs, 4 levels, 273 um of average sink wire)
  and one for 11,415 ungated flops (8 to 9 levels, 1,121 dummy loads).
  The SRAMs were clocked 68 ps ahead of the flops' mean.  The stage now
  puts buffers ahead of each SRAM clock pin (32 in step D) to bring it to
  that mean.
* In shift all three trees carry scan_clk, and the cp and reg trees'
  flops came 165 and 210 ps before the core tree's mean.  Buffers after
  their scan muxes (8 and 11 in step D) bring them to 425.7 and 446.9 ps
  against 431.8 ps.  Without a cap on each batch, the count taken from
  the first buffer overshot to 583.6 and 624.7 ps, because the first
  buffer also speeds the mux's own wire.
* 31 stage gates whose flops came early got 63 buffers ahead of their
  clock pin.  Skew at FF then meets 80 ps (79.6 ps); at SS it is 96.7 ps.
* Insertion stays at 486.4 ps at SS against 350 ps: below the root the
  tree takes about 379 ps to its latest flop.  The limit stays missed.

Run reflow_clock took these stage changes, the synthesis change for the
rtl check and the port buffers into a new pass of the block from
synthesis (runs/reflow_clock.rst).
