# Coshocton-GFR

Coshocton-GFR is the GTP-U flow reassembler and subscriber correlator for one
400GbE tap port. It takes the MAC's tap stream on a 512-bit AXI4-Stream,
removes the outer Ethernet, IP, UDP and GTP-U headers with their extension
headers, reassembles fragmented IPv4 datagrams at the outer and inner level,
looks each tunnel (TEID) up in a two-way hashed table of 1,024 tunnels, and
sends the inner packet on a 512-bit AXI4-Stream with a 64-bit TUSER that
carries the subscriber index, QFI, TEID and flags. It counts bytes and packets
for each of 1,024 subscribers. Session events arrive on a 128-bit control-plane
port, and configuration and counters are reached through a request/acknowledge
register port. The block is one flat level (`gfr`) in ASAP7 at 1.171875 GHz,
with eight `fakeram_256x128` macros, in three modes: R400, R200 and scan
shift.

![Routed gfr, final layout of run release_2](runs/routed.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst) and the design review record in
[doc/design_review.rst](doc/design_review.rst).
The notes for chip integration are in [doc/integration.rst](doc/integration.rst).

## Status

**The head is not signed off.** The last signed-off layout is that of
release 2.0, commit 275c861 (run `release_2`, runs/release_2.rst); its RTL
has the four defects that the head's RTL mends. The last finished layout
of the mended RTL is that of run `release_4` (runs/release_4.rst), from a
clean checkout of commit 75586f2. Its RTL is the head's. Its flow differs
from the head's only in the detailed-router stages (the C library's
allocator, 7-gcell clips, 12 threads and a memory check of 90 GB, against
jemalloc, 4-gcell clips, 14 threads and 40 GB) and in the note lines that
the placement, tree-repair and global-route stages now print.

