========================================================
Run early_pdn: early sign-off of the constraints
========================================================

``signoff run signoff/gfr.toml --early build/flow/gfr/3_pdn.odb`` was run
on the grid database of the 138,480-cell netlist, with 2 cores.

The first attempt stopped in the shift constraints::

   Error: constraints/gfr_shift.sdc:47: invalid command name "add_to_collection"

OpenSTA has no collection commands.  The shift file now names its data
inputs by pattern.  The second attempt took 11 minutes and failed one
check::

   PASS  exceptions   3 of 3 items passed, 649 s
   PASS  constrained  26 of 26 items passed, 650 s
   FAIL  sdc          31 of 33 items passed, 652 s
         fail input_delay/R400: cp_rst_n: [0, 0.3413] ns as written at SS
         (min at most 0, max at least 0.426666); reg_rst_n: [0, 0.3413] ns ...

The port budgets of ``cp_*`` and ``reg_*`` cover ``cp_rst_n`` and
``reg_rst_n`` as well, so these resets now take 50% and 55% of the core
period, where they had 40%.  In R200, ``reg_rst_n`` then arrives at up to
939 ps on pll_b and reaches the pll_a leg through the power-on reset, so
the pll_b to pll_a bound in R200 is one pll_b period (1706.667 ps).

The run also noted that the 32,055 scan inputs had no driver, since the
grid database is from before stitching.  The placed database of the next
runs has the chains.
