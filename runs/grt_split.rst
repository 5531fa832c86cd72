===============================================
Run grt_split: global route of the split tree
===============================================

The run took the repaired clock-tree database of ``cts_split`` (RTL of
commit 0eb9180) through ``flow/route.tcl`` on 8 threads: signals on M2 to
M7, clocks on M4 to M7, the platform's adjustment of 0.25 on every layer.
The route itself took 4 minutes and needed 11 extra iterations to clear
its overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1353221        741795           54.82%             0 /  0 /  0
   M3             2000082        851740           42.59%             0 /  0 /  0
   M4             1541879        656417           42.57%             0 /  0 /  0
   M5             1599525        274580           17.17%             0 /  0 /  0
   M6             1129894        241172           21.34%             0 /  0 /  0
   M7             1204520         27605            2.29%             0 /  0 /  0
   Total          8829121       2793309           31.64%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1954131 um

On global-route parasitics, setup at SS read -436.8 ps (TNS -140,505 ps)
and hold at FF -87.4 ps before repair.  Slew repair added 381 buffers, and
setup repair took the worst path to -185.2 ps with two endpoints left.
Both are the heads of the cp and reg chains fed from ``scan_in[14]`` and
``scan_in[15]``, which the flow times against the core clock with
``scan_en`` free; sign-off holds ``scan_en`` in every mode.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Violating endpoints
   * - Before repair
     - -436.8
     - -140,505
     -
   * - After setup repair
     - -185.2
     - -348
     - 2

Not finished: the hold repair on global-route parasitics had not ended
after 15 minutes when the work was landed, so no ``5_2_grt`` database was
saved and detailed routing, fill, GDS and the sign-off run were not
reached in this run.