`SIGNOFF_ARGS=--record make signoff` from that checkout took 276 minutes
on 15 cores with swap and exited 2, `signoff_checks: 13 passed, 1 failed,
2 listed misses`. The sign-off command gave `SIGNOFF PASS gfr: 27 passed;
not applicable: lock, frozen, antenna, rebuilt, levels, faults, record` in
R400, R200 and shift at SS, TT and FF (setup +10.1 ps in R400 at SS, hold
+2.5 ps at FF, clock slew 52.7 ps at TT, port-register skew 26.7 ps, ir
1.40%, 126.99 mW). The one failure was the own clock-tree check: the skew
within core_clk read 108.9 ps at SS in every mode, past the 102.1 ps then
listed (release_2's figure); at FF it read 85.4 ps. The insertion delay
read 463.7 ps at SS and 340.3 ps at FF in R400 (461.6 and 338.7 ps in
R200), within its listed 494.0 and 374.4 ps and under the 350 ps target at
FF, and the rate switch's shortest steady low pulse at the latest sink
405.2 ps at SS and 414.8 ps at FF, within its listed 400.2 and 410.2 ps.
signoff/pending now lists release_4's skew, 108.9 ps at SS and 85.4 ps at
FF, as the miss; at SS it is worse than release 2.0's 102.1 ps.
runs/signoff.csv keeps release_2's figures. Each figure below names its
run; "the final layout" in them is that of release_2.

**`make signoff` on a machine of 47 GB without swap has not run to its
end.** The detailed-router stages preload jemalloc, which gives a batch's
memory back at its end, route on clips of at most 4 gcells, and ask for
40 GB of memory and swap (runs `drt_memory` and `drt_alloc`). Two runs
from a clean checkout on such machines were stopped when their sessions
ended:

- `release_5` (commit 57fe653, runs/release_5.rst): the first route ran to
  0 violations of the router's check in 82 minutes on 12 threads, with
  38 GB at its highest; the run was stopped in the ECO's route, at 35 GB.
- `release_6` (commit a75820a, runs/release_6.rst): the same figures as
  release_5 from the global route through the ECO's R400 round; the first
  route ran to 0 violations in 132.5 minutes on 14 threads, with 37.5 GB
  at its highest and 8.8 GB of the machine left. Its steps took about 1.6
  times as long as release_5's on that machine, and the run was stopped
  in the ECO's route when the session ended, at 60% of its first step
  with 30.6 GB at its highest.

Not measured on such a machine: the whole of the ECO's route, the last
hold round's route in place, and the sign-off stage. The setup, hold and
slew violations that the placement, tree-repair and global-route stages
print before the route (hold -12.14 ps and slew 431.6 ps on the global
route) are those stages' reports on estimated parasitics, which the later
stages repair; each of those stages closes with a line that says so.

The RTL carries the four mends after release 2.0 (doc/design_review.rst,
section 5): the stash mover resumes an interrupted search, the register
port takes the power-on from the two reset pins' overlap, the reset copies
that reached logic between clock edges are registered once more, and the
reset inputs are bounded as asynchronous inputs. Each has a unit test that
fails on the release 2.0 RTL and passes on the head. The flow of the head
draws the core tree's node nets on M6 and M7 and keeps its nodes off the
macros, hangs the new loads of the ECO's clock repair on copies of the
tree nets' drivers, and repairs hold after the ECO's second route
(doc/plan.rst, section 9.6; runs/tree_mends.rst).

On release_4's layout the own checks pass for the floorplan and scan
rules, the SLVT share (7.90%), the scan shift simulation, the four-state
reset simulation and the hand-off views. Each own check gives each listed
item a verdict of its own (`scripts/verdict`), and each row of
signoff/pending gives, after its key, the figure that the miss forgives in
each case (for example `R400/SS<=494.0`); an item past its figure, of a
case that the row does not bound, or without a figure fails. The unit
suite lists three misses: two of sustained reassembly (RQ-1, RQ-2) and
the reset crossing. Each is described under Open.

The RTL is frozen (doc/plan.rst, section 9.7), changed since only by the
four mends with their failing tests, and its outline is fixed at a
295.110 x 227.070 um core and a die of 69,285 um2. The block is flat, so
flat timing across a hierarchy does not apply.

The sign-off checks of the last signed-off layout and of the last
finished layout of the mended RTL are as follows. Runs `release_2` (commit 275c861) and `release_4`
(commit 75586f2) ran the whole command within `make signoff` from a clean
checkout; earlier layouts are recorded in runs/.

| Check | `release_2` (last signed-off layout) | `release_4` (commit 75586f2, not signed off) |
|---|---|---|
| lock | not applicable in a clean clone (as in CI) | not applicable in a clean clone (as in CI) |
| design, bench, coverage, mutants | pass | pass |
| size, structure, placement, macros, grid | pass | pass |
| equiv, rtl, gatesim (22 of 22 runs) | pass | pass |
| crossings | pass (14 of 14) | pass (14 of 14) |
| lvs, drc | pass | pass |
| power, corners, parasitics | pass (126.99 mW) | pass (126.99 mW) |
| ir | pass (1.49%) | pass (1.40%) |
| slack | pass: setup +4.7 ps R400 SS, hold +1.7 ps at FF in every mode | pass: setup +10.1 ps R400 SS, hold +2.5 ps at FF |
| electrical | pass (19 of 19 items) | pass (19 of 19 items) |
| routing | pass (6 of 6 items) | pass (6 of 6 items) |
| sdc, constrained, exceptions, goals, record | pass (record writes runs/signoff.csv and is not applicable) | pass (record not applicable; its figures are not committed) |
| clocks | pass (27 of 27 items): clock slew 54.7 ps at TT, port-register skew 34.2 ps | pass (27 of 27 items): clock slew 52.7 ps at TT, port-register skew 26.7 ps |
| antenna | not applicable | not applicable |
| own clock-tree check (`scripts/check_clock`) | listed misses: insertion 494.0 ps SS, skew 102.1 ps SS | **fail**: skew 108.9 ps at SS past the 102.1 ps then listed (now the listed figure); insertion 463.7 ps SS, 340.3 ps FF (listed miss) |

Closed:

- Every unit of the plan in RTL at full size (REASM_CONTEXTS = 8), with the
  SRAMs, clock gates, the rate switch and the synchronizers behind wrappers
  and the scan ports declared.
- Specification, interface specification, integration notes and design
  review record in doc/, with the reference model (model/) and two Murphi
  models (`make model`, 12 of 12 runs pass, broken variants included).
- The self-checking testbench: all eleven runs pass on the RTL in
  `signoff run --only lock,design,bench,coverage,mutants`, with line and
  branch coverage (90%) and the mutant bars met, in CI.
- Constraints for R400, R200 and shift; `signoff run --early` on the placed
  database passes in CI.
- The flow from synthesis to GDS (`flow/`): placement with the scan chains
  (16, by placement order, the scan enable as a buffer tree), the core
  clock tree drawn by the tree stage, tree repair with hold cells at scan
  inputs (hold repair leaves 80 ps of setup slack), global route with its
  repairs (slew first, hold cells at scan inputs, setup last to 20 ps of
  margin), detailed route, the ECO stage, fill and the KLayout GDS.
- The ECO stage on the routed database (`flow/eco.tcl`), which changes the
  fewest cells it can. In one round in R400 and one in shift it repaired
  setup by 695 threshold-voltage swaps (no footprint changed), slew by 4
  buffers and hold by 834 hold cells at the pins that miss, moving only new
  cells; the block was then routed again from its guides to no violation of
  the router's check in four steps (run `eco_tree`). Routed in place, the
  cleared nets had stopped the router with DRT-1231 after 71 minutes. A
  round of swaps only (38 cells and one slew driver, run `eco_swap`) then
  took the setup paths that the second route had moved from -9.1 to +4.5 ps
  on the flow's extraction.
- Hold in every mode and corner on the routed layout, with the hold cells
  of the ECO (run `signoff_eco`; -24.9 ps at FF in the rate modes and -52.6
  ps at FF in shift on `reflow_tree`).
- Synthesis keeps the per-lane select copies that the plan gives the
  512-bit fan-out, and the sign-off rtl check pairs every register (84 of
  127,320 compare points rest on random cycles, as the check says).
- Hand-off views (`make views`, run by `make signoff` after the checks):
  GDS, abstract LEF, netlists with and without physical cells, SPEF, a
  Liberty model of each mode at SS, TT and FF written one corner a
  session, and the SDC of each mode, each read back by a tool; a cut model
  fails the target (runs/views_first.rst). On the final layout every view
  was built and read back inside `make signoff` (runs `release_2` and
  `release_1`); on
  eco_swap the target took 818 seconds at six threads (run `views_swap`).
- The timed gate-level rate switch (`make rate-switch`, run by `make
  signoff`): the final netlist with the SDF of SS or FF, traffic switched
  from R400 to R200 and back with a datagram held and a replay pending
  across the switches. All 94 packets match the reference model at both
  corners on the final layout (run `release_2`, as on release_1 and in
  `rate_switch_swap`), and
  its broken copy (the pll_a gate without its latch) fails there too, as
  on the layout of `clock_eco2` (run `rate_switch_eco2`), where the test
  now watches the earliest and latest ungated registers. Its pulse limit
  is missed (below).
- Extraction (`flow/extract.tcl`) fails when its SPEF is cut short (a 64 MB
  file system left 25,784 of 189,934 nets).
- `make signoff` from a clean checkout of commit 229c060, release 1.0 (run
  `release_1`, 363 minutes): the block from the RTL to GDS, the whole
  sign-off command (every check but clocks passes), the own checks and the
  views, with exit 0. The grid with the sparser rail cuts passes the
  grid, ir, drc and LVS checks there, and the default flow of the head
  routes through the ECO to setup +9.5 ps and hold +2.2 ps.
- `make signoff` from a clean checkout of commit 275c861, release 2.0
  (run `release_2`, 345 minutes, `--record`): the block from the RTL to
  GDS with the ECO's clock repair, then SIGNOFF PASS for gfr in R400, R200
  and shift at SS, TT and FF (setup +4.7 ps in R400 at SS, hold +1.7 ps at
  FF in every mode, clock slew 54.7 ps at TT, port-register skew 34.2 ps,
  ir 1.49%, 126.99 mW), with the own checks and the views, exit 0.
- The whole sign-off command on the earlier final layout (run
  `signoff_final`, 86 minutes, `--record`): every check but clocks passes.
- Clock-pin slew and port-register skew (the sign-off clocks check) on a
  layout of the committed flow: the ECO's clock repair on release_1's
  routed database gave a layout on which every item of the clocks check
  passes (run `signoff_clock_eco2`; by the flow's probes 52.0 ps worst
  clock-pin slew at TT, port registers within 31.3 ps of their mean at
  SS), and with it every other check of the command.
- The flow repeats from a clean clone: `make grt` in a fresh clone gave the
  final pass's tree repair line for line (run `chain_clean`,
  runs/chain_clean.rst).
