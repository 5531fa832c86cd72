..
   ===========================================================================
   integration.rst : Coshocton-GFR notes for chip integration
   ===========================================================================

===============================
Coshocton-GFR integration notes
===============================


1 Design
========

Coshocton-GFR decapsulates the GTP-U traffic of one 400GbE tap port,
reassembles fragmented IPv4 datagrams and marks every inner packet with its
subscriber. The probe carries eight copies, one per port. The block is one
flat level, top module ``gfr``, in ASAP7 with eight ``fakeram_256x128``
macros. It runs in three modes on one layout and one clock tree: R400 (core
clock pll_a at 1.171875 GHz), R200 (pll_b at 585.9375 MHz) and scan shift.
Its function is given in the Coshocton-GFR specification (doc/plan.rst), and
what is seen at its ports and registers in the Coshocton-GFR interface
specification (doc/interface.rst).

The layout handed over is that of release 2.0 (commit 275c861), built by
``make signoff`` from a clean checkout (run release_2, runs/release_2.rst;
157,254 synthesized cells): the committed flow from synthesis to the ECO
stage with its clock repair, its second route and a round of
threshold-voltage swaps, then fill and GDS. The sign-off command gives it
SIGNOFF PASS, and section 10 lists the requirements that it still misses.
It is the layout of the release 2.0 RTL. The RTL has changed since, with
new port behaviour at the start of a reset and new reset constraints
(sections 4.1 and 10). The last finished layout of that RTL (run
release_4, runs/release_4.rst) passed the sign-off command, but make
signoff failed it on its skew within core_clk at SS (108.9 ps against the
102.1 ps then listed), and no later layout of it has finished, so it is
not handed over. The SRAM macro has a typical timing view only, so every timing figure in these
notes is an estimate. Corners are SS (0.63 V, 100 C) for setup, FF for hold
and TT for power.


2 Ports
=======

2.1 Interfaces and edges
------------------------

Each interface enters on one edge of the die, as given in the following
table. The meaning, width and clock of each port are given in the interface
specification, section 1.

=================== ==================================================== ===== ===== ========
Interface           Ports                                                Pins  Edge  Layers
=================== ==================================================== ===== ===== ========
MAC input           ``s_axis_tdata``, ``tkeep``, ``tuser``, ``tlast``,   580   west  M4, M6
                    ``tvalid``, ``tready``
Analytics output    ``m_axis_tdata``, ``tkeep``, ``tuser``, ``tlast``,   642   east  M4, M6
                    ``tvalid``
Control plane       ``cp_data``, ``cp_valid``, ``cp_ready``              130   north M5
Register port       ``reg_req``, ``reg_we``, ``reg_addr``,               83    north M5
                    ``reg_wdata``, ``reg_rdata``, ``reg_ack``
Clocks              ``pll_a_clk``, ``pll_b_clk``, ``cp_clk``,            5     south M5
                    ``reg_clk``, ``scan_clk``
Resets              ``core_rst_n``, ``cp_rst_n``, ``reg_rst_n``          3     south M5
Scan                ``scan_mode``, ``scan_en``, ``scan_in``,             34    south M5
                    ``scan_out``
Supplies            ``VDD``, ``VSS``                                     28    area  M9
=================== ==================================================== ===== ===== ========

The pins of each edge stand in a region set by the floorplan, as follows.
Coordinates are in um from the south-west corner of the die. The pin placer
chooses each position inside the region, and the abstract LEF gives it.

===== ============================ ============================================
Edge  Region (um)                  Reason
===== ============================ ============================================
west  y = 87.240 to 229.230        Beside the logic band, above the macros and their keep-out (2.16 + 84 + 1.08)
east  y = 87.240 to 229.230        As west
north x = 89.829 to 209.601        Middle 40% of the edge, above the update engine
south x = 99.040 to 200.390        Central gap of the macro row (section 8.2)
===== ============================ ============================================

The supply pins are the M9 straps of section 8.3, which run over the whole
height of the die.

2.2 Port cells
--------------

