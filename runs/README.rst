====
Runs
====

This folder keeps the table of flow runs and a short record of each run
that decided something.  Runs use 8 threads unless their record says
otherwise.  Timing before the clock tree
is with ideal clocks, estimated parasitics, 5% OCV and the SRAM derate, in
R400 at SS for setup and FF for hold.  Figures that rest on the SRAM's
typical-only view are estimates.

The table below lists every run, failed ones too.  An empty cell was not
measured in that run.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Records:

* ``synth_first.rst``: front end, clock-gate inference, netlist sizes
* ``place_first.rst``: first placement, crossing bound, scan-enable and tie nets
* ``pdn_m7.rst``: grid stack up to M9
* ``place_aborted.rst``: two placements of larger netlists that gave no database
* ``early_pdn.rst``: ``signoff run --early`` on the grid database
* ``place_156k.rst``: placement of the netlist with 8 reassembly contexts
* ``place_setup_repair.rst``: placement with setup repair, within the target
* ``place_154k.rst``: placement after the reset, port and record fixes in the RTL
* ``cts_trial.rst``: first clock-tree trial, insertion delay per mode
* ``cts_split.rst``: clock trees with their clocks at the mux outputs and split stage gates, and repair
* ``grt_split.rst``: global route of the split tree
* ``full_first.rst``: the committed flow to detailed route, hold with the hold cells, and the router's memory
* ``route_full.rst``: detailed route with swap, fill, GDS and the full sign-off run of the layout
* ``route_repair2.rst``: repair passes on the route, fill, GDS and 14 sign-off checks of that layout
* ``eco_first.rst``: the timing and electrical ECO on extracted parasitics, its routing, why the first routing failed, and the routing of the second (run ``eco_route``)
* ``clock_probe.rst``: clock-tree trials on the placed database: switch cells at the pins, fixed gates, SRAM, gate and tree-root balancing
* ``reflow_clock.rst``: a new pass from synthesis to global route with the clock and port changes, and its global route with hold repair (``grt_hold``)
* ``route_reflow.rst``: detailed route of that pass with no router violation, fill, GDS, the clock check and 17 sign-off checks (``signoff_reflow``)
* ``clock_tree_trials.rst``: three core trees drawn by the tree stage on one placement (``tree_top``, ``tree_drawn``, ``tree_drawn2``)
* ``stage_times.rst``: where the time and memory of the stages and the sign-off go, and the cuts made
* ``release_1.rst``: ``make signoff`` from a clean checkout of commit 229c060, release 1.0: stage times, the sign-off verdict and the own checks
* ``tree_gate.rst``: leaf groups split by span with the gate sized by span, and why they lose timing at the tree repair and global route
* ``release_2.rst``: ``make signoff --record`` from a clean checkout of commit 275c861, release 2.0: stage times, SIGNOFF PASS and the own checks
* ``pass3_trial.rst``: ``make gds`` of commit 63be588 (the RTL of the four mends) to the ECO: stage times, the setup that the flow leaves on this RTL (MAC inputs, u_reasm output select), the early checks and the timed rate switch with its lost-packet copy on the global-route database
* ``pass3_flow.rst``: the flow of commit 9093f98 (repairs before the route keep a setup margin, setup repaired last at global route) from the tree on, on pass3_trial's placement, to the ECO's route: global-route, routed and ECO-round slack against pass3_trial
* ``release_3.rst``: ``make signoff --record`` from a clean checkout of commit c83a6fe, the RTL of the four mends: stage times, SIGNOFF FAIL on hold after the ECO's second route, the own checks, and the trial of the last hold round on its route (``hold_fix``)
* ``release_4.rst``: ``make signoff --record`` from a clean checkout of commit 75586f2 (tree mends, hold repair after the second route, bounded listed items): stage times, SIGNOFF PASS from the command, and the own clock check's skew at SS past its listed figure
* ``tree_mends.rst``: the causes of run ``release_3``'s clock figures and the trials of the tree mends on its databases (``relief_off``, ``relief``, ``grt_m4``, ``grt_m6``, ``tree_site``, ``tree_mends``)
* ``clock_eco.rst``: the ECO stage's clock leaf and port register repairs on release_1's route, why the leaf nets' slew comes from their wires, and the stages after it
* ``clock_eco2.rst``: the clock repairs with local scan enables, centred port windows and a hold margin on changed clock nets, and the whole sign-off command on the result
* ``chain_clean.rst``: the stages from a clean clone, with the new grid and tree, and the ECO's route in place
* ``signoff_final.rst``: the whole sign-off command on the final layout, the clock slew it found, and leaf groups split by span (``tree_span``)
* ``reflow_tree.rst``: a third pass from synthesis with the drawn tree, to global route and its detailed route
* ``check_floorplan_fail.rst``: the floorplan check on bad inputs
* ``ci_flow.rst``: the CI flow and its run time
* ``views_first.rst``: the hand-off views of the layout of ``reflow_tree``, their read-back and a failing view
* ``rate_switch_first.rst``: the timed gate-level rate switch at SS and FF, its broken copy, and the duty-cycle distortion of the core clock
* ``placed.png``: the placed design of ``place_setup_repair``
* ``eco_tree.rst``: the ECO stage on the routed layout of reflow_tree, its second route, the swap round and the sign-off checks of the final layout
* ``routed.png``: the routed design of the final layout, run ``release_2`` (``flow/picture.tcl`` on its final database, as ``make picture-routed`` does)
* ``release_4.png``: the routed design of run ``release_4``, drawn as ``make picture-routed`` does
* ``release_3.png``: the routed design of run ``release_3`` (the head's RTL, which fails sign-off on hold), drawn as ``make picture-routed`` does
* ``drt_memory.rst``: the detailed router's memory on a machine without swap, by thread count
* ``drt_alloc.rst``: the detailed router's memory without swap with the jemalloc allocator and with 4-gcell clips
* ``tree_tail.rst``: which nodes and sinks set the core tree's spread at SS on a global route of release_4's flow
* ``release_5.rst``: ``make signoff`` from a clean checkout of commit 57fe653 on 47 GB without swap, stopped in the ECO route: stage times, the first route's memory and time, the ECO clock edits' share of the spread
* ``tree_span60.rst``: leaf groups split at a 60 um span, better on the tree stage's estimate and far worse on the global route
* ``release_6.rst``: ``make signoff`` from a clean checkout of commit a75820a on 47 GB without swap, stopped in the ECO route: stage times, each router step's time and memory, the routed layout's spread by leaf driver