- The testbench no longer relies on a case statement on a string, which
  Icarus Verilog 13 compiles wrongly (every run of the timed rate switch
  logged "VVP ERROR: %cmp/u operand width mismatch" and printed the wrong
  purpose).
- Own checks, each seen to fail on a bad input: the scan shift simulation
  (`tests/scan`), the scan rules in the floorplan check, the four-state
  reset simulation, the SLVT share, the clock-tree insertion and skew check
  (`scripts/check_clock`) and the rate switch.
  On the final layout the floorplan and scan check, the SLVT share (8.59%),
  the scan shift simulation (16 chains), the four-state reset simulation
  and their broken copies pass (run `release_2`).

- The four defects found after release 2.0, each with a unit test that
  fails on the release 2.0 RTL and passes on the head's (design review
  section 5): the stash mover under turnover (`tests/unit/turnover`: no
  rejection at one event every 28.1 core cycles on four seeds, stash peak
  2 to 3, against 2 to 24 rejections and a full stash on release 2.0), the
  register port's power-on (`tests/reset_sequence`: all 180 pairs keep
  R200, against 98 failing on the release 2.0 power-on), the reset copies
  (`tests/reset_copies`: five cases with each load group 0.1 ns late in
  turn pass at every offset, and every case fails on the release 2.0
  copies), and the reset inputs' constraints (the sdc, constrained and
  exceptions checks pass on a placed database of the head's RTL, run
  `pass3_trial`).
- A verdict of its own for each listed item (`scripts/verdict`, in the
  unit suite and in `make signoff`): a listed miss forgives only its
  figure, and made-up logs, sustained runs that lose a packet, a rate
  switch that loses one on the RTL and a clock check with an unclocked
  flop are each seen to fail while their items are listed.
  On the routed layout of run `release_3` the rate switch's lost-packet
  copy and the clock check's copy with a register clock pin outside the
  trees fail as they must, while the good runs' listed items are
  forgiven.

Open:

- Sign-off of the mended RTL. No layout of it is signed off, and
  release 2.0 (commit 275c861) stays the last signed-off layout. One
  `SIGNOFF_ARGS=--record make signoff` from a clean checkout of the head
  that runs to SIGNOFF PASS and passes every own check within
  signoff/pending closes this item. On the machine of run `release_6` the
  route took 132.5 minutes against release_5's 82 (on 14 threads against
  12), so that the run did not fit in one session there.
- Memory of the detailed-router stages on 47 GB without swap: the first
  route fits (38 GB at its highest, run `release_5`); the ECO's route and
  the last hold round's route in place were not measured to their end.
  The 4-gcell clips leave 82,052 violations after the first step and take
  the first route to 82 minutes on 12 threads, against 52 minutes with
  7-gcell clips in release_4. Larger clips (about 530 clips of 10 gcells
  make one batch a set) were not tried.
