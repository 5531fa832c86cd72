==========================================
Run ci_flow: the CI flow from a clean build
==========================================

``FLOW_BUILD=build/flow_ci flow/ci_flow.sh`` ran from an empty build folder
on 8 threads: synthesis, floorplan, grid, quick placement (global
placement for wire length, 16 chains stitched, legalization, no timing
repair), ``signoff run --early`` on the placed database, and
``scripts/check_floorplan``.  The netlist had 151,848 cells and 40,296
scan flops.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis (ORFS)
     - 3.1 min
   * - Floorplan, grid, placement
     - 5.0 min
   * - ``signoff run --early`` (8 cores)
     - 4.6 min
   * - ``check_floorplan``
     - 0.2 min
   * - Total
     - 12.9 min (771 s)

The early run passed every check that it makes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 15 s
   PASS  exceptions   3 of 3 items passed, 276 s
   PASS  constrained  26 of 26 items passed, 276 s
   PASS  sdc          33 of 33 items passed, 278 s
   SIGNOFF PARTIAL gfr (not signed off): 5 passed; not run: ...

and the floorplan check found nothing wrong::

   pass  scan_chains  16 of 16 chains run from scan_in to scan_out, lengths 2848 ... 2841 71 360
   pass  scan_flops   40296 of 40296 scan flops are on a chain
   check_floorplan: 0 failed

The flow fails on its own when a constraint names a missing object, an
endpoint is unconstrained, a cell or macro has no supply, a macro lies
outside the core or on another, or ``check_power_grid`` finds an open.
The missing-object check stopped a stage on a database with other
instance names (``constraints/gfr_R400.sdc names objects that do not
exist``), and the grid check stopped one with ``PSM-0069`` (``pdn_m7.rst``).
The unconstrained-endpoint check did not trip on two broken inputs
(``s_axis_tdata[0]`` without input delay, ``m_axis_tvalid`` without output
delay): ``check_setup -unconstrained_endpoints`` reported nothing for
either, so that check is not shown to work, and the ``constrained`` check
of the early sign-off stands in for it.  The macro checks have not met a
bad input.

The picture ``placed.png`` is of the full-flow placement of ``place_156k``:
the eight SRAMs along the south edge, the logic band above them and in
the central gap.
