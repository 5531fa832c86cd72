===================================================
Run place_setup_repair: placement with setup repair
===================================================

This run took the RTL of commit 0eb9180 (record loop over two cycles,
per-unit reset copies, reassembler timing changes) from a ``git archive``
export through ``make -f flow/flow.mk place THREADS=8`` with the default
settings, so setup repair ran at SS and electrical repair at SS and FF.
Synthesis gave 155,572 cells (41,565 flops before the scan swap).  The whole
run took 18.2 minutes on 8 threads.

Setup repair started from the state that ``place_154k`` ended in, and the
worst slack moved from -265 ps after electrical repair to +0.2 ps before
legalization::

   Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS    | Viol
      0*|       0 |       0 |        0 | ... | -265.441 |  -192777.7 | 1704
   2795*|       8 |     999 |       42 | ... |  -55.501 |  -181085.9 | 1704
   final|       8 |    1052 |       42 | ... |    0.168 |  -181000.1 |    0

Legalization and mirroring then cost 10 ps.  The worst endpoints are the
fragment buffer's address pins, reached from the reassembler's chunk pick::

   u_reasm.u_buf1.u_macro/addr_in[0] (fakeram_256x128)  777.73  787.84  -10.11 (VIOLATED)
   u_reasm.u_replay.t4_data[317]$_DFF_P_/D              790.50  793.96   -3.47 (VIOLATED)
   u_parser.p3_qfi[5]$_SDFFCE_PN0N_/D                   795.75  798.42   -2.67 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - place_154k
     - place_setup_repair
   * - Netlist cells
     - 154,125
     - 155,572
   * - Worst setup slack, R400 at SS (ideal clock)
     - -507.7 ps
     - -10.1 ps
   * - Total negative slack at SS
     - -492,807 ps
     - -52.7 ps
   * - Worst hold slack at FF (ideal clock)
     - -11.7 ps
     - -12.7 ps
   * - Design area, utilization
     - 36,392 um2, 55%
     - 36,679 um2, 55%
   * - SLVT share
     - 6.7%
     - 6.74% of 157,455 cells
   * - Scan chains
     - 16
     - 16, 41,525 flops

The worst slack is within the 43 ps (5% of the period) that the
placement target allows.  ``scripts/check_floorplan`` passed on this
database (0 failed), and ``scripts/check_slvt`` gave 6.74%.  The sign-off
size check passed on its netlist (``synth_cells`` 155,560).

Left open: 24 pins still exceed the 320 ps slew limit after repair (the
worst at 418 ps), hold at FF is repaired only after the clock tree, and the
other modes were not timed in this run.
