=====================================================================
Run clock_eco: clock leaf and port register repairs in the ECO stage
=====================================================================

Run clock_eco is the ECO stage of commit 1fe45dc, with its clock repairs,
run on the routed database of run release_1 (``6_1_repair.odb`` and its
extraction, the committed flow of commit 229c060 from a clean checkout),
and the stages after it: the ECO round in shift, the ECO's route, the swap
round, fill and GDS.  Each stage ran by itself from a clone of the commit,
on 8 threads (12 for the route), as ``make`` runs them.  Of the sign-off
command, only the electrical check read its layout (run
signoff_clock_eco); the other figures below come from the flow's own
extraction and probes, named with each figure.

Why
---

Sign-off left one check open on release_1 (gfr:clocks): 366 clock pins
over the 60 ps slew limit at TT, and two pll_a port registers over 5% of
the period from the mean at SS.

A probe of the routed layout at TT (sign-off's extraction, every clock
driver's worst sink) found the cause of the slew.  The worst net,
``_254149__split29_gclk`` (an ICGx4 with 16 flops over 89 x 80 um), has
192.5 um of wire, 100 um of it on M2 and M3 (76 um on M6), and segments
of 1.0 and 0.7 kohm; ``core_leaf_60_y`` (a BUFx12f with 22 flops, two of them 30 um from
the rest) has 140 um of wire, 99 um on M2 and M3, and reads 111.6 ps at
the far flops with 33.3 ps of wire delay, while its driver's output slew
is 18.6 ps.  The router keeps clock nets to M4 and above only above the
leaves: leaf clock nets take the signal layers, whose resistance is 46
and 36 ohm/um against 20 on M4.  So the far pins of a wide leaf group sit
behind 1 to 2 kohm, and no stronger driver mends that.  79 of 2,264 leaf
drivers read over 50 ps on the repair database; the tree stage cuts a gate's flops by
count, and span-limited cuts there lost setup or hold downstream (runs
chain_clean and tree_gate).

The late port register, ``u_reasm.u_replay.queue_data[2][148]`` (the
first flop of scan chain 4), hangs below ``core_node_6_2_y``, whose route
climbs to M5 for 81 um over a 30 um span beside the SRAM row (109 um of
wire in all): the inverter after it, fed 76.9 ps of slew, takes 42.5 ps
(with its input wire) where the level-7 node of another branch takes
8.6 ps (TT, flow extraction of the repair database).

The flow's extraction of the repair database reads the same slews as
sign-off on the final layout: over the 178 drivers above 45 ps the two
differ by 0.07 ps on average (-12.2 to +6.2 ps), and 363 pins read over
60 ps against sign-off's 366.  So the ECO can measure the slew itself.

What the ECO does
-----------------

In the R400 round, after the setup swaps and the slew repair and before
the hold repair (``flow/eco.tcl``):

* ``flow/clock_slew.tcl`` measures, in a process of its own at TT, the
  worst register or SRAM clock pin of every leaf driver on the stage's
  extraction.
* Each leaf driver over 50 ps keeps the group of its sinks nearest to it;
  each other group, cut at the median across the wider side until its box
  has a half perimeter of 30 um at most, gets a copy of the driver (same
  cell, same enable and scan enable) at its centre, on the driver's own
  clock input.
* Each pll_a port register more than 36 ps after the port registers'
  mean at SS gets a leaf driver of its own (with the driver's other late
  port registers), on the nearest node net of the leaf level's polarity
  whose sinks start that much earlier; a driver that serves only such
  registers moves to that net instead.
* The new cells are legalized with every other cell in place, the changed
  nets lose their wires and are routed globally, and their global-route
  estimate is merged into the extraction (``flow/spef_merge.py``) and read
  again, so that the hold repair that follows sees the new clock
  arrivals.

Seven tries of the R400 round stopped or misread before this one, each on
one or two faults of the new code, since fixed: the resizer writes its estimate in
one file per corner; OpenROAD has no ``all_fanout`` (the port registers
now come from timing paths); a second copy for one driver reused a name;
a port register's move left a copy with no load; a file of the changed
nets alone, read with ``read_spef``, replaced every parasitic of the
corner (setup +79.3 ps, all other wires gone); the merged file mixed the
estimate's FF and KOHM with the extraction's PF and OHM (setup -537 ns);
after the estimate, ``repair_design`` stopped with RSZ-0074 and then
EST-0104, so the clock repairs now come after the resizer's last call;
and a legalization locked the slew repair's unplaced buffers.  One more
try read the script while it was being edited; the run below ran from a
clone of commit 1fe45dc.

Results
-------

The R400 round (commit 1fe45dc, 8 threads):

* Measured before: 363 of 41,778 clock pins over 60 ps at TT, worst
  130.8 ps at ``u_reasm.b_count[6]``; 79 of 2,264 leaf drivers over
  50 ps.  289 copies were added.
* Port registers: 1,258, the latest 68.1 ps after their mean at SS.
  ``queue_data[2][148]`` (+68.1 ps) got a copy of its gate on
  ``core_node_6_8_y``, ``t3_data[384]`` (+57.8 ps), ``queue_data[3][284]``
  and ``[3][290]`` (+42.2 ps) copies on other node nets, and the driver of
  ``queue_data[1][292]`` (+41.5 ps), which served it alone, moved.
* On the estimate for the changed nets: setup -90.0 ps and hold
  -79.2 ps (TNS -6,544 ps), with 230 pins over the slew limit, 222 of
  them the scan-enable pins of clock gates.  2,338 hold cells then left hold at
  -14.9 ps on that view (the release's round: 624 cells).
* The round in shift added 1,121 hold cells (209 in the release).

The ECO's route from the guides ran five steps in 94.6 minutes on 12
threads (28.3, 42.5, 15.7, 1.4 and 0.1 minutes; 57,021, 14,683, 591, 23
and 0 violations), to no violation.  The swap round read setup -178.6 ps
and hold -6.59 ps on the route's extraction with the scan enable free, as
the flow times it, and 305 pins over the slew limit; 256 swaps left
setup at -103.0 ps there and 287 pins over.  Fill and GDS followed.

Probes of the swap round's database on the route's extraction, with the
scan enable held as sign-off holds it (``scripts/probe_slack.tcl``,
``flow/clock_slew.tcl`` and ``scripts/clock_ports.tcl`` of commit
63c45ba; the sign-off command has not read this layout):

==========================  ======================  ======================
Item                        release_1 (sign-off)    clock_eco (probes)
==========================  ======================  ======================
clock pins over 60 ps, TT   366 of 41,770,          0 of 41,778,
                            worst 127.4 ps          worst 51.3 ps
pll_a port registers, SS    56.9 ps, 2 over         45.1 ps (1 over, 
                                                    queue_data[2][148],
                                                    now early)
same, TT                    45.6 ps, 1 over         33.8 ps, none over
same, FF                    39.6 ps                 28.3 ps
setup, R400, SS             +9.5 ps                 +10.65 ps
hold, R400, FF              +2.2 ps                 -6.59 ps (3 endpoints,
                                                    TNS -18.9 ps)
hold, shift, FF             +2.2 ps                 +2.88 ps
slew limit, SS and FF       met                     287 pins over, up to
                                                    637.4 ps: clock gates'
                                                    scan enable
==========================  ======================  ======================

The sign-off command's electrical check then read the final layout
(run signoff_clock_eco: ``signoff run --only electrical`` from the clone,
configuration of commit 1fe45dc, 25.6 minutes at -j 6): it fails, 10 of
19 items pass, and slew fails in every mode and corner, 253 pins over at
SS (worst ``_254169__split4/SE``, 605.3 ps), 251 at TT and 287 at FF
(636.9 ps), all on the clock gates' scan-enable nets.  No other check of
the command has read this layout.

The port probe reads about 10% above sign-off on release_1's final
layout (66.8 against 57.0 ps for ``queue_data[2][148]``) and finds the
same two registers over; the slew probe's count matched sign-off's to 3
pins.  R200 was not probed.

What it shows
-------------

* Cutting the far sinks of a wide leaf group onto a copy of its driver
  takes every clock pin under the limit on the route, where the tree
  stage's span cuts lost timing.  The repair costs 293 cells and about
  2,600 more hold cells than the release's ECO (3,459 against 833), since the hold repair
  ran on the global route's estimate of the changed clock nets, which is
  pessimistic (180.6 against 152.5 ps of slew on one net at SS).
* Each gate copy joined its gate's scan-enable net, which serves clock
  gates across the die: the copies' loads took those nets from under the
  320 ps limit (release_1's electrical check passed) to 605 ps at SS and 637 ps at FF (sign-off).  A
  copy's scan enable belongs on the scan-enable net of its own flops,
  which is local and buffered.
* The port register fix overshot: ``queue_data[2][148]`` went from
  66.8 ps late to 45.1 ps early (probe figures).  The window took any
  node net up to the limit earlier than the target, and a copy with one
  load switches faster than the gate with 16 that it copies; a window
  centred on the target, with the copy's own delay counted, is needed.
* Hold ended 6.6 ps short at FF on three endpoints in u_reasm: the
  round's hold margin of 5 ps did not cover the difference between the
  estimate and the route.

So the repair stays off by default (``GFR_ECO_CLOCK_REPAIR=0``), and
the three points above are the next changes to it.
