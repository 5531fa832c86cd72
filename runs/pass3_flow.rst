==============================================================
Run pass3_flow: the changed repair order on the head's RTL
==============================================================

Run pass3_flow repeats the stages of run pass3_trial from the tree on,
with the flow of commit 9093f98. It started from pass3_trial's
synthesis, floorplan, grid and placement databases (commit 63be588),
whose RTL differs from the head's in comments only, in a fresh clone on
the build disk, at 8 threads and 12 for the router. It is a trial of the
flow, not a release run: no sign-off command ran on it.

Cause and fix
-------------

Run pass3_trial ended its global route at -116.1 ps and its ECO round in
R400 at -113.6 ps. Two steps there spent setup that the stage had just
repaired. The resizer's hold repair put a third HB4xp67 on the MAC input
paths, whose setup on estimated parasitics still looked sufficient, and
a final slew repair with 20% margin added 449 buffers after the setup
repair. The inputs need about 75 ps of delay at FF because an input
budget gets no reconvergence credit for the 59 ps (FF) to 81 ps (SS)
between the early and late arrivals of one clock pin
(runs/pass3_trial.rst).

The flow now orders the repairs so that each keeps what the one before
it bought:

===============================  =================================  ==================================
Step                             Before (pass3_trial)               Now (pass3_flow)
===============================  =================================  ==================================
hold repair after the tree       no setup margin                    leaves 80 ps of setup slack
global route, slew               last, 20% margin                   first, 20% margin
global route, setup              before hold and slew, to 0 ps      after slew, to 20 ps
global route, hold               scan inputs, then the resizer      scan inputs only (resizer with
                                 (55 minutes, 21 buffers)           ``GFR_GRT_HOLD=1``)
===============================  =================================  ==================================

Hold left after the global route goes to the ECO's hold cells at the
pins, which read extracted parasitics and leave each pin twice the added
delay in setup slack.

Two earlier starts of the global route stopped at the setup repair with
``EST-0104`` (inconsistent parasitics state), once inside the router's
incremental mode and once outside it, both after the scan hold cells had
been added through the database. The setup repair now comes before those
cells. The two starts cost 66 minutes and are not counted below.

Stages
------

The table gives times from the databases and logs.

==========================  ==========  ==============================================
Stage                       Minutes     Note
==========================  ==========  ==============================================
tree                        11          as pass3_trial (2,208 leaf drivers)
tree repair                 8           8,590 hold cells at 8,154 scan inputs and
                                        5,128 hold buffers (3,194 in pass3_trial);
                                        setup +0.75 ps, hold +2.22 ps
global route and repair     38          0 overflow (34.02% of resources); before
                                        repair setup -340.1 ps and hold -51.5 ps;
                                        834 slew buffers in 475 nets, setup repair
                                        of 1,680 endpoints from -237.5 to +20.0 ps,
                                        756 scan hold cells; at its end setup
                                        +14.8 ps, hold -22.8 ps, TNS 0
detailed route              110         12 threads, violations 55,820, 11,911, 407,
                                        7, 3, 0; 47 GB resident and about 3 GB
                                        swapped out
repair passes, extraction   6           none needed
ECO round in R400           14          555 swaps (two rounds), 13 slew buffers,
                                        312 clock leaf copies, 10 port-register
                                        groups given an earlier driver, 4,384 hold
                                        cells at 4,365 pins (4 limited by setup)
ECO round in shift          4           903 hold cells, hold -48.8 to -2.1 ps
ECO route                   (stopped)   from the guides; its first step ended at
                                        56,986 violations after about 35 minutes
                                        (release_2: 56,629), and the run was
                                        stopped in the second step to end the
                                        session
==========================  ==========  ==============================================

Results
-------

Setup and hold are at SS and FF in R400 on the flow's parasitics. The
routed row is ``scripts/probe_slack.tcl`` on ``6_1_repair`` with its
extraction, the ECO rows are the ECO stage's own reports.

=======================================  ===================  ===================
Point                                    pass3_trial          pass3_flow
=======================================  ===================  ===================
end of global route, setup / hold        -116.1 / -25.4 ps    +14.8 / -22.8 ps
routed, setup / hold                     -104.8 / -33.6 ps    -46.3 / -40.2 ps
routed, setup TNS                        not read             -421.7 ps
ECO R400, after the swaps                -90.5 ps             +10.3 ps
ECO R400, after clock edits and hold     -113.6 / -23.7 ps    -56.1 / -21.6 ps
=======================================  ===================  ===================

The worst routed setup paths are now inside the replay engine, and the
MAC inputs are no longer among them:

::

   u_reasm.u_replay.t4_data[366]$_DFF_P_/D        -46.34
   u_reasm.u_replay.t4_data[494]$_DFF_P_/D        -34.18
   u_reasm.u_replay.t4_data[290]$_DFF_P_/D        -32.34

The worst routed hold is ``u_reasm.u_replay.patch_header[26]`` at
-40.2 ps, which the ECO's hold cells cover. After the swaps the R400
round read +10.3 ps. The clock edits and the hold cells then read
-56.1 ps on the estimate that the round uses for their nets (lumped
loads for the hold cells' nets). Release_2 read -49.7 ps at the same
point on its route's extraction and ended at +4.7 ps after the flow's
last swap round. Run pass3_trial had no swap left at -90.5 ps.

Not run or not checked
----------------------

- The ECO's route was stopped in its second step, so the swap round
  after it, fill and GDS did not run. So no final layout of this
  RTL exists, and the setup after the last swap round is not known.
- No sign-off check ran on any database of this run, and no layout
  picture was drawn, because the router held 47 GB.
- The global route ended with 25 pins over the slew limit at SS (up to
  376.9 ps against 320 ps on the u_reasm skid register's select), and
  the route with 46. The ECO's slew repair took them on in its R400
  round.
