=====================================================================
Run signoff_final: the whole sign-off command on the final layout
=====================================================================

Run signoff_final is ``signoff run signoff/gfr.toml -j 10 --record`` on
the final layout of run eco_swap (runs/eco_tree.rst), with the
configuration and pending rows of commit ac56988, on its own but for a
detailed-route probe in its first 20 minutes and the first stages of run
chain_clean (below).  It took 86 minutes (5,185 s of wall time; the
command's log gives each check's end).  The command read the checkout
through ``build/``, a link to the build disk.

Verdict
-------

``SIGNOFF OPEN gfr (not signed off): 27 passed; open: clocks``.  The
clocks check fails on items that the pending row gfr:clocks lists, so it
counts as open.  Every other check that applies passes; frozen, antenna,
rebuilt, levels and faults do not apply, and record wrote its 18 figures
to runs/signoff.csv (``--record``).

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
     - Ended (s)
   * - lock, size, placement, bench, structure, design, coverage, grid
     - pass
     - 0 to 151
   * - equiv, lvs, mutants
     - pass
     - 313, 886, 890
   * - power (125.39 mW), gatesim (22 of 22), macros, crossings (14 of 14), rtl
     - pass
     - 1,195 to 1,521
   * - ir, drc, electrical, parasitics
     - pass
     - 1,624 to 1,766
   * - slack (60 of 60: setup +4.5 ps in R400 at SS, hold +0.28 ps at FF), corners
     - pass
     - 1,780
   * - constrained (26 of 26), exceptions, sdc (33 of 33)
     - pass
     - 4,206 to 4,208
   * - clocks
     - open: 22 of 27 items pass
     - 4,206
   * - routing (no rule violation, short or open in 182,519 nets)
     - pass
     - 5,152
   * - goals
     - pass (5 of 5)
     - 
   * - frozen, antenna, rebuilt, levels, faults
     - not applicable
     - 
   * - record
     - 18 figures written, not compared (``--record``)
     - 

The routing check confirms run signoff_routing, which had ended on the
same layout before this run with the same result: the markers in the first
checks of its tiles were not confirmed by the tile re-checks, and the
check reported no violation.  The gfr:routing row was removed in commit
ac56988 for that reason.

The clocks check
----------------

The five failing items, as the command reported them:

* ``slew`` at TT in R400, R200 and shift: 130.71 ps against 60 ps at
  ``u_reasm.b_count[6]$_DFFE_PP_/CLK``; 384 of 41,770 clock pins are over.
* ``port_skew`` of pll_a in R400 at SS: 58.6 ps against 42.7 ps, at
  ``u_reasm.u_replay.queue_data[2][148]$_DFFE_PP_/CLK`` (433.5 ps against
  a mean of 374.9 ps); 2 of 1,245 port registers are over.
* ``port_skew`` of pll_a in R400 at TT: 47.4 ps against 42.7 ps at the
  same flop; 1 of 1,245 is over.

The port skew of pll_b in R200 (58.6 ps against 85.3 ps), of cp_clk,
reg_clk and scan_clk, and of pll_a at FF (41.4 ps) pass, and so does the
tree item in every mode.

A probe of the same layout (OpenSTA on the command's TT parasitics, R400
constraints, the TT Liberty of the three threshold voltages) reads the
same worst pin and 385 clock pins over 60 ps.  They hang on 37 leaf nets.
33 are driven by clones of stage clock gates (ICGx4) with 14 to 24 sinks
whose pins spread over as much as 97 x 28 um or 89 x 80 um; the other four
are three leaf buffers and one tree node.  Over the 1,688 gate-driven leaf
nets the worst slew follows the sinks' spread (half perimeter of their
box):

================  ======  =================  ===========================
Spread (um)       Nets    Worst slew (ps)    Nets over 55 ps
================  ======  =================  ===========================
0 to 30            949    44.6               0
30 to 50           621    68.3               10
50 to 100          102    77.8               22
over 100            16    130.7              16
================  ======  =================  ===========================

The tree stage splits a gate's sinks into groups of at most 24 by count
only, so a gate whose flops lie far apart drives long leaf wires.  The
port register sits on a leaf net of 39 ps slew; it is late because its
branch of the tree is late, as the listed skew says.

Leaf groups split by span (run tree_span)
-----------------------------------------

Run tree_span ran the tree stage (``flow/cts.tcl``) on the placement of
run chain_clean, which equals that of the final layout's pass, with the
sinks of each stage gate and of the free flops halved until a group has at
most 24 sinks and its box a half perimeter of at most 30 um
(``GFR_LEAF_SPAN_UM=30``), on four threads.  A probe read the TT clock-pin
slew on placement estimates (clock wires at M5's RC, as the tree stage
estimates them, R400 constraints), and ``scripts/check_clock`` the core
insertion and skew.  The probe is pessimistic: on the tree of the final
layout it reads 161.8 ps at the pin where sign-off read 130.7 ps on the
routed wires.

.. list-table::
   :header-rows: 1

   * - Tree of the same placement
     - Leaf drivers
     - Node levels
     - Worst TT clock-pin slew (probe)
     - Pins over 55 ps (probe)
     - Insertion at SS / FF (R400)
     - Skew at SS / FF
   * - split by count (the final layout's tree)
     - 2,208 (1,623 gate clones, 520 leaf buffers)
     - 9
     - 161.8 ps
     - 443
     - 466.7 / 346.1 ps (run tree_drawn2)
     - 71.5 / 57.2 ps
   * - split by count and span (30 um)
     - 3,656 (2,943 gate clones, 648 leaf buffers)
     - 10
     - 55.5 ps (at a stage gate's CLK pin)
     - 1
     - 469.3 / 351.7 ps
     - 77.6 / 59.7 ps

The stage took 700 s.  The extra node level costs 2.6 ps of insertion and
6.1 ps of skew at SS on these estimates.  A trial with 12 leaf drivers a
node gave the same tree, since the depth stays at nine cuts either way;
two more trials (40 um with 14 a node, 30 um with 15 a node) were stopped
before their checks to give the memory to the router.  Run chain_clean
then took the span limit through the whole chain to the ECO
(runs/chain_clean.rst), where setup stayed at -24.5 ps, so the limit is an
option of the tree stage (``GFR_LEAF_SPAN_UM=30``), off by default.