- Skew within core_clk: release_4's 108.9 ps at SS (85.4 ps at FF) is the
  listed miss, worse at SS than release 2.0's 102.1 ps. Cause, on a global
  route of the same flow (run `tree_tail`, runs/tree_tail.rst): each leaf
  driver's arrival follows its wire from the top node (221 to 355 um, 0.47
  ps per um), since the parents sit at their children's midpoints while
  the wire below the children differs by up to 106 um; the bottom-left
  quarter, where the count-balanced cuts span the macros, comes 25 to 56
  ps late from level 3 on; two gate clones with groups over 100 um wide
  hold the latest sinks; gated flops come about 12 ps after free ones. The
  ECO's clock-slew copies then make the earliest sinks earlier: 7.1 ps of
  release_4's spread at SS and 6.0 ps of release_5's and release_6's. On
  release_6's routed and extracted layout before the ECO (361.0 to 463.0
  ps at SS), the last 19.5 ps belong to a few drivers of the bottom-left
  quarter (two leaf buffers at x 100 um and gate clones at x 69 to 107
  um, y 15 to 98 um), and the earliest 7 ps to leaf buffers of free flops
  at x 83 to 148 um, y 154 to 226 um. Parents placed to
  balance the wire below them (trial `tree_dme`) left the spread on the
  global route at 89.0 ps against 89.9, and leaf groups split at a 60 um
  span (trial `tree_span60`, runs/tree_span60.rst) narrowed it on the tree
  stage's estimate (76.2 against 81.8 ps) but widened it on the global
  route (150.8 against 106.6 ps); neither is adopted. Not tried: node
  strength or delay chosen from the routed arrivals, and ECO clock copies
  held to the pre-edit earliest arrival.
