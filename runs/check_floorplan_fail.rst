=====================================================
Run check_floorplan_fail: the check on a bad database
=====================================================

1. Floorplan targets
====================

``scripts/check_floorplan`` was run on the power-grid database of the
second netlist as built, and on two bad inputs, as listed in the following
table.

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


2. Scan rules
=============

The check also holds the chains to the scan rules of the specification
(section 5.3). Each chain must end on the ``scan_out`` of its own index,
where any ``scan_out`` was accepted before. Every flop on a chain must be
clocked from one tree, found by walking its clock pin back through buffers,
inverters and stage clock gates to the core, cp or reg scan mux. The
synchronizers, reset synchronizers and rate-switch legs are found as
``gfr_sync``, ``gfr_rst_sync`` and ``gfr_clkctl_leg`` instances in the RTL
(17 of them). None of their flops may be a scan flop or drive a
``scan_out``, and every other flop must be a scan flop.

The bad copies were written from the placed database (``4_place.odb``) by a
short OpenROAD script that edits the connections and saves the database,
and ``trees`` also from the clock-tree database (``5_cts.odb``), where the
clock walk passes the tree buffers. Each copy was changed as follows:

* ``trees``: the last flop of chain 14 (reg tree) moved to the end of chain 13
  (core tree)
* ``sync``: the first stage of ``u_regs.u_core.u_sync`` bit 0 rebuilt as
  ``SDFHx1`` and stitched after the last flop of chain 0
* ``plain``: the last flop of chain 15 taken off the chain and rebuilt as
  ``DFFHQNx1``
* ``ports``: ``scan_out[4]`` and ``scan_out[5]`` exchanged

The results are given in the following table. Every input fails
``plain_flops`` as well, for the reason given below.

.. list-table::
   :header-rows: 1

   * - Input
     - Result of the scan lines
   * - ``4_place.odb`` as built
     - exit 1, only ``plain_flops`` fails
   * - ``5_1_tree.odb`` (trees built, before repair)
     - exit 1, only ``plain_flops`` fails
   * - ``5_cts.odb`` (trees built, setup and hold repaired)
     - exit 1, only ``plain_flops`` fails, 16 chains each on one tree through the hold buffers
   * - ``trees``, from either database
     - ``FAIL scan_trees 1 chains leave one clock tree ... {chain 13: core 2926 reg 1}``
   * - ``sync``
     - ``FAIL scan_sync 1 ... {u_regs.u_core.u_sync.stage1\[0\]$_DFF_P_ (synchronizer)}``
       and ``FAIL chain_ends 1 ... {scan_out[0] from u_regs.u_core.u_sync.stage1\[0\]$_DFF_P_ (synchronizer, first stage)}``
   * - ``plain``
     - ``FAIL plain_flops ... other 11``, the added name ``u_update.u_fifo.entry\[5\]\[15\]$_DFFE_PP_``
       after the ten below
   * - ``ports``
     - ``FAIL scan_chains 14 of 16 chains run from scan_in[k] to scan_out[k]``
       and ``FAIL scan_flops 35653 of 41525``

On every database of the run, ``plain_flops`` fails on ten flops of
``u_clkctl``:

.. code-block:: text

   FAIL  plain_flops  plain flops by group: synchronizer 30 reset_synchronizer 20 switch 10 other 10
         {u_clkctl.core_por_unit$_DFF_P_ (DFFHQNx2_ASAP7_75t_R)}
         {u_clkctl.core_rst_unit\[0\]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L)} ...

These are the unit reset copies ``core_rst_unit[8:0]`` and ``core_por_unit``
(specification, section 6.1). They are functional core flops, but the
floorplan script keeps every flop below ``u_clkctl`` plain. Either the copies
become scan flops on the core chains, or the specification lists them among
the flops that are not scanned, with the reason. The check fails until one
of the two is done.

Routed wires above M7
---------------------

On the first routed database (run ``route_full``) the ``signal_wires``
step stopped the check with a Tcl error, because ``dbWire`` offers no
``getShapes`` in Tcl.  The step now reads each wire path by path.  On the
final database of ``route_full`` it passes (0 of the signal nets reach
above M7, and the whole check ends with 0 failed).  On a copy of that
database in which a path on M8 was added to net ``_000000_`` by a
``dbWireEncoder`` it fails:

.. code-block:: text

   FAIL  signal_wires 1 nets with wires above M7
   check_floorplan: 1 failed