Every data input goes directly into a flop or a synchronizer, and every
output comes directly from a flop, except ``scan_out``, ``s_axis_tready`` and
``cp_ready``. Each ready output is its flop ANDed with the inverted output of
a reset synchronizer of its own, so that it falls at once when a reset input
falls. Every port is buffered in the layout. The constraints model every
neighbour as a ``BUFx4_ASAP7_75t_L`` driver on each input and a load of 5 fF
on each output.

The RTL declares the scan ports and ties ``scan_out`` to 0. The chains are
stitched in the layout, so only the layout netlist drives ``scan_out``.


3 Clocks and modes
==================

3.1 Clocks
----------

The constraints define one clock on each clock port, as listed below, and no
generated clock. The hold uncertainty is 10 ps for every clock, and the
setup uncertainty is 3% of the period.

========= ============= =========== ============ ============================================
Clock     Port          Period (ps) Setup unc.   Reaches
                                    (ps)
========= ============= =========== ============ ============================================
pll_a     pll_a_clk     853.333     25.6         Core tree in R400, its own leg of the switch in every mode
pll_b     pll_b_clk     1706.667    51.2         Core tree in R200, its own leg of the switch in every mode
cp_clk    cp_clk        2000        60.0         Write half of the event FIFO
reg_clk   reg_clk       10000       300.0        Register half of the register port
scan_clk  scan_clk      10000       300.0        Every scan flop, in shift only
========= ============= =========== ============ ============================================

pll_a and pll_b are asynchronous to each other, and ``cp_clk`` and
``reg_clk`` are asynchronous to the core clock and to each other. The MAC and
the analytics neighbour must run on the same PLL output as the block's core
clock, because the two wide buses have no crossing.

3.2 Modes and case analysis
---------------------------

The core clock is ``scan_mode ? scan_clk : switch_out``, where the rate switch
ORs pll_a gated by leg a and pll_b gated by leg b. RATE_SEL bit 0 selects the
leg in the block (section 6). The constraints stand for that choice by
holding the unused leg's clock-gate enable at 0, as given in the following
table. No mode holds an enable at 1, so the clock-gating check of the leg in
use stays timed.

====== ========= ======= ========================================== =================== ==========
Mode   scan_mode scan_en Held at 0                                  Resets              Core clock
====== ========= ======= ========================================== =================== ==========
R400   0         0       ``u_clkctl.u_leg_b.u_gate.u_icg/ENA``      Timed as inputs     pll_a
R200   0         0       ``u_clkctl.u_leg_a.u_gate.u_icg/ENA``      Timed as inputs     pll_b
shift  1         1       None                                       Held at 1           scan_clk
====== ========= ======= ========================================== =================== ==========

In shift, ``scan_clk`` drives the core, cp and reg trees through a scan mux at
the root of each. No mode covers capture (``scan_mode`` = 1, ``scan_en`` = 0),
in which the block behaves as in R400 at the speed of ``scan_clk``.

3.3 Clock entry and insertion delay
-----------------------------------

The clock pins enter at the middle of the south edge. Each clock port meets a
buffer beside its pin. The two leg gates (ICG), the OR and the three scan
muxes are SLVT cells fixed on the two rows under the clock pins. The core
mux's ``scan_clk`` leg carries two buffers that take as long as a leg gate and
the OR, so the three trees meet in shift as in the rate modes. A BUFx24 beside
the core scan mux drives a trunk north to the top node of a drawn tree of
clock inverters, which ends on leaf drivers of at most 24 sinks each. Every
SRAM clock pin has a leaf buffer of its own. The cp and reg trees are built by
the tree builder and brought to the core tree's mean arrival.

The specification, section 8.2, caps the insertion delay at 350 ps from the
clock pin to every flop and macro, through the switch and the scan mux, so
that the block matches the neighbours' trees. The following figures are
those of ``scripts/check_clock`` on the final layout with the sign-off
parasitics of run release_2, in R400. The specification, section 8.2,
gives every mode.

