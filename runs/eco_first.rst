================================================================
Runs eco_trial, eco_first, eco_second: timing and electrical ECO
================================================================

Both runs started from the repaired route of ``route_repair2``
(``6_1_repair.odb``) with ``flow/eco.tcl`` in R400, 12 threads.  The stage
extracts the routed wires with the platform's OpenRCX rules, reads the
result at SS and FF, and then edits the netlist.  On the same database its
figures before any edit agree with those of the sign-off command on the
same layout (run ``signoff_repair2``): worst setup -30.47 ps against
-30.471, hold at FF -24.61 ps against -24.609, and 300 slew violations at
SS in both.

Edits
-----

``eco_trial`` was two attempts with earlier versions of the stage.  The
first estimated the changed nets from the incremental global route and
counted a port as unbuffered when a load was not a BUF cell: it put 1,325
port buffers in (hold buffers and the output inverters taken for logic),
and repair_design then stopped with RSZ-0074 on a net whose old guides no
longer reached its pins.  The second estimated changed nets from the
placement, as the stage now does, buffered the 50 ports, and split the 13
clock leaf nets that had a sink over 70 ps at SS; hold then read -210.9 ps
at SRAM inputs (u_record.u_bank1 wd_in[1]) and its repair stopped at
-79.5 ps (RSZ-0064).  The split was taken out.  ``eco_first`` is the stage
as committed:

.. list-table::
   :header-rows: 1

   * - Step
     - eco_first
   * - Port buffers (ports that meet a cell other than a buffer or an
       inverter)
     - 50, the ports that the sign-off command names: cp_valid, 46
       cp_data bits, cp_ready, s_axis_tvalid and scan_in[12]
   * - repair_design
     - 178 buffers in 135 nets, 30 resized
   * - Setup repair (margin 5 ps)
     - 212 endpoints, to +5.0 ps: 196 resized (138 of them by threshold
       voltage), 3 buffers
   * - Hold repair (margin 5 ps, HB1xp67 to HB4xp67 freed)
     - 1,337 endpoints, to +5.0 ps with 169 hold buffers
   * - After the edits (changed nets estimated from placement)
     - setup +5.03 ps, hold +5.00 ps, 0 TNS, 18 slew violations (the four
       select inputs of the u_clkctl clock muxes, which repair_design
       leaves, and 14 pins within 26 ps of the limit)

The legalizer then moved only the new and resized cells (1,793 cells, at
most 12 um), and the wires of every net on them were removed (2,114 nets).
The incremental global route gave them guides (1,925,030 guides against
1,916,161), and ``6_2_eco_edit.odb`` was saved.

Routing
-------

The first routing pass, in the router's incremental mode, found 3,287,743
violations at 30% of the die, both when it ran in the edit session and
when ``drc_repair.tcl`` ran it in a process of its own on the saved
database (the same pass on the route of ``route_full`` gave 668 at that
point).  Both runs were stopped there, so no database of the ECO was
routed.  162 of the 3,938 unrouted nets of the edited database have no
guide, as many as have no wire in the repaired route.

Cause
-----

``flow/drc_window.tcl`` (the router's ``drt::check_drc``) over one window
(``GFR_DRC_BOX="60000 0 90000 231390"``, x from 60 to 90 um, the whole height)
found 633 rule markers on the repaired route and more than 73,938 on the
edited database (the report stops at 10,000 a rule), most of them shorts
along long M3 and M4 runs of nets that the ECO never touched.  The same
window of the repaired route read, extracted with ``extract_parasitics``
and written again, with no edit at all, gave 75,116: the database written
in a session that ran the extraction carries changed wires.  The stage
therefore extracts in a process of its own (``flow/extract.tcl``, which
writes the SPEF and never the database), and the edit session only reads
that SPEF (run ``eco_second``).

Run eco_second repeated the edits with the committed stage (extraction in
its own process, 83 seconds for the SPEF) on 12 threads.  The edits came
out the same: 50 port buffers, 178 repair_design buffers, 196 resized
cells and 3 buffers for setup, 169 hold buffers, setup +5.03 ps and hold
+5.00 ps, 18 slew pins, 1,793 cells changed and 2,114 nets cleared.  The
same window of its ``6_2_eco_edit.odb`` holds 594 rule markers (633 on the
repaired route, whose cleared nets still had their wires).  Its nets have
not been routed yet.

Routing of eco_second (run eco_route)
-------------------------------------

Run eco_route routed the edited database of ``eco_second`` with
``flow/drc_repair.tcl`` (``GFR_REPAIR_FROM=6_2_eco_edit``,
``GFR_REPAIR_TO=6_2_eco``, ``GFR_REPAIR_STEPS=2``) on 12 threads, alone on
the machine at first; later in the run, clock-tree trials of 2 to 3
threads ran beside it.  The router's memory peaked at 46.8 GB by its own
count.  Both passes ran, every net was routed, and the antenna check found
no violation:

.. list-table::
   :header-rows: 1

   * - Pass
     - Mode
     - Minutes
     - Violations after it
   * - 0
     - incremental (routes the 2,114 cleared nets and the new cells' nets)
     - 53.4
     - 11,958
   * - 1
     - repair (DRC), offset 0
     - 65.4
     - 5,164

The violations left, by the router's own check::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    166      0    128      0     72      0     52      0
   EOL                  0     25      0     19      0     37      0      6      0      4      0      0
   Metal Spacing        3     71      0     76      0     47      0     18      0     25      0      0
   Recheck              1    427      0    297      0     79      0      5      0      5      0      0
   Short                0    905     42    529      2    647      2    224      3    368      0     54
   eolKeepOut           0    147      0    149      0    369      0     63      0     96      0      0

That is 5,164 against 142 on the repaired route, 2,776 of them shorts.
The new and moved cells (1,793) stand under wires of nets that the ECO
did not touch, and the incremental pass routes the cleared nets around
wires it keeps, so both passes work on a route that was full where the
cells went in.  The ECO therefore stays outside the chain: fill reads
the repaired route (``6_1_repair``), and the port buffers that the ECO
brought are put in at placement for the next pass of the block.
