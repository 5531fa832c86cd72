=====================================================================
Run chain_clean: the stages from a clean clone
=====================================================================

Run chain_clean is the committed flow run by ``make`` in a fresh clone of
the repository on the build disk, with an empty build folder, at eight
threads (twelve for the router stages from commit af61425 on).  It is not
a ``make signoff``: it was started as ``make grt`` at commit ac56988, and
then, after the tree stage and the grid changed (commits af61425 and
ef73330), the clone was brought to ef73330 and ``make gds`` remade the
stages from the grid on, as make does for changed inputs.  Other runs
shared the machine at times, as noted.

First part: ``make grt`` at commit ac56988
------------------------------------------

The whole sign-off command (run signoff_final) ran beside it.

==========================  ==========  ==========================================
Stage                       Minutes     Note
==========================  ==========  ==========================================
synthesis                   4.5         1_synth.v equal to the final pass's but
                                        for the source paths in its attributes
floorplan                   0.5
grid and placement          11.3
tree                        8.7         the same tree as the final layout's
                                        (2,208 leaf drivers, 9 node levels)
tree repair                 7.2         figures equal to the final pass's
global route and repair     41.3
==========================  ==========  ==========================================

``make grt`` took 75 minutes.  The tree repair's report equals that of the
final layout's pass line for line, so the flow repeats from a clean clone.

Second part: ``make gds`` at commit ef73330
-------------------------------------------

The grid (rail cuts every 216 nm) and the tree stage (leaf groups split by
span) had changed, so make remade the grid and every stage after it.  The
router-memory runs v1_pitch and v1_base and the port-register probes ran
beside the grid, placement, tree and global-route stages.

==========================  ==========  ==========================================
Stage                       Minutes     Note
==========================  ==========  ==========================================
grid                        1.0
placement                   10.3        the same placement as in the first part
tree                        11.4        3,656 leaf drivers, 10 node levels
tree repair                 10.2        5,999 hold buffers (4,206 with the old
                                        tree); setup -49.4 ps and hold +3.5 ps
                                        at its end (+0.1 and +1.5 ps before)
global route and repair     45.3        before repair setup -354.5 ps and hold
                                        -71.8 ps (-263.3 and -52.1 ps before);
                                        at its end -65.6 and -22.8 ps (-28.6
                                        and -24.4 ps before)
detailed route              55.7        six steps on 12 threads (15.4, 25.2,
                                        9.4, 0.7 minutes and seconds), 47.5 GB
                                        at most and under 1 GB of swap; 56,459
                                        violations after the first step
repair passes               1.5         the route left no violation: none run
ECO round in R400           about 8     setup -56.3 to -24.5 ps by 921
                                        threshold-voltage swaps (122 paths
                                        under 10 ps left, no swap left to
                                        make), 3 slew buffers, 1,384 hold cells:
                                        hold -21.8 to -0.25 ps
ECO round in shift          about 4     hold -71.0 to -0.06 ps by 273 hold cells
==========================  ==========  ==========================================

The new tree costs setup: the enables of the stage gates now reach 2,943
clones instead of 1,623, and the worst setup after the tree repair and at
the end of global route is 50 and 37 ps worse than with the old tree.  The
ECO's swaps leave -24.5 ps in R400 at SS on a few endpoints (total -40.8
ps).

The ECO's route in place
~~~~~~~~~~~~~~~~~~~~~~~~

The chain of commit ef73330 tried the ECO's route in place first
(``GFR_ROUTE_KEEP=1``): the standing wires kept, the router's incremental
mode for its first step, then its repair steps, on 12 threads.  5,484 nets
had no wires.

==========  ==========  ======================  ==============================
Step        Seconds     Violations after it     Note
==========  ==========  ======================  ==============================
0 (INCR)    761         5,751                   the whole die, as a full step
1 (DRC)     874         2,669
2 (DRC)     stopped     1,852 at 40%            ``[ERROR DRT-1231] Pin
                                                u_reasm.skid_second[274]$_DFFE_PP_/SE
                                                does not have access point``
==========  ==========  ======================  ==============================

The router held 44 to 46 GB, as in a full route, and stopped 38 minutes in,
on the scan-enable pin of a flop that no edit had changed, as in run
eco_tree.  The recipe then routed the block again from its guides.  The
router computes its access points with the standing wires in place, so a
pin whose every access point lies under another net's wire can be kept
while its net stands and fails once a repair step rips that net up; that
is a reading of the two failures, not a proven cause.  The incremental
first step took 761 s against 925 s for the full route's first step and
left 5,751 violations against 56,459, but the repair steps took them down
far slower (to 1,852 after two and a half, where the full route left 545
after three), so the route in place saved no time here.  It is now off by default (``GFR_ECO_ROUTE_KEEP=1`` turns it on).

After this run the span limit became an option of the tree stage, off by
default (``GFR_LEAF_SPAN_UM=30`` turns it on), and the ECO's route in place
an option as well (``GFR_ECO_ROUTE_KEEP=1``).  The full reroute from the
guides that the recipe started after the failure had not ended when this
record was written; the swap round, fill and GDS of this run did not run.