=============================================== =========== =========== ===========
Figure                                          SS (ps)     FF (ps)     Limit (ps)
=============================================== =========== =========== ===========
Latest core sink                                494.0       374.4       350
Mean core arrival                               418.1       304.2
Skew within core_clk                            102.1       88.0        80
Tree root (core scan mux output)                79.8        49.6
cp and reg trees, ahead of the core mean        26          43 to 45
=============================================== =========== =========== ===========

R200 and shift read within 2 ps of R400. Hold inside the block is met by
1.7 ps at FF (run release_2), so a chip that times the block flat must allow for the few
ps that flat timing can add.


4 Port timing
=============

4.1 Budgets
-----------

Each interface gives a share of its clock's period to the delay outside the
block, as the maximum input or output delay. The minimum delay is 0 on every
port. The delay counts from the clock pin of the block's register whose
arrival is nearest the clock's mean arrival at the registers (the SDC takes
it as ``-reference_pin`` from the built tree), and from the ideal clock before
the tree exists. The budgets therefore follow the block's tree, and they hold
only if the neighbour's port registers see the clock at the block's mean
arrival. Any difference between the two arrivals moves from one side's share
of the period to the other's. The budgets are as follows, with what is left
inside the block after the setup uncertainty.

============ ===================== =============== ====== ============== ===========
Interface    Ports                 Clock and mode  Share  External (ps)  Left (ps)
============ ===================== =============== ====== ============== ===========
MAC input    ``s_axis_*``          pll_a, R400     40%    341.3          486.4
MAC input    ``s_axis_*``          pll_b, R200     40%    682.7          972.8
Analytics    ``m_axis_*``          pll_a, R400     45%    384.0          443.7
Analytics    ``m_axis_*``          pll_b, R200     45%    768.0          887.5
Control      ``cp_*``              cp_clk          50%    1000.0         940.0
Register     ``reg_*``             reg_clk         55%    5500.0         4200.0
All          every port            scan_clk, shift 40%    4000.0         5700.0
============ ===================== =============== ====== ============== ===========

``s_axis_tready`` is an output of the MAC interface and takes its 40%. In R400
and R200 each ``scan_in`` and ``scan_out`` takes 40% of the period of the
clock that its chain's tree carries in that mode (the core clock, ``cp_clk``
or ``reg_clk``). The SDC finds that clock by walking from the port to the
chain's first or last flop.

The reset inputs are asynchronous to every clock. Each takes the budget of
its own domain, which only places its arrival: 40% of the core period
(``core_rst_n``), 50% of ``cp_clk`` (``cp_rst_n``) and 55% of ``reg_clk``
(``reg_rst_n``). Every path from a reset input, into the asynchronous pins of
the reset synchronizers and the switch and on through their set arcs, is
bounded to one core period after that arrival, without clock latency and
without a hold check, because assertion is asynchronous and every release is
synchronized again in its domain. Through the set arcs the assertion reaches
only flops that the copy clears and the registers that retime the copies
(specification, section 6.1).

4.2 Crossings and derates
-------------------------

Every path between asynchronous clocks is bounded by a maximum delay without
clock latency and has no hold check. The chip constraints must carry the same
bounds, which are given in the following table in ps. An empty cell means
that the mode has no such path.

============================================== ========== ========== ==========
Crossing                                       R400       R200       shift
============================================== ========== ========== ==========
cp_clk to core clock, both directions          853.333    1706.667
reg_clk to core clock, both directions         853.333    1706.667
pll_a to pll_b                                 853.333    853.333    853.333
pll_b to pll_a                                 853.333    1706.667   853.333
Idle leg's enable to reg_clk                   1706.667   853.333
scan_clk to pll_a and pll_b, both directions                         10000
``core_rst_n``, every path                     1194.666   2389.334
``cp_rst_n``, every path                       1853.333   2706.667
``reg_rst_n``, every path                      6353.333   7206.667
============================================== ========== ========== ==========

The constraints derate cell and net delays by 5% early and late. The SRAM
cells carry 10% instead at every corner, because their one timing view is
typical.


5 Resets
========

5.1 Reset inputs
----------------

