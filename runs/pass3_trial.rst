=======================================================================
Run pass3_trial: the changed RTL from synthesis, a trial before release
=======================================================================

Run pass3_trial is ``make gds`` at commit 63be588, the first commit with
the four mends of the design review record, section 5 (stash mover,
register-port power-on, registered reset copies, asynchronous reset
constraints). It ran from a fresh clone on the build disk with an empty
build folder, 8 threads and 12 for the router stages. Beside it ran the
unit simulations of the new tests, one clean-clone CI run (commit
897b38c, during the global route) and the probes below. The run was a
trial of the new RTL through the flow, to be read before a release run.
It reached the ECO's route, where it was ended with the session, so no
final layout of this RTL exists. Its ECO round in R400 left setup at
-113.6 ps, so this flow does not close the new RTL as it stands.

Stages
------

Times are those of the databases and logs that each stage wrote.

==========================  ==========  ==============================================
Stage                       Minutes     Note
==========================  ==========  ==============================================
synthesis                   6           158,035 cells, 33,174 um2 (157,254 and
                                        33,105 in release_2)
floorplan and grid          2
placement                   13          setup -0.54 ps, hold -11.1 ps (ideal
                                        clocks); 55% utilization
tree                        14          2,208 leaf drivers, 9 node levels; mean
                                        of the core flops 419.8 ps at SS
tree repair                 11          8,590 hold cells at 8,154 scan inputs and
                                        3,194 hold buffers; setup +0.75 ps, hold
                                        +3.42 ps at its end
global route and repair     103         0 overflow (34.08% of resources); before
                                        repair setup -378.1 ps and hold -50.3 ps;
                                        setup repair to +0.03 ps, one hold round
                                        of 55 minutes (21 buffers, -24.6 ps), then
                                        449 slew buffers in 243 nets: at its end
                                        setup -116.1 ps and hold -25.4 ps
detailed route              70          12 threads, seven steps of 20, 32, 13, 1
                                        minutes and seconds, violations 55,790,
                                        14,327, 472, 16, 2, 2, 0; 45.7 GB at most
repair passes and           3           none needed; on the extraction setup
extraction                              -104.8 ps and hold -33.6 ps (probe)
ECO round in R400           13          routed: setup -112.9 ps, hold -28.6 ps;
                                        1,440 threshold-voltage swaps in four
                                        rounds to -90.5 ps (231 paths under 10 ps
                                        and no swap left), 286 leaf copies, 22
                                        late port register groups (up to 82.2 ps
                                        after the ports' mean of 439.9 ps at SS)
                                        given an earlier driver (18 leaf drivers
                                        moved, 4 copied), 4,412 hold cells:
                                        setup -113.6 ps
                                        and hold -23.7 ps at its end
ECO round in shift and      (ended)     ended with the session
the ECO's route
==========================  ==========  ==============================================

The global route took 103 minutes against 59.4 in release_2, most of it
in the first hold round, while the CI run and the probes shared the
machine.

Setup at the end of the global route
------------------------------------

Release_2 ended its global route at -28.6 ps, and chain_clean, whose ECO
left -24.5 ps, at -65.6 ps. This run ends at -116.1 ps, on 263 input
paths into the MAC port registers (``port -> u_ingress``), then -69.7 ps
inside u_reasm:

::

   port -> u_ingress               263    -116.1  u_ingress.port_data[470]$_DFF_P_/D
   u_reasm -> u_reasm             1090     -69.7  u_reasm.out_data[402]$_DFF_P_/D
   port -> u_regs                   71     -12.0  u_regs.u_port.access_addr[4]$_DFF_P_/SE

A probe of ``5_2_grt.odb`` set up as ``scripts/probe_slack.tcl`` is
(placement-estimated parasitics, so -59.9 ps rather than the flow's
-116.1 ps) shows the cause on ``s_axis_tdata[470]``. The setup check
sets the register's early clock arrival at SS (347.0 ps) against the
late arrival of the budget's reference pin (420.0 ps), and the path
carries three hold cells (``HB4xp67``, 110, 130 and 141 ps) besides its
input buffer:

::

   341.3  761.4 v input external delay
   109.7  876.4 v hold2859/Y (HB4xp67_ASAP7_75t_R)
   129.7 1006.1 v hold8887/Y (HB4xp67_ASAP7_75t_R)
    59.3 1065.5 v input612/Y (BUFx4_ASAP7_75t_R)
   140.9 1206.4 v hold2860/Y (HB4xp67_ASAP7_75t_R)
   347.0 1200.4   clock network delay (propagated)
                   -59.9   slack (VIOLATED)

The hold cells come from the FF corner, and the tree is not their cause.
A probe of this run's ``5_1_tree.odb`` (placement-estimated parasitics,
full clock paths of ``s_axis_tdata[470]`` at SS and FF) reads the
reference pin of the input budget, ``u_reasm.u_replay.e_chunk[0][1]``
behind a clock gate, and the port register on the ungated leaf
``core_leaf_28`` as follows:

==========================  =========  =========  =========  =========
Clock pin                   SS early   SS late    FF early   FF late
==========================  =========  =========  =========  =========
reference (gated register)  339.1      420.6      244.2      303.5
port register               347.1      432.5      257.3      321.8
==========================  =========  =========  =========  =========

The port register is clocked 8 to 18 ps after the reference at each
corner and in each analysis. But an input budget gets no clock
reconvergence credit: the hold check at FF sets the reference's early
arrival against the register's late one (244.2 against 321.8 ps), and the
setup check at SS the reference's late arrival against the register's
early one (420.6 against 347.1 ps). The early and late arrivals of one
clock pin lie 59 ps apart at FF and 81 ps at SS, from the 5% derates each
way and from the clock inverters' pin capacitance ranges, whose lower ends
the early analysis takes (``CKINVDCx20_ASAP7_75t_SL`` input: 7.9 to 11.9
fF at SS). So every MAC input needs about 75 ps of added delay at FF,
two HB4xp67, while setup at SS leaves it about 350 ps for that delay. The
tree-repair stage placed two such cells and a later hold repair a third,
and the cells sit 4 to 18 um inside the edge while the register is 2.4
um from its pin (the last cell drives the 16 um back to it). With three
cells and that wire the path missed setup.

Setup on the routed database
----------------------------

On the route's extraction (``6_1_repair.spef``, the probe above at SS)
the worst paths are the same input path and the output select of
u_reasm:

::

   u_ingress.port_data[470]$_DFF_P_/D   -104.76
   u_reasm.out_data[400]$_DFF_P_/D       -93.02
   u_ingress.port_keep[44]$_DFF_P_/D     -85.90
   u_reasm.out_data[398]$_DFF_P_/D       -73.80

The input path's last hold cell now drives 12.1 fF across the west edge
with a 214 ps slew (205.8 ps of delay). The u_reasm path starts at
``skid_full`` and fans out through a chain of BUFx2 and BUFx4f buffers of
ten loads each, whose slews reach 205 ps before an OA211 of 192 ps: the
select of the 512-bit output is buffered with cells too weak for its
wires. The ECO's swaps cannot recover either: after four rounds 231
paths stay within 10 ps of the worst and no swap is left. Release_2 ended
its routed ECO round on the same flow at +4.7 ps after its last swaps, so
the margin that the flow leaves is smaller than the change in placement
that the new netlist brings. Before the next release run the hold repair
of the MAC inputs (the FF reference above) and the buffering of the
u_reasm output select need attention, on this run's databases or a
repeat of them.

Early sign-off checks on the placement
--------------------------------------

``signoff run signoff/gfr.toml --early`` on this run's ``4_place.odb``
(configuration and constraints of commit 63be588) passed every check it
makes: placement 2 of 2, constrained 26 of 26, exceptions 3 of 3 and sdc
33 of 33 items. The reset inputs are bounded there as asynchronous
inputs from their own domains' budgets.

Timed rate switch on the global-route database
----------------------------------------------

The timed gate-level rate switch of ``make signoff`` ran at SS on
``5_2_grt.odb`` with parasitics estimated from the placement (no routed
layout existed), with the scripts of commit fc10d9c, to see its new
verdicts on a netlist of the flow. It is not a sign-off figure.

======================= ==============================================================
Run                     Result
======================= ==============================================================
``rate-switch-ss``      ``rate_switch: PASS SS``: BENCH PASS, 94 packets (30, 33 and
                        31 in the three phases), no short pulse beside either
                        switch; item ``rate_switch`` FAIL, steady
                        R400 low pulse 404.7 ps at the latest sink against 426.7 ps
``rate-switch-lost``    packet 70 dropped at m_axis: ``FAIL rate_switch_lost (status
                        1)`` with ``expected packet 70 (frame 73) is lost or
                        overtaken``, and the item still a listed MISS, so the target
                        passes
======================= ==============================================================

A lost packet after the rate switch therefore fails the run although
``rate_switch`` is listed. The netlist took 171 s, the compile 67 s and
the simulation 939 s at SS.

Not run
-------

The ECO round in shift, the ECO's route, the swap round, fill and GDS,
the sign-off command, the own checks of the layout and the views did not
run on this RTL. The figures of the route and the ECO are the flow's and
the probe's, on the flow's extraction, not the sign-off command's.

The run was stopped in the ECO's route once the R400 round had ended at
-113.6 ps, which the swap round after the route cannot recover. A probe
of ``repair_timing -setup`` with cell sizing on ``6_1_repair.odb`` and its
extraction, to see what sizing would gain in the ECO, ended with a
segmentation fault in OpenROAD's resizer twice (with buffer removal and
without), so that gain is not known.
