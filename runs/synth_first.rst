=====================================
Run synth_first: synthesis of the RTL
=====================================

The first synthesis of the complete RTL stopped in the Yosys Verilog
front end on the units' immediate assertions::

   rtl/gfr_aligner.v:308: ERROR: syntax error, unexpected TOK_ELSE, expecting ';'

Yosys reads ``assert (...);`` but not an assertion with an ``else`` action
block.  The flow now reads the RTL through slang (``SYNTH_HDL_FRONTEND =
slang``), which drops assertions with their action blocks, so the RTL keeps
its messages.

The flow's own synthesis script runs Yosys ``clockgate`` ahead of flop
mapping.  Yosys gates only registers whose enable takes priority over their
synchronous reset, because a gate that is shut would also hold off a reset
that the enable does not cover.  On the RTL of this run that left 37 gates
on the stage registers (at least 64 flops each).  Registers whose reset
takes priority keep their feedback mux.

The table gives the netlist figures.  The RTL changed between the two
runs: the reassembler's piece tables moved into flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - First netlist
     - Second netlist
   * - Cells
     - 41,141
     - 138,480
   * - Flops (scan candidates)
     - 9,754
     - 32,085
   * - Inferred clock gates
     - 12
     - 37
   * - Standard-cell area
     - 5,361 um2
     - 18,674 um2
   * - SLVT cells
     - 3,985 (9.7%)
     - 15,401 (11.1%)
   * - Run time
     - 1.5 min
     - 3.5 min

The second netlist is above the 100,000-cell ceiling of the limits, and
the reassembler holds 15,527 of its flops (``scripts/cell_count``).  That
figure is for the reassembler's owner to bring down.  The outline follows
the netlist at 54% until RTL freeze, so the second netlist gave a core of
279.6 x 215.2 um against 205.6 x 158.2 um for the first.