The three reset inputs are asynchronous and active low. Each is synchronized
into every domain that it clears, and a reset on either side of a crossing
resets both halves of it. Every reset, alone or with others, must be held low
for at least 100 ns with pll_a, pll_b, ``cp_clk`` and ``reg_clk`` running.
What each reset does at the ports is given in the interface specification,
section 9. The resets and their effect on the rate are as follows.

============================= ============================= ================================================
Reset                         Ports held                    Rate and switch
============================= ============================= ================================================
``core_rst_n``                ``s_axis_tready`` and         Kept. The rate hold also survives.
                              ``cp_ready`` at 0, ``m_axis``
                              idle
``cp_rst_n``                  ``cp_ready`` at 0             Kept
``reg_rst_n``                 ``reg_ack`` at 0              Kept, RATE_SEL included
``core_rst_n`` and            As both                       Power-on. Switch forced to pll_a, RATE_SEL = 0,
``reg_rst_n`` low together                                  no hold. Both PLLs must run.
============================= ============================= ================================================

After ``core_rst_n`` rises, the block sweeps its table macros for 256 core
cycles (218.5 ns in R400, 436.9 ns in R200). The first beat on ``s_axis`` is
then accepted between 256 and 400 core cycles after the release, and
``cp_ready`` rises once the sweep has been seen in the cp domain. ID and
RATE_SEL answer on the register port throughout.

5.2 Order
---------

No order of release is required, because each port stays not ready until
both halves of its crossing are out of reset. At power-up the resets are
applied as follows:

#. Start pll_a, pll_b, ``cp_clk`` and ``reg_clk``, with ``scan_mode`` and
   ``scan_en`` at 0.
#. Hold all three resets low together for at least 100 ns. The low
   ``core_rst_n`` and ``reg_rst_n`` form the power-on reset.
#. Release the resets in any order.

The power-on reset of the switch and of RATE_SEL is the OR of the two reset
inputs in a plain gate, so only an overlap at the pins is a power-on. A
change of ``core_rst_n`` and ``reg_rst_n`` in opposite directions at the
same moment could give a short pulse on it, so the chip must not drive them
that way (section 10, reset_crossing). Otherwise the two resets may follow
each other at any distance.

``scan_mode`` may change only while all three resets are low and ``scan_en``
is 0, and the resets must stay low for at least 100 ns after the change.


6 Rate switch
=============

The rate is switched with the neighbours' traffic paused and both PLLs
running. Software takes these steps on the register port:

#. Write the new leg to RATE_SEL (0x0004) bit 0, 0 for pll_a (R400) and 1 for
   pll_b (R200). The block sets ``hold`` (bit 3), and ``s_axis_tready`` falls
   at the next frame boundary. No new replay starts.
#. Read RATE_SEL until ``pending`` (bit 2) is 0 and ``leg_on`` (bit 1) shows
   the new leg. The block switches once its pipeline has been empty for 16
   core cycles. The core clock then stays low for up to about 8 ns and has no
   pulse shorter than half a pll_a period (427 ps).
#. Switch the MAC and the analytics neighbour to the new PLL output.
#. Write 1 to RESUME (0x0008) bit 0. ``hold`` falls, ``s_axis_tready`` may
   rise, and replays may start.