- Clock insertion delay (DR-6, listed in signoff/pending): 463.7 ps at SS
  and 340.3 ps at FF in R400 (461.6 and 338.7 ps in R200) against 350 ps
  on release_4's layout, by `scripts/check_clock` with the sign-off
  parasitics (listed figure: release_2's 494.0 and 374.4 ps). About 80 ps
  lie ahead of the tree root at SS against the plan's 75 ps, and the tree
  below it has nine node levels and a leaf driver over a 125 um trunk.
  The clock-tree trials are recorded in runs/clock_tree_trials.rst and
  runs/tree_mends.rst.
- Rate-switch pulse limit (`rate_switch`, listed): every low pulse of
  steady R400 is shorter than half a pll_a period (426.7 ps): 421.6 ps at
  the switch output, 417.7 ps at the tree root and 405.2 ps at the latest
  ungated core sink at SS (414.8 ps at FF) on release_4's layout (listed
  figures: release_2's 400.2 and 410.2 ps at the latest sink), from the
  unequal rise and fall delays of the legs and the tree. The pulses beside
  both switches are whole, and all 94 packets match the reference model.
  A tree with matched rise and fall delays, or a duty-cycle budget in the
  specification, would be needed.
- Sustained reassembly at half line rate (RQ-1, RQ-2, listed): 3-piece
  1,514-byte datagrams and 130-byte fragments make the MAC backlog grow. A
  third attempt, streaming the completing piece, was reviewed and closes
  neither (design review section 4). Runs of a copy of the RTL with a
  deeper replay queue bounded the 3-piece case at depths 32 and 40 only,
  and no depth bounds four or more pieces (design review RQ-5); the RTL is
  unchanged.
- Hold margin: hold is met by 2.5 ps at FF on release_4's layout (1.7 ps on
  release_2's), so a chip
  that times the block flat must allow for the few ps that flat timing
  adds.
- Reset crossing (`reset_crossing`, listed): the crossing run of the
  clock and reset unit test (`make -C tests/clkctl crossing`, in the unit
  suite) makes core_rst_n and reg_rst_n cross at R200, 176 times at
  offsets from -0.5 to +0.5 ns. Where the two are low together for 1 ps
  to about 1.5 ns, the power-on forces the pll_a leg on, but rate_sel,
  which core_por resets synchronously, is still 1 at the first core_clk
  edge after the overlap, so the leg starts a switch away from pll_a and
  core_clk stops for 0.85 to 1.71 ns (70 of 176 crossings at seed 1). No
  short pulse comes outside reset, the legs are never on together, and
  the block ends in R400. The RTL leaves rate_sel as it is; the
  integration notes (section 5.2) forbid driving the two resets in
  opposite directions at one moment. The zero-delay simulation cannot show
  what a real OR gate makes of an overlap of a few ps.
- Weaknesses of the new tests: on the head's RTL every offset of
  `tests/reset_copies` ends one way (the registered copy acts one edge
  later), so the other outcome is checked only on the release copies; the
  bench transfers the first beat, the tlast beat and a cp event at the
  first edge of a reset in one case each (resets_r400 and resets_r200, one
  seed, multi-beat frames, no one-beat frame, and always half a period or
  more before the edge, so never inside the setup window); the turnover
  test's bound for the blocked entry is 14 events against the 6 that the
  RTL needs.
- Repeatability: the detailed placer mirrored one instance of 184,000
  otherwise in release_2 than in release_1 at the same thread count, so
  the flow repeats to within that, not bit for bit, and release_2's
  layout is not that of `clock_eco2`. Run release_3 repeated run
  pass3_flow's slack and cell figures from the tree to the ECO's first
  route step; of the detailed route's violation counts, one step's
  differed (13,855 against 11,911 recorded for pass3_flow).
- The swap round's session read setup at -1,065.27 ps after its hold
  swaps in run hold_fix, while a fresh session read the saved database
  at +4.14 ps; the stale figure's cause in the timer was not found, so
  the round's own last report is not to be trusted.

## Targets and results

The table lists the specification's targets against what has been
measured. Each figure names the run that made it; the runs are recorded in
[runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, beats | 100 cycles per 100 beats | 100 | bench test=workload |
| Throughput, packets | 200 cycles per 100 packets | 200 | bench test=workload |
| TEID table fill | 1,024 tunnels, no rejection | no rejection, stash peak 1 (13 under turnover) | bench test=cp |
| TEID table turnover | 1,024 tunnels, mean event gap of 25 core cycles, no rejection | no rejection, stash peak 2 to 3, at one event every 28.1 core cycles (four seeds) | tests/unit/turnover at commit 9c443c8 |
| Reassembly at half line rate | sustained | 2x1,514-byte held (37 beats of MAC backlog); 3x1,514 and 2x130 grow | bench test=frag, tests/sustained |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff mutants |
| Coverage | 90% lines and branches | met | signoff coverage |
| Setup slack, SS, R400, placed | at least -43 ps | -10.4 ps (ideal clocks) | full_first_place |
| Hold slack, FF, placed | report | -15.0 ps (ideal clocks, before hold repair) | full_first_place |
| Insertion delay, SS, R400 | 350 ps | 463.7 ps (340.3 ps at FF) on release_4's layout (head, not signed off); 494.0 ps (374.4 ps at FF) on the final layout; 490.3 ps (374.6 ps at FF) on the layout of clock_eco2; 507.7 ps (378.2 ps at FF) on release_1; 508.9 ps on eco_swap; 503.3 ps routed before the ECO; 483.7 ps with the builder's tree on route_reflow. Drawn tree on placement estimates: 466.7 ps (tree_drawn2) | release_2, clock_eco2 and release_1 (scripts/check_clock with their sign-off parasitics); eco_swap with signoff_swap; reflow_tree with signoff_tree; route_reflow; tree_drawn2 |
| Skew within core_clk, every mode | 80 ps | listed miss: 108.9 ps at SS and 85.4 ps at FF on release_4's layout (the last finished layout of the mended RTL, not signed off), worse at SS than the final layout's 102.1 ps at SS and 88.0 ps at FF. Cause (tree_tail): the drawn tree balances its node branches by wire from their midpoints, not by arrival, so the bottom-left quarter runs 25 to 56 ps late, two gate clones with groups over 100 um wide hold the latest sinks and gated flops come about 12 ps after free ones; the ECO's clock-slew copies then make the earliest sinks earlier (7.1 ps of release_4's spread at SS). Earlier layouts: 99.1 ps at SS and 88.5 ps at FF on the layout of clock_eco2; 118.1 ps at SS and 92.1 ps at FF on release_1; 118.3 and 94.2 ps on eco_swap; 112.8 and 89.1 ps routed before the ECO; 114.9 and 91.3 ps on route_reflow. On placement estimates the drawn tree read 71.5 and 57.2 ps (tree_drawn2) | release_4; tree_tail; release_2; clock_eco2; release_1; eco_swap with signoff_swap; reflow_tree with signoff_tree; route_reflow; tree_drawn2; scripts/check_clock |
| Clock-pin slew at TT (sign-off) | 60 ps | 52.7 ps on release_4's layout; 54.7 ps on the final layout, the clocks check passes; 127.4 ps at 366 of 41,770 pins on release_1 (130.7 ps at 384 on eco_swap); on placement estimates 44.5 ps with leaf groups of at most 45 um, ICGx8DC over 30 um and a node fan-out of 11 (163.3 ps for the default tree), which lost timing at global route; 51.3 ps worst, no pin over, with the first ECO clock repair on release_1's route (flow extraction, probe); with the second, 52.0 ps worst by the probe, and the sign-off clocks check passes | release_2; release_1; signoff_final; tree_gate; clock_eco; clock_eco2 with signoff_clock_eco2 |
| Port-register skew of pll_a in R400 (sign-off) | 42.7 ps | 26.7 ps on release_4's layout; 34.2 ps on the final layout, the clocks check passes; 56.9 ps at SS and 45.6 ps at TT (2 and 1 of 1,245 registers), 39.6 ps at FF on release_1; 58.6, 47.4 and 41.4 ps on eco_swap; with the first ECO clock repair 45.1 ps at SS (1 register, early), 33.8 ps at TT and 28.3 ps at FF by the flow's probe, which reads about 10% above sign-off; with the second 31.3, 27.9 and 26.5 ps by the probe, and the sign-off clocks check passes | release_2; release_1; signoff_final; clock_eco; clock_eco2 with signoff_clock_eco2 |
| Hold slack, FF, after the tree | report | -4.7 ps after 18,074 repair buffers and legalization (+5.0 ps before it); -7.6 ps after 1,201 in the second pass; +1.49 ps after 8,679 hold cells at scan inputs and 4,206 buffers in the third | full_first_cts, reflow_clock, reflow_tree |
| Setup slack, SS, R400, after the tree | report | -240.1 ps on two flow-only scan-input paths, -74 ps on 578 ingress endpoints | full_first_cts |
| Global-route overflow | none | 0, 31.8% of resources used (31.0% in the second pass, 33.8% in the third with M2 and M3 held back); hold -6.0 ps at FF after its repair there; in the third pass setup -28.6 ps and hold -24.4 ps at the stage's end | full_first_grt, reflow_clock, grt_hold, reflow_tree |
| Detailed route | no violation | final layout: none by the router's check after four steps (81.5 minutes on 12 threads) and again after the ECO's route from the guides (five steps, 59.4 minutes), and the sign-off routing check passes (release_2); release_1: none after five steps (80 minutes on 12 threads) and again after the ECO's route from the guides (four steps, 79 minutes), and the sign-off routing check passes (release_1); eco_swap: none after four steps (the ECO's second route, 107 minutes on 12 threads), and the sign-off routing check finds no rule violation, short or open; LVS passes and drc finds no marker. reflow_tree: four steps in 74.6 minutes. With the sparser rail cuts: six steps in 55.7 minutes on 12 threads, no violation. First layout: routing check 46 rule violations and 24 shorts | release_1; eco_tree, signoff_final, signoff_routing; reflow_tree; chain_clean; signoff_repair2_full |
| Setup slack on the layout | 0 | +10.1 ps R400 SS on release_4's layout; +4.1 ps R400 SS on the layout of the head's RTL (release_3); +4.7 ps R400 SS on the final layout; +7.8 ps R400 SS on the layout of clock_eco2; +9.5 ps R400 SS on release_1; +4.5 ps on eco_swap; -9.1 ps after the ECO's second route of eco_tree, -65.9 ps before the ECO (81 endpoints) | release_3; release_2; signoff_clock_eco2; release_1; signoff_final (as signoff_swap), signoff_eco, signoff_tree |
| Hold slack on the layout | 0 | +2.5 ps at FF on release_4's layout; **-9.25 ps** at FF in R400, R200 and shift on the layout of the head's RTL (release_3, 2 endpoints, sign-off fails); +1.7 ps at FF in R400, R200 and shift on the final layout; +2.3 ps on the layout of clock_eco2; +2.2 ps on release_1; +0.3 ps on eco_swap; before the ECO of eco_tree -24.9 ps FF in the rate modes and -52.6 ps FF in shift | release_3; release_2; signoff_clock_eco2; release_1; signoff_final (as signoff_swap), signoff_eco, signoff_tree |
| ECO on the routed database | setup and hold met | clock_eco2: 780 swaps, 5 slew buffers, 289 leaf and 4 port clock copies and 3,278 hold cells in R400, 795 hold cells in shift, the route from the guides (82.3 minutes) and 259 swaps: setup +7.79 ps and hold +2.26 ps on the flow's extraction; final layout: routed -60.4 ps and -24.6 ps, then 780 swaps, 5 slew buffers and 624 hold cells in R400 and 209 cells in shift, a second route from the guides and 53 swaps: setup +9.45 ps and hold +2.15 ps on the flow's extraction; eco_tree and eco_swap: 695 swaps, 4 buffers and 834 hold cells, a second route and 39 more swaps | clock_eco2; release_1; eco_tree, eco_swap, signoff_swap |
| Rate switch on the layout, timed | no core_clk pulse under half a pll_a period (426.7 ps), no lost or altered packet | 94 of 94 packets match at SS and FF; no short pulse beside either switch (432.3 ps at SS); release_4's layout: 405.2 ps at the latest ungated sink at SS and 414.8 ps at FF, 94 of 94 packets; steady R400 low pulses 421.7 ps at the switch output, 417.7 ps at the tree root and 400.2 ps at the latest ungated core sink at SS (426.0, 424.7, 410.2 ps at FF) on the final layout; 400.5 ps at the latest sink on the layout of clock_eco2 and 402.5 ps on release_1; within 0.5 ps of that on eco_swap and reflow_tree | release_2, rate_switch_eco2, release_1, rate_switch_swap, rate_switch_first |
| SLVT share | 32% of instances | 7.90% of 184,880 cells on release_4's layout; 8.59% of 184,212 cells on the final layout, 8.59% of 184,230 on the layout of clock_eco2, 8.58% of 180,697 on release_1 (fill, decap and taps excluded) | release_2; clock_eco2; release_1; scripts/check_slvt |
| Utilization at the start | 54% | 55% | full_first_place |
| Die area | 69,280 to 69,290 um2 (goal) | 69,285 um2 (299.430 x 231.390 um) | floorplan of every pass |
| Synthesized cells | 1.5 x 160,000 planned (size check) | 155,572, size check passes; 155,872 with arrays mapped by element; 157,254 with the lane copies kept | full_first_place, signoff size, reflow_clock, reflow_tree |
| Macro area | at least 11,235 um2 | 11,236 um2 (8 macros) | floorplan |

