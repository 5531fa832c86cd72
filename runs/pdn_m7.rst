=====================================
Run pdn_m7: grid from the rails to M9
=====================================

The first grid had straps on M5 and M6 and on M8 and M9, joined by a
stacked connection from M6 to M8.  pdngen placed no via stack across M7 and
gave up::

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (246.7800, 190.3590) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The same error came with and without a cut pitch on the connection, and
the grid built once M8 and M9 were left out.  A thin M7 strap pair
(0.544 um wide, 21.6 um pitch) now carries the connection, with the cut
pitches from the kit's rules on V6 and V8.  M7 keeps about 5% of its
tracks for the straps.

.. list-table::
   :header-rows: 1

   * - Grid
     - Result
   * - M1/M2 rails, M5/M6, M8/M9, connect M6 to M8
     - PDN-0179, no grid
   * - M1/M2 rails, M5/M6 only
     - built
   * - M1/M2 rails, M5/M6, M7, M8/M9
     - built, ``check_power_grid`` clean on VDD and VSS

One later run stopped here with ``PSM-0069`` on VDD: the tie cells that
``repair_tie_fanout`` had placed at unplaced loads sat on a macro.  They are
now left unplaced for global placement.  The SRAM connection from M4 to M5
gives ``PDN-0110`` where a strap crosses the ends of the M4 rails (x 18.8 um
on the first macro); those straps have full vias elsewhere.  Static drop
was not analysed in this run.