Core register accesses wait while the core clock is stopped, while ID and
RATE_SEL answer normally. A RESUME written while ``pending`` is 1 or no hold is
set is ignored. A new RATE_SEL write during a switch redirects it to the
latest leg. The hold survives a core reset, so ``s_axis_tready`` stays 0 until
RESUME, and only the power-on reset clears it. Stored fragments keep their
contexts through the switch. The switch has been simulated on the RTL
(``tests/clkctl`` and the testbench's rate test), but not on the routed
database.


7 Scan
======

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``. In shift
(``scan_mode`` = 1, ``scan_en`` = 1) every scan flop shifts on ``scan_clk``,
and ``scan_en`` also drives the SE pin of every stage clock gate, so that
gated registers shift. The synchronizers, the reset synchronizers and the
switch's own flops are not scanned.

The chains are stitched by the placement stage (``flow/place.tcl``) after
global placement. Each scan flop is assigned to the tree that clocks it, found
by walking its clock net back to the scan mux, and a chain never mixes two
trees. The chains are shared out by flop count with at least one per tree,
which gives 14 core chains, one cp chain and one reg chain. Within a tree the
flops are cut into vertical stripes of equal count, one a chain, and each
stripe is linked from south to north. The last flop of each chain drives
``scan_out`` in place of the RTL's tie. Hold cells stand at scan inputs that
missed hold (8,679 at the tree and 286 at global route in run reflow_tree).
``scan_en`` reaches the chains through a buffer tree: a BUFx16f beside the
pin, a BUFx12f for each chain, a BUFx8 for each six runs of 48 flops and a
BUFx4 for each run.

The chains of the layout of reflow_tree are as follows.

============ ======== ================================ =================================
Chains       Tree     Flops                            Source
============ ======== ================================ =================================
14           core     The rest, in stripes of equal    41,710 scan flops in all,
                      count, at most 2,949             run reflow_tree
1            cp       360                              Scan shift simulation record
1            reg      71                               Scan shift simulation record
============ ======== ================================ =================================

The scan shift simulation (``tests/scan``) passes all 16 chains of that
layout in 3,205 shift cycles, which is the longest chain (2,949) and 256 more.
One load of the longest chain takes 29.5 us at 100 MHz. ASAP7 scan flops have
only a QN output, so every flop inverts, and a chain with an odd number of
inversions delivers its input inverted. The trace of ``tests/scan/chains.tcl``
writes each chain's length and parity, and the tester's patterns must be made
from that trace on the handed-over database.

Every sign-off mode holds ``scan_en`` constant, so its transitions between
shift and capture are not timed (its hold was not repaired in the flow).


8 Floorplan and power
=====================

8.1 Outline
-----------

The outline was fixed at RTL freeze from a starting utilization of 54% and an
aspect ratio of 1.3:1, with the short edges west and east. Its sizes are
as follows.

============================= ==========================================
Item                          Value
============================= ==========================================
Die                           299.430 x 231.390 um, 69,285 um2
Core                          295.110 x 227.070 um, 2.160 um inside the die on every side
Sites and rows                5,465 sites of 0.054 um, 841 rows of 0.270 um
Signal layers                 M2 to M7 (M2 to M6 used in run reflow_tree)
Power layers                  M1, M2, M5 to M9 (M8 and M9 power only)
============================= ==========================================

8.2 Macros
----------

The eight macros stand in one row along the south edge in data-flow order.
Each is 16.72 x 84.00 um, with its signal pins on M4 along one long edge.
Each pair faces its pins into a shared channel of 15 um (MY, then R0), and
the backs of neighbouring pairs abut. The central gap between u_buf3 and
u_bucket0 takes the rest of the core width, 295.110 - 8 x 16.72 - 4 x 15 =
101.350 um, and holds the clock pins and the rate switch. Every macro has a
keep-out of 1.08 um on each side for placement, taps and the power grid, and
its placement is fixed. The positions are given below as the lower-left
corner in die coordinates.

================================================ ====== =========== ===========
Instance                                         Orient x (um)      y (um)
================================================ ====== =========== ===========
``u_reasm.u_buf0.u_macro``                       MY     2.160       2.160
``u_reasm.u_buf1.u_macro``                       R0     33.880      2.160
``u_reasm.u_buf2.u_macro``                       MY     50.600      2.160
``u_reasm.u_buf3.u_macro``                       R0     82.320      2.160
``u_teid.u_bucket0.u_macro``                     MY     200.390     2.160
``u_teid.u_bucket1.u_macro``                     R0     232.110     2.160
``u_record.u_bank0.u_macro_wrap.u_macro``        MY     248.830     2.160
``u_record.u_bank1.u_macro_wrap.u_macro``        R0     280.550     2.160
================================================ ====== =========== ===========

8.3 Power grid
--------------

One domain (``VDD``, ``VSS``) covers the block. The grid of ``flow/pdn.tcl`` is
built from the layers in the following table, with VDD and VSS straps in
pairs. The thin M7 straps are there because the grid generator builds no via
stack from M6 to M8 without them.

===== ========== =========== ============ =========== ==================================
Layer Direction  Width (um)  Spacing (um) Pitch (um)  Use
===== ========== =========== ============ =========== ==================================
M1    horizontal 0.018                    0.54        Cell rails
M2    horizontal 0.018                    0.54        Over the M1 rails
M5    vertical   0.12        0.072        5.4         Straps, also onto the macros' M4 rails
M6    horizontal 0.288       0.096        5.4         Straps
M7    vertical   0.544       0.5          21.6        Via stack from M6 to M8
M8    horizontal 1.6         2.0          21.6        Mesh
M9    vertical   1.6         2.0          21.6        Mesh and the block's supply pins
===== ========== =========== ============ =========== ==================================

The M9 straps, 14 of each net, run over the whole
height of the die and are the supply pins. The chip's grid must join them
along their length, because the block's static drop was analysed with the
supply entering along every M9 strap. On the final layout the sign-off ir
check read 1.49% of drop (10.5 mV, run release_2; 1.45% on release 1.0's
layout), with 5 mW added to each macro,
against 3% per rail. The chip's own drop up to the M9 straps adds to that
figure within the 3%. The sign-off power check gives 126.99 mW on the final
layout (run release_2).


9 Hand-off views
================

``make views`` writes the views of the final database into
``build/flow/views`` and reads each one back (OpenROAD for the abstract, the
models, the netlists and the SPEF, KLayout for the GDS). The target fails
when a view is missing, empty or unreadable. ``make signoff`` runs it after
the checks. The views are listed below with what each rests on.

======================== ============================================ ============================================
File                     Content                                      Rests on
======================== ============================================ ============================================
``gfr.gds``              The final layout, streamed by KLayout        The kit's standard-cell GDS. The
                         (``flow/gds.sh``) from the final DEF         ``fakeram_256x128`` cell is empty, because
                                                                      the kit's SRAM model has no layout
``gfr.lef``              Abstract of the block: outline, 1,477        The final database
                         signal pins on M4 to M6, VDD and VSS on M9,
                         every layer from M1 to M9 blocked over the
                         core
``gfr.v``                Gate-level Verilog without fillers, decaps   The layout, with the scan chains stitched
                         and taps
``gfr_physical.v``       The same with every cell and the supply      The layout
                         pins
``gfr_{SS,TT,FF}.spef``  Parasitics of the routed wires               The kit's one extraction rule set, so the
                                                                      three files are one extraction
``gfr_MODE_CORNER.lib``  One timing model for each mode (R400, R200,  The SPEF, the netlist, the mode's SDC and
                         shift) and corner (SS, TT, FF)               the SRAM's typical view
``gfr_MODE.sdc``         Constraints of R400, R200 and shift as       The constraints of the repository, with
                         written by the timer, in ps and fF           every value resolved
======================== ============================================ ============================================

Each Liberty model is written in a session of its own with one corner loaded.
With several corners loaded, the fast model takes the slow corner's
clock-to-output, which would hide hold misses at the chip. The models are
written from an SDC without ``set_driving_cell``, because the model writer
counts the driver of the clock port into every arc. The chip's constraints
give the neighbours' drivers instead. The model writer sets the derates
aside, so the models carry neither the 5% on-chip variation nor the SRAM's
10% derate, and the chip must apply its own. Every arc rests on the SRAM's
typical-only view and is an estimate.

The written SDC needs no file of the repository or the tools. Its port
budgets keep the timer's ``-reference_pin`` on the block's own registers,
so it suits flat timing of the block's netlist. A chip that times the block
through its Liberty models uses the models' arcs instead.

The views of the final layout were built and read back by ``make views``
inside ``make signoff`` (run release_2), and every read-back passed; on
the earlier layout of eco_swap the target took 818 seconds at six threads
(run views_swap, runs/eco_tree.rst).


10 Open items
=============

The sign-off command passes the block, but the misses listed in
``signoff/pending`` are requirements that it does not meet. They are given
in the following table with their figures and the runs that made them.

================================ ===================================================== ======================================
Item                             Figure                                                Run
================================ ===================================================== ======================================
reassembly_sustained_3x1514      MAC backlog of 79 beats after 12 datagrams of three   tests/sustained (design review RQ-1)
                                 1,514-byte outer pieces and 240 after 48, against 64
reassembly_sustained_2x130       MAC backlog of 7 beats after 24 datagrams of two      tests/sustained (design review RQ-2)
                                 130-byte outer pieces and 91 after 480, against 64
clock_insertion_delay            494.0 ps at SS and 374.4 ps at FF in R400, against    release_2, its sign-off
                                 350 ps                                                parasitics
clock_skew                       108.9 ps at SS and 85.4 ps at FF, against 80 ps;      release_4, its sign-off
                                 worse at SS than release 2.0's 102.1 ps               parasitics
rate_switch                      Steady R400 low pulses of core_clk 400.2 ps at the    release_2
                                 latest core sink at SS, under half a pll_a period
                                 (426.7 ps); pulses beside the switches are whole
reset_crossing                   core_rst_n and reg_rst_n crossing with an overlap of  tests/clkctl, crossing run
                                 1 ps to 1.5 ns stop core_clk for 0.85 to 1.71 ns
                                 before pll_a returns
================================ ===================================================== ======================================

The two reassembly misses mean that the MAC must hold more than 64 beats, and
an amount that grows with the run, while datagrams of three or more
1,514-byte pieces, or of 130-byte pieces, arrive at half the line rate.
Eight interleaved datagrams of two 1,514-byte pieces need 78 beats, bounded,
and no repository test covers that case.

Each row of ``signoff/pending`` gives, right after its key, the figure that
the miss forgives in each case it covers (for example ``R400/SS<=494.0`` for
the insertion delay, or ``latest_sink/SS>=400.2`` for the rate switch, whose
shorter pulses are worse). ``scripts/verdict`` fails a listed item whose
failing line names a case that the row does not bound, or a figure past the
bound. The bounds are the figures of release 2.0's layout in the table
above, except the skew's, which are those of release_4, the last finished
layout of the mended RTL. Its cause, by run tree_tail: the drawn tree
balances its node branches by wire from their midpoints, not by arrival,
so the bottom-left quarter, whose count-balanced groups span the SRAM
macros, runs 25 to 56 ps late from its third level on, two clock-gate
clones with groups over 100 um wide hold the latest sinks, and gated
flops come about 12 ps after free ones; the ECO's clock-slew copies then
make the earliest sinks earlier (7.1 ps of release_4's spread at SS).

``make signoff`` ran from a clean checkout of commit 275c861 and built
this layout (run release_2): the whole sign-off command gave SIGNOFF PASS,
with slack (setup +4.7 ps in R400 at SS, hold +1.7 ps at FF in every
mode), clocks (54.7 ps of clock slew at TT, 34.2 ps of port-register
skew), routing and the constraint audits among its 27 passing checks. Of
the own checks, the floorplan and scan check, the SLVT share (8.59%), the
scan shift simulation, the four-state reset simulation and the views pass
on this layout, and the clock-tree check and the rate switch miss as
listed. The reset item is a miss of the RTL, seen in a unit simulation.

That layout is of the release 2.0 RTL. The RTL has since been changed at
the reset copies, the register port's power-on and the stash mover
(design review record, section 5), and the reset inputs are constrained
as asynchronous inputs (section 4.1). The latest layout of the changed
RTL, from ``make signoff`` at commit 75586f2 (run release_4), passes the
sign-off command (setup +10.1 ps, hold +2.5 ps) and reads 463.7 ps of
insertion at SS and 340.3 ps at FF, but make signoff failed it on its
skew at SS, 108.9 ps against the 102.1 ps then listed, so it is not signed
off. So the layout figures of
these notes are those of release 2.0, and the port behaviour of the
interface specification, section 9, is that of the changed RTL.