The bench, coverage and mutant figures are from commit a53c012 (clean-clone CI run, repeated on later commits, and by run `signoff_final`); the runs named full_first are the committed flow of commit 1e680f4 on the frozen RTL. Run `reflow_tree` is the flow of commits 7557c2d and 51fa091 from synthesis to GDS and `signoff_tree` its 17 sign-off checks (configuration of commit 5598460, runs/reflow_tree.rst). Run `eco_tree` is the ECO stage of commit 612325b on that route with the second route of commit e7ea67e, `signoff_eco` its sign-off checks (commit e7ea67e), `eco_swap` the swap round of commit 1009f75 with fill and GDS, and `signoff_swap` the sign-off checks of that final layout with `--record` (commit 1009f75, runs/eco_tree.rst). `rate_switch_first` is the timed rate switch of commit b08e568 on the layout of `reflow_tree` (runs/rate_switch_first.rst), `rate_switch_swap` the same on the final layout (commit 1009f75, runs/eco_tree.rst), and `views_first` the views of commit f786566 on the same layout (runs/views_first.rst). `signoff_final` is the whole sign-off command on the final layout with the configuration of commit ac56988 (runs/signoff_final.rst), `tree_span` the span-limited tree on one placement (same record), `v1_pitch` and `v1_base` the router-memory runs (runs/stage_times.rst), and `chain_clean` the stages from a clean clone at commits ac56988 and ef73330 (runs/chain_clean.rst). Run `release_2` is `SIGNOFF_ARGS=--record make signoff` from a clean checkout of commit 275c861, release 2.0 (runs/release_2.rst), and run `release_1` the same without `--record` at commit 229c060, release 1.0 (runs/release_1.rst), and `tree_gate` the tree options tried beside it on its placement (runs/tree_gate.rst). Run `clock_eco` is the ECO stage of commit 1fe45dc with its clock repairs on release_1's routed database and the stages after it, probed by the scripts of commit 63c45ba, and `signoff_clock_eco` the sign-off command's electrical check on its final layout (runs/clock_eco.rst). Run `clock_eco2` is the ECO stage of commit a36f35d with its clock repairs on the same database and the stages after it, probed by the scripts of commit 63c45ba, and `signoff_clock_eco2` the whole sign-off command on its final layout with the configuration of commit a36f35d, with the own checks of `scripts/signoff_checks` beside it; `rate_switch_eco2` is the timed rate switch of commit a064ab5 and its broken copy on that layout (runs/clock_eco2.rst). Earlier runs, the clock-tree trials and the earlier layouts are recorded in runs/. Run `release_4` is `SIGNOFF_ARGS=--record make signoff` from a clean checkout of commit 75586f2 (runs/release_4.rst), and the runs of the tree mends are recorded in runs/tree_mends.rst. The test command (`.ci/run` on a clean clone with an empty HOME) last passed on commit 75586f2, in 23.3 minutes (`unit: 31 passed, 0 failed`, beside run release_4), and before that on commit df88494, in 27.4 minutes (`unit: 31 passed, 0 failed`, with reset_crossing and the two sustained backlogs listed as misses, and the early checks passing on the CI placement); the commits after 75586f2 change documents and run records only. Run `release_3` is `SIGNOFF_ARGS=--record make signoff` from a clean checkout of commit c83a6fe, the head's RTL (runs/release_3.rst), and run `hold_fix` the swap round and last hold round of commits b9538a4 to 75f08bb on its route (same record). The turnover, reset-sequence and reset-copy figures above are from the unit suite of commit 897b38c, run `pass3_trial` is `make gds` of commit 63be588, and run `pass3_flow` the flow of commit 9093f98 from the tree on, on pass3_trial's placement.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog of the block, one module per file; `gfr.v` is the top |
| tb/ | Self-checking top-level testbench (`gfr_tb.sv`), run by `signoff` from design.json |
| tests/cases/ | Test inputs written by `gen_cases.py` (generated files, do not edit) |
| tests/unit/ | Unit testbenches of the front end, reassembler, TEID table (with the turnover test) and back end |
| tests/clkctl/ | Rate-switch pulse-width simulation of the clock control |
| tests/xcheck/ | Four-state reset simulation of the whole block |
| tests/scan/ | Scan shift simulation through every chain of a placed database (`make -f tests/scan/Makefile scan`) |
| tests/rate_switch/ | Timed gate-level rate switch on the final database at SS and FF (`make rate-switch`, `make rate-switch-bad`) |
| tests/sustained/ | Half-line-rate reassembly over long runs (two listed misses) |
| tests/reset_sequence/ | Core and register-port resets one after the other at R200, on the RTL and on the release 2.0 power-on (which must fail); the block-level bench parts it shares with tests/reset_copies |
| tests/reset_copies/ | Each reset copy reaching one group of its loads late, the reset's fall swept across a clock period, on the RTL and on the release 2.0 copies (which must fail) |
| model/ | Python reference model, and the Murphi models (`make model`) |
| constraints/ | SDC for R400, R200 and shift |
| flow/ | ORFS synthesis settings, the own Tcl stages (floorplan, grid, placement, clock trees, repair, routing, ECO, fill), the GDS script and the hand-off views (`views.mk`) |
| scripts/ | Floorplan and scan check, SLVT share, clock-tree check, cell count, `signoff_checks`, and `verdict`, which judges each listed item apart |
| signoff/ | Sign-off configuration and the specification's locked limits |
| runs/ | Table of runs, run records and the layout picture |
| doc/ | Specification, interface specification, integration notes, design review record |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d),
which judges the design; only its SIGNOFF PASS counts as signed off. It also
uses OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in
slang front end, Verilator, Icarus Verilog, KLayout and Python 3. `make model`
also needs Debian's `rumur` (`apt-get install rumur`).

