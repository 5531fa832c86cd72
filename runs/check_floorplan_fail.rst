=====================================================
Run check_floorplan_fail: the check on a bad database
=====================================================

``scripts/check_floorplan`` was run on the power-grid database of the
second netlist as built, and on two bad inputs.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``3_pdn.odb`` as built
     - 0 failed (chains not stitched yet)
   * - same, with the target utilization set to 50% (``GFR_UTIL=0.50``)
     - exit 1, ``FAIL utilization starting 54.0% against 50.0%``
   * - copy with ``u_teid.u_bucket0`` turned to R0
     - exit 1, ``FAIL orientation u_teid.u_bucket0.u_macro is R0, wanted MY``

On an earlier placed database the chain trace first reported 2 of 16
chains, because repair buffers sit between a flop's QN and
the next flop's SI beside the functional loads.  The trace now searches
through buffers, and found all 16 chains there.
