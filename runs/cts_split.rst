=====================================================
Run cts_split: clock trees that the builder balances
=====================================================

The runs below build the trees on the placed database of
``place_setup_repair`` (155,572 cells, RTL of commit 0eb9180), with SLVT
buffers and clock wires estimated on M5.  Each tree took about 3 minutes
on 4 threads, and each repair about 11 minutes on 8 threads.

Cause
-----

The first tree of this series listed the scan mux outputs and the stage
gate outputs, as in ``cts_trial``.  The builder's latency balancing then
printed CTS-0179 (no paths found) for most sinks, because it looks for clock
paths that start on the root net of the tree, while the clocks are defined
on the PLL ports ahead of the switch.  The gated branches were left
unbalanced.  One hold path at FF shows it, with two flops of the parser on
branches of different depth::

   130.07  312.94 ^ clkbuf_leaf_2_core_clk/Y (BUFx8_ASAP7_75t_SL)
    ...six buffer levels below the gate of 5,648 flops...
     0.30  437.87 ^ u_parser.p3_outer_slen[1]$_DFFE_PN_/CLK
   -141.99   slack (VIOLATED)

against a launch at 255.9 ps on a two-level branch.  Hold repair on that
tree inserted 27,256 buffers (5% of the area, utilization 61%) and left
-138 ps.  Most of the misses were scan paths between flops on two gated
branches.

Fix
---

The trees are now built with their clocks defined at the three scan mux
outputs, which gives the balancer its paths, and the mode's constraints are
read again after the tree.  Stage gates that drive more than 256 flops are
cloned, with their flops split into columns and rows by location and each
clone placed at its group's centre, so every gated branch has two or three
levels.  ``flow/cts.tcl`` holds both steps.

Results
-------

Insertion at the core flops is the mean of early and late arrival from the
clock pin through the switch, in R400, with estimated parasitics after the
tree and before repair.

.. list-table::
   :header-rows: 1

   * - Tree
     - CTS-0179
     - Flops SS min / max (ps)
     - Flops FF min / max (ps)
     - SRAMs SS min / max (ps)
     - Hold before repair (ps)
   * - Listed nets, clocks on the ports
     - most sinks
     - 392.9 / 633.2 (late arrival)
     - 289.8 / 441.4 (late arrival)
     -
     - -165.6
   * - Clocks at the mux outputs
     - none
     - 412.1 / 592.7
     - 267.7 / 411.3
     - 371.2 / 477.7
     - -165.5
   * - Clocks at the mux outputs, gates split
     - none
     - 408.4 / 508.6
     - 265.4 / 341.7
     - 367.1 / 410.6
     - -107.2

The split tree was kept.  Repair on it (database ``5_cts``) against the
repair on the first tree gave:

================================ ============ ============
Figure                           First tree   Split tree
================================ ============ ============
Hold buffers                     27,256       17,548
Utilization after repair         61%          59%
Worst hold at FF (ps)            -138.1       -81.5
Hold TNS at FF (ps)              -113,252     -54,460
Worst setup at SS (ps)           -258.3       -227.1
Setup TNS at SS (ps)             -583         -501
================================ ============ ============

The worst setup paths are the two scan inputs of the cp and reg chains
(``scan_in[14]`` and ``scan_in[15]``), which the flow times against the core
clock because it leaves ``scan_en`` free.  Sign-off holds ``scan_en`` in
every mode, so these two are not sign-off paths.  The worst hold paths are
the scan inputs and the MAC inputs into the ingress registers, which sit
about 55 ps after the core tree's mean arrival at FF.

``scripts/check_clock`` on the repaired database, with the latest arrival
at each core sink and estimated parasitics, gives the following.  In shift
the insertion limit does not apply, and only the skew is judged.

====== ======================= =======================
Mode   SS insertion / skew     FF insertion / skew
====== ======================= =======================
R400   542.1 / 149.2 ps        363.5 / 99.5 ps
R200   540.3 / 149.2 ps        362.2 / 99.5 ps
shift  476.3 / 149.2 ps        317.7 / 99.5 ps
====== ======================= =======================

Open
----

* The tree still misses the specification.  About 212 ps at SS lie ahead of
  the tree root (port wiring, the leg's gate, the OR and the scan mux,
  against 75 ps in the plan), and the ungated register tree is ten levels
  deep against two or three below a gate, which leaves 100 ps of spread at
  SS.
* Hold repair stopped with misses left (RSZ-0064) before its buffer cap.
* These runs left ``scan_en`` fully untimed in the flow.  The committed
  flow times its setup and leaves only its hold out, so that its SE pins
  stay constrained; the repair has not been run again with that change.
* Not tried: splitting the ungated register tree, useful skew for the port
  registers, or moving the switch nearer the clock pins.