The detailed-router stages preload the jemalloc allocator (Debian package
`libjemalloc2`, `/usr/lib/x86_64-linux-gnu/libjemalloc.so.2`; the make
variable `JEMALLOC` names another path) and stop if it is not loaded or if the
machine has less than 40 GB of memory and swap together
(`GFR_DRT_MEMORY_GB`). With the C library's allocator the router kept the
memory of its finished batches of clips, so the first route's first step
passed 42 GB (run `drt_alloc`, runs/drt_alloc.rst).

## Commands

The test command is `make ci`. It runs, in order:

1. `signoff run signoff/gfr.toml --only lock,design,bench,coverage,mutants`
   (the testbench's runs on the RTL, line and branch coverage, and the mutant bars);
2. `bash tests/run_unit.sh` (unit testbenches with their failing variants,
   the turnover, reset-sequence and reset-copy tests with their release
   copies, the rate-switch pulse-width check, the rate-switch testbench on
   the RTL with its failing copies, the four-state reset check and the
   made-up logs of `scripts/verdict`);
3. `flow/ci_flow.sh`: synthesis, floorplan, power grid and placement on eight
   threads, then `signoff run --early` on the placed database and the
   floorplan and scan target check.

`make signoff` builds the block from the checkout to GDS (`make gds`,
the ECO stage included) and then runs `scripts/signoff_checks`: the full
`signoff run signoff/gfr.toml`, with the floorplan and scan check, the SLVT
share, the scan shift simulation with its broken copies, the four-state
reset simulation and the hand-off views (`make views`, built and read
back) beside it, and the clock-tree check and the timed rate switch with
their failing copies (an unclocked flop, the pll_a gate without its latch,
a lost packet) on the command's parasitics as soon as the command's
parasitics check has a verdict. It fails on any check that fails, and on a
listed item's run that fails in anything but that item. From a clean checkout it took 345 minutes
on 15 cores with 47 GB of memory and a 48 GB swap file (run `release_2`):
4.6 hours of stages, two detailed routes of 81.5 and 59.4 minutes among
them, and 67 minutes of sign-off. The detailed routes hold up to 47.7 GB,
and the machine put up to 0.95 GB in swap beside them.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make cts`, `make grt`, `make route`, `make repair`, `make final`, `make gds` (one
database each under `build/flow/gfr/`), `make picture` and
`make picture-routed` (layout pictures), `make model` (Murphi models,
outside CI), `make check-slvt`, `make check-clock`, `make rate-switch` and
`make rate-switch-bad` (timed rate switch and its broken copy). `make views` writes the
hand-off views of the final layout into `build/flow/views` (GDS, abstract
LEF, netlists with and without physical cells, SPEF, a Liberty model of each
mode at SS, TT and FF, and the SDC of each mode) and reads each back
(runs/views_first.rst). `make route` takes
`GFR_DRT_STEPS` (detailed-route steps, 29 by default), `GFR_DRT_CLIP` (largest
clip size in gcells of the route and its repair, 4), `GFR_DRT_MINUTES` (no
step is started that would end past this budget, none by default) and
`GFR_DRT_MEMORY_GB` (40); `make grt`
runs the resizer's hold repair on global-route parasitics only with
`GFR_GRT_HOLD=1` (leaving `GFR_GRT_HOLD_SETUP_MARGIN`, 40 ps, of setup
slack), and repairs setup last to `GFR_GRT_SETUP_MARGIN` (20 ps); the
tree repair's hold repair leaves `GFR_TREE_HOLD_SETUP_MARGIN` (80 ps). `make repair` runs further
repair passes on the routed database into `6_1_repair.odb`, which the ECO
stage reads; `GFR_REPAIR_STEPS` (2, as in run `route_repair2`) and
`GFR_REPAIR_MINUTES` (none) bound it. `make eco` runs the ECO stage on the routed database: a round in R400
and one in shift into `6_2_eco_edit.odb`, the ECO's route into
`6_2_eco.odb`, and the swap round into `6_3_eco_swap.odb`, which fill
reads (runs/eco_tree.rst). The ECO's route clears every wire and routes
the block again from its guides. `GFR_ECO_ROUTE_KEEP=1` first tries to
keep the standing wires and route only the nets that lost theirs with the
router's incremental first step (`GFR_ROUTE_KEEP=1` in `flow/droute.tcl`),
falling back to the full route if that fails or leaves a violation; in run
`chain_clean` it stopped with DRT-1231 after 38 minutes
(runs/chain_clean.rst), so it is off by default. The router stages run on
`DRT_THREADS` (14), the others on `THREADS` (8). `SIGNOFF_ARGS=--record make
signoff` renews runs/signoff.csv. The tree stage's options `GFR_LEAF_SPAN_UM` (leaf
groups split by span, with ICGx8DC for groups over 30 um) and
`GFR_NODE_FANOUT` (10) are for trials; runs/tree_gate.rst gives why the
span limit is off. The ECO's R400 round repairs the clock on the route
(`GFR_ECO_CLOCK_SLEW`, 50 ps at TT; `GFR_ECO_CLOCK_SPAN`, 30 um;
`GFR_ECO_PORT_SKEW`, 36 ps at SS; `GFR_ECO_PORT_WINDOW`, 12 ps;
`GFR_ECO_PORT_COPY_DELAY`, 22.6 ps; `GFR_ECO_CLOCK_HOLD_MARGIN`, 10 ps);
`make eco GFR_ECO_CLOCK_REPAIR=0` leaves it out, as release 1.0 did
(runs/clock_eco2.rst). Between sign-off runs,
`scripts/probe_slack.tcl` reads one mode's setup and hold on a routed
stage, and `scripts/clock_ports.tcl` the port registers' clock spread at
one corner, each on the flow's extraction (usage in their headers).
