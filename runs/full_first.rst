==================================================================
Run full_first: the committed flow from synthesis to detailed route
==================================================================

The run built the block from the checkout with ``make gds`` (RTL of commit
0eb9180 with the later assertion change, frozen outline), with 3 threads up
to the tree, 10 for the repair and global route and 14 for the detailed
route.  Synthesis, floorplan, grid and placement took 24 minutes, the tree
4, its repair 12 and the global route 29.

Placement and scan
------------------

The placed database matches the earlier ``place_setup_repair``: setup
-10.4 ps (TNS -88 ps) at SS and hold -15.0 ps at FF with ideal clocks,
36,683 um2 of cells at 55%.  The floorplan check passes with 0 failed, now
with the ten unit reset copies of u_clkctl in the chains::

   pass  plain_flops  plain flops by group: synchronizer 30 reset_synchronizer 20 switch 10 other 0
   pass  scan_chains  16 of 16 chains run from scan_in[k] to scan_out[k], lengths 2936 ... 71 360
   check_floorplan: 0 failed

Hold after the tree
-------------------

Run ``hold_cells`` first took the repaired database of ``cts_split``,
whose hold repair had stopped at -81.5 ps (RSZ-0064) after 17,548 BUFx2,
and repaired it again with HB1xp67 to HB4xp67 allowed.  The platform's
dont-use list bars them (``*xp*``).  The second repair closed hold in 129 s
with 5,396 more buffers.  The flow now allows them for hold repair, and
calls the repair again while it gains, since one call stops once a pass
leaves misses.

.. list-table::
   :header-rows: 1

   * - Step
     - Hold buffers
     - Hold WNS at FF (ps)
     - Hold TNS at FF (ps)
   * - Before repair (18,171 endpoints)
     -
     - -110.5
     - -144,519
   * - First call
     - 17,238
     - -39.9
     - -5,487
   * - Second call
     - 836
     - +5.0
     - 0
   * - After detailed placement
     -
     - -4.7
     - -7.9

The cost is setup on the ingress: 578 endpoints of ``u_ingress.skid_data``
read -74 ps after the repair.  Their D pin takes both the MAC input, whose
hold the buffers mend, and the internal path, which they slow.  The two
worst setup endpoints (-240 ps) are the heads of the cp and reg chains fed
from ``scan_in[14]`` and ``scan_in[15]``, which the flow times against the
core clock with ``scan_en`` free, as in ``grt_split``.  The clock ports
reach the scan muxes of u_clkctl unbuffered, with slews of up to 793 ps at
``u_clkctl.u_cp_mux.u_ao/A2`` against 320 ps.

Global route
------------

No overflow, 31.8% of the resources and 1,963,053 um of wire.  Setup at SS
read -374.9 ps before repair and -197.8 ps (TNS -414 ps) after it, on the
same two scan-input endpoints; hold at FF -25.8 ps on global-route
parasitics, which this stage does not repair.

Detailed route and memory
-------------------------

The detailed router holds every worker of a batch in memory until the batch
ends, each with a grid of all track coordinates of all layers over its clip
and 2 um around it.  On this 69,285 um2 die that grid, not the cell count,
sets the memory, and the machine has 47 GB.  Every attempt ran the
router's first pass (rip-up of all nets) and nothing after it:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Clips (gcells)
     - Threads
     - Memory at 10% / 20% / 70% of the first pass
     - End
   * - route_clip7 (``grt_split``'s global route)
     - 7
     - 5, then 10
     - 21 / 38 GB / -
     - stopped at 40 GB, 20%
   * - route_clip4
     - 4
     - 14
     - 31 / 40 / - GB (43.6 GB at 60%)
     - killed for memory (49 GB) at 60%
   * - route_clip2, M8, M9 and Pad tracks out
     - 2
     - 14
     - 29 / 33 / - GB
     - stopped at 30%, 17 minutes in, since the pass would have taken about 55 minutes
   * - route_clip3, M8, M9 and Pad tracks out
     - 3
     - 14
     - 29 / 36 / 45 GB
     - killed for memory (49 GB) after 80%, 40 minutes in
   * - route_clip2_full, one step, as route_clip2
     - 2
     - 14
     - 29 / 32 / 41 GB
     - at 70% after 61 minutes (111,882 violations) when the work was landed

The first pass left 83,141 violations at 80% on 3-gcell clips, against
7,001 at 10% on 4-gcell clips, since small clips cut more nets at their
edges.  The memory grew through the pass on top of each batch, by about
15 GB from 20% to 80%.

Not reached
-----------

No detailed route ended, so fill, GDS and the sign-off run of the layout
did not run.  ``flow/droute.tcl`` holds the last attempt (3-gcell clips,
two steps).  Ways not yet tried: the router's distributed mode with worker
processes on this machine, in which the router's source sends each worker
out serialized rather than keeping the batch in one process; and fewer
layers in the router's grid, which in that source takes every routing
layer of the technology whatever ``set_routing_layers`` says.
