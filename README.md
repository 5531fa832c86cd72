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

![Routed gfr, run eco_swap](runs/routed.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst) and the design review record in
[doc/design_review.rst](doc/design_review.rst).
The notes for chip integration are in [doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. The RTL is frozen (doc/plan.rst, section 9.7)
with its outline fixed at a 295.110 x 227.070 um core and a die of
69,285 um2. The block is flat, so flat timing across a hierarchy does not
apply.

The final layout is that of run `eco_swap` (runs/eco_tree.rst): the third
pass of the flow from synthesis (run `reflow_tree`, with the core clock
tree drawn by the tree stage, runs/reflow_tree.rst), the ECO stage on its
routed database with a second detailed route from the guides (run
`eco_tree`), and a round of threshold-voltage swaps on that route (run
`eco_swap`), then fill and GDS. It is built by the committed chain of
commit 1009f75, whose stages ran one by one on saved databases, not as one
`make signoff`. It is the layout in build/ and the one that the
integration notes describe. The whole sign-off command read it with
`--record` (run `signoff_final`, runs/signoff_final.rst, configuration of
commit ac56988): SIGNOFF OPEN, with 27 checks passing, among them slack
(setup +4.5 ps in R400 at SS, hold +0.28 ps at FF in every mode),
electrical, routing (no rule violation, short or open), LVS, drc, the
constraint audits and goals, and only the clocks check open (listed as
gfr:clocks): 384 clock pins over the 60 ps slew limit at TT and two pll_a
port registers over the port skew limit. The own checks pass but for the
clock-tree check, whose insertion delay and skew are listed, and the rate
switch, whose pulse limit is listed.

The flow at the head of main is not the one that built the final layout.
After run `signoff_final` the grid stage got sparser M1-M2 rail cuts (for
the router's memory, run `v1_pitch`), and the router stages run on 12
threads; no layout from the head has been routed through the ECO yet. The
tree stage can also split leaf groups by span (`GFR_LEAF_SPAN_UM=30`, for
the clock slew), but that is off by default: run `chain_clean` built it
from a clean clone and the ECO's swaps left setup at -24.5 ps. The final
layout comes from the stages of commit 1009f75, run one by one on saved
databases (runs/eco_tree.rst).

The sign-off checks of the last three layouts are as follows. Run
`signoff_tree` read the layout of `reflow_tree` (configuration of commit
5598460) and run `signoff_eco` that of `eco_tree` (commit e7ea67e), each
with every layout check but the constraint audits; run `signoff_final` ran
the whole command on the final layout of `eco_swap` (commit ac56988).

| Check | `signoff_tree` (reflow_tree) | `signoff_eco` (eco_tree) | `signoff_final` (eco_swap, final, whole command) |
|---|---|---|---|
| lock, design, bench, coverage, mutants | in CI | in CI | pass |
| size, structure, placement, macros, grid | pass | pass | pass |
| equiv, rtl, gatesim (22 of 22 runs) | pass; rtl pairs every register (84 of 127,320 compare points on random cycles), so its row was removed | pass | pass |
| crossings | pass (14 of 14) | pass (14 of 14) | pass (14 of 14) |
| lvs, drc | pass; no deck marker in 144 windows | pass | pass |
| power, corners, parasitics | pass (125.36 mW) | pass | pass (125.39 mW) |
| ir | not run | pass (1.40% on VDD, 1.14% on VSS) | pass |
| slack | listed: setup -65.9 ps R400 SS (81 endpoints); hold -24.9 ps FF in R400 and R200, -52.6 ps FF in shift | listed: setup -9.1 ps R400 SS (2 endpoints, u_reasm.skid_full to out_data[332]); hold met in every mode and corner | pass: setup +4.5 ps R400 SS, hold +0.28 ps at FF |
| electrical | listed: 8 pins over the 320 ps slew limit at SS | listed: 3 pins over at SS, worst 347 ps | pass |
| routing | not run | stopped before it ended | pass: no rule violation, short or open (also run `signoff_routing`); the gfr:routing row is removed |
| sdc, constrained, exceptions | not run | not run | pass |
| clocks | not run | stopped before it ended | open (gfr:clocks): 130.7 ps of clock slew at TT against 60 ps (384 of 41,770 pins); pll_a port-register skew 58.6 ps at SS and 47.4 ps at TT against 42.7 ps (2 and 1 of 1,245 registers) |
| goals | not run | not run | pass |
| antenna | not applicable: the kit has no antenna rules | not applicable | not applicable |

Earlier layouts and their sign-off runs (`signoff_full`,
`signoff_repair2_full`, `signoff_reflow`) are recorded in runs/.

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
  inputs, global route with hold repair, detailed route, the ECO stage,
  fill and the KLayout GDS.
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
  fails the target (runs/views_first.rst). On the final layout the whole
  target took 818 seconds at six threads and every read-back passed (run
  `views_swap`, runs/eco_tree.rst).
- The timed gate-level rate switch (`make rate-switch`, run by `make
  signoff`): the final netlist with the SDF of SS or FF, traffic switched
  from R400 to R200 and back with a datagram held and a replay pending
  across the switches. All 94 packets match the reference model at both
  corners on the final layout (run `rate_switch_swap`), and its broken copy
  (the pll_a gate without its latch) fails (run `rate_switch_first`). Its
  pulse limit is missed (below).
- Extraction (`flow/extract.tcl`) fails when its SPEF is cut short (a 64 MB
  file system left 25,784 of 189,934 nets).
- The whole sign-off command on the final layout (run `signoff_final`, 86
  minutes, `--record`): every check but clocks passes, routing, the
  constraint audits and goals among them.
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
  On the final layout the floorplan and scan check, the SLVT share (8.59%)
  and the scan shift simulation (16 chains) pass.

Open:

- Clock insertion delay (DR-6, listed in signoff/pending): 508.9 ps at SS
  and 379.4 ps at FF in R400 on the final layout against 350 ps, by
  `scripts/check_clock` with the sign-off parasitics of `signoff_swap`
  (doc/plan.rst, section 8.2, gives every mode). Three drawn trees were
  tried and recorded (runs/clock_tree_trials.rst); the best is the flow's
  tree.
- Skew within core_clk (listed): 118.3 ps at SS and 94.2 ps at FF against
  80 ps. The latest sinks come 94 ps after the mean of 415.1 ps, and nodes
  of one level of the drawn tree drive unequal loads (24.9 against 15.9 fF
  on the worst setup path of `signoff_tree`), which the tree stage does not
  balance.
- Clocks (gfr:clocks, run `signoff_final`): 384 of 41,770 clock pins are
  over the 60 ps slew limit at TT (130.7 ps at worst), all on 37 leaf
  nets, 33 of them driven by stage-gate clones whose 14 to 24 flops spread
  over as much as 97 um: the tree stage split a gate's sinks by count only.
  The tree stage can also split them by span (`GFR_LEAF_SPAN_UM=30`, at
  most 30 um of half perimeter); on the same placement that took the worst TT slew on
  placement estimates from 161.8 to 55.5 ps, for 2.6 ps more insertion
  (run `tree_span`, runs/signoff_final.rst). Run `chain_clean` took it
  from a clean clone through detailed route and the ECO rounds
  (runs/chain_clean.rst): with 2,943 gate clones instead of 1,623, setup
  is worse after the tree (-49.4 ps) and at global route (-65.6 ps), and
  the ECO's threshold-voltage swaps leave -24.5 ps in R400 at SS (total
  -40.8 ps), so the span limit is off by default until that is solved;
  its route had not ended at landing. Two pll_a port registers (u_reasm.u_replay.queue_data[2][148]
  and one more) sit on a late branch, 58.6 ps after the mean of the port
  registers at SS against 42.7 ps; that is the listed skew.
- Rate-switch pulse limit (`rate_switch`, listed): every low pulse of steady R400 is shorter than half
  a pll_a period (426.7 ps): 421.7 ps at the switch output, 417.7 ps at the
  tree root and 402.2 ps at the latest core sink at SS (426.0, 424.7 and
  411.5 ps at FF), from the unequal rise and fall delays of the legs and the
  tree (run `rate_switch_swap` on the final layout, as `rate_switch_first`).
  The pulses beside both switches are whole (428.0 ps at FF), and all 94
  packets match the reference model. A tree with matched rise and fall
  delays, or a duty-cycle budget in the specification, would be needed.
- Sustained reassembly at half line rate (RQ-1, RQ-2, listed): 3-piece
  1,514-byte datagrams and 130-byte fragments make the MAC backlog grow. A
  third attempt, streaming the completing piece, was reviewed and closes
  neither (design review section 4). Runs of a copy of the RTL with a
  deeper replay queue bounded the 3-piece case at depths 32 and 40 only,
  and no depth bounds four or more pieces (design review RQ-5); the RTL is
  unchanged.
- `make signoff` has not run as one command from a clean checkout, and
  release 1.0 is not marked. Measured parts: the stages of run
  `chain_clean` from a clean clone (runs/chain_clean.rst), the whole
  sign-off command in 86 minutes (run `signoff_final`), with the views,
  the clock check and the rate switch now beside it, and a first
  detailed-route step of 17.5 minutes without swap once the rail cuts are
  sparser (run `v1_pitch`, runs/stage_times.rst).
- Hold margin: hold is met by 0.3 ps at FF on the final layout, so a chip
  that times the block flat must allow for the few ps that flat timing
  adds.
- The power-on reset of the rate switch is the OR of two reset ports in a
  plain gate. Resets that change in opposite directions at once could give
  a short low pulse; the specification defines power-on as both low
  together, and no test makes the two resets cross.

## Targets and results

The table lists the specification's targets against what has been
measured. Each figure names the run that made it; the runs are recorded in
[runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, beats | 100 cycles per 100 beats | 100 | bench test=workload |
| Throughput, packets | 200 cycles per 100 packets | 200 | bench test=workload |
| TEID table fill | 1,024 tunnels, no rejection | no rejection, stash peak 1 (13 under turnover) | bench test=cp |
| Reassembly at half line rate | sustained | 2x1,514-byte held (37 beats of MAC backlog); 3x1,514 and 2x130 grow | bench test=frag, tests/sustained |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff mutants |
| Coverage | 90% lines and branches | met | signoff coverage |
| Setup slack, SS, R400, placed | at least -43 ps | -10.4 ps (ideal clocks) | full_first_place |
| Hold slack, FF, placed | report | -15.0 ps (ideal clocks, before hold repair) | full_first_place |
| Insertion delay, SS, R400 | 350 ps | 508.9 ps (379.4 ps at FF) on the final layout; 503.3 ps routed before the ECO; 483.7 ps with the builder's tree on route_reflow. Drawn tree on placement estimates: 466.7 ps (tree_drawn2) | eco_swap with the signoff_swap parasitics; reflow_tree with signoff_tree; route_reflow; tree_drawn2; scripts/check_clock |
| Skew within core_clk, every mode | 80 ps | 118.3 ps at SS and 94.2 ps at FF on the final layout; 112.8 and 89.1 ps routed before the ECO; 114.9 and 91.3 ps on route_reflow. On placement estimates the drawn tree read 71.5 and 57.2 ps (tree_drawn2) | eco_swap with signoff_swap; reflow_tree with signoff_tree; route_reflow; tree_drawn2; scripts/check_clock |
| Clock-pin slew at TT (sign-off) | 60 ps | 130.7 ps at 384 of 41,770 pins on the final layout; 55.5 ps at worst on placement estimates with the span-limited leaf groups (161.8 ps without) | signoff_final; tree_span |
| Port-register skew of pll_a in R400 (sign-off) | 42.7 ps | 58.6 ps at SS and 47.4 ps at TT (2 and 1 of 1,245 registers), 41.4 ps at FF | signoff_final |
| Hold slack, FF, after the tree | report | -4.7 ps after 18,074 repair buffers and legalization (+5.0 ps before it); -7.6 ps after 1,201 in the second pass; +1.49 ps after 8,679 hold cells at scan inputs and 4,206 buffers in the third | full_first_cts, reflow_clock, reflow_tree |
| Setup slack, SS, R400, after the tree | report | -240.1 ps on two flow-only scan-input paths, -74 ps on 578 ingress endpoints | full_first_cts |
| Global-route overflow | none | 0, 31.8% of resources used (31.0% in the second pass, 33.8% in the third with M2 and M3 held back); hold -6.0 ps at FF after its repair there; in the third pass setup -28.6 ps and hold -24.4 ps at the stage's end | full_first_grt, reflow_clock, grt_hold, reflow_tree |
| Detailed route | no violation | final layout: none by the router's check after four steps (the ECO's second route, 107 minutes on 12 threads), and the sign-off routing check finds no rule violation, short or open; LVS passes and drc finds no marker. reflow_tree: four steps in 74.6 minutes. With the sparser rail cuts: six steps in 55.7 minutes on 12 threads, no violation. First layout: routing check 46 rule violations and 24 shorts | eco_tree, signoff_final, signoff_routing; reflow_tree; chain_clean; signoff_repair2_full |
| Setup slack on the layout | 0 | +4.5 ps R400 SS on the final layout; -9.1 ps after the ECO's second route, -65.9 ps before the ECO (81 endpoints) | signoff_final (as signoff_swap), signoff_eco, signoff_tree |
| Hold slack on the layout | 0 | +0.3 ps at FF in R400, R200 and shift on the final layout (met in every mode and corner after the ECO); before the ECO -24.9 ps FF in the rate modes and -52.6 ps FF in shift | signoff_final (as signoff_swap), signoff_eco, signoff_tree |
| ECO on the routed database | setup and hold met | 695 swaps, 4 buffers and 834 hold cells, then a second route and 39 more swaps: setup +4.5 ps, hold +0.3 ps, no slew violation | eco_tree, eco_swap, signoff_swap |
| Rate switch on the layout, timed | no core_clk pulse under half a pll_a period (426.7 ps), no lost or altered packet | 94 of 94 packets match at SS and FF; no short pulse beside either switch (432.3 ps at SS); steady R400 low pulses 421.7 ps at the switch output, 417.7 ps at the tree root and 402.2 ps at the latest core sink at SS (426.0, 424.7, 411.5 ps at FF), on the final layout as on reflow_tree | rate_switch_swap, rate_switch_first |
| SLVT share | 32% of instances | 8.59% of 180,711 cells on the final layout (fill, decap and taps excluded) | eco_swap; scripts/check_slvt |
| Utilization at the start | 54% | 55% | full_first_place |
| Die area | 69,280 to 69,290 um2 (goal) | 69,285 um2 (299.430 x 231.390 um) | floorplan of every pass |
| Synthesized cells | 1.5 x 160,000 planned (size check) | 155,572, size check passes; 155,872 with arrays mapped by element; 157,254 with the lane copies kept | full_first_place, signoff size, reflow_clock, reflow_tree |
| Macro area | at least 11,235 um2 | 11,236 um2 (8 macros) | floorplan |

The bench, coverage and mutant figures are from commit a53c012 (clean-clone CI run, repeated on later commits, and by run `signoff_final`); the runs named full_first are the committed flow of commit 1e680f4 on the frozen RTL. Run `reflow_tree` is the flow of commits 7557c2d and 51fa091 from synthesis to GDS and `signoff_tree` its 17 sign-off checks (configuration of commit 5598460, runs/reflow_tree.rst). Run `eco_tree` is the ECO stage of commit 612325b on that route with the second route of commit e7ea67e, `signoff_eco` its sign-off checks (commit e7ea67e), `eco_swap` the swap round of commit 1009f75 with fill and GDS, and `signoff_swap` the sign-off checks of that final layout with `--record` (commit 1009f75, runs/eco_tree.rst). `rate_switch_first` is the timed rate switch of commit b08e568 on the layout of `reflow_tree` (runs/rate_switch_first.rst), `rate_switch_swap` the same on the final layout (commit 1009f75, runs/eco_tree.rst), and `views_first` the views of commit f786566 on the same layout (runs/views_first.rst). `signoff_final` is the whole sign-off command on the final layout with the configuration of commit ac56988 (runs/signoff_final.rst), `tree_span` the span-limited tree on one placement (same record), `v1_pitch` and `v1_base` the router-memory runs (runs/stage_times.rst), and `chain_clean` the stages from a clean clone at commits ac56988 and ef73330 (runs/chain_clean.rst). Earlier runs, the clock-tree trials and the earlier layouts are recorded in runs/. The test command (`.ci/run` on a clean clone with an empty HOME) last passed on commit 980f365, in 26 minutes; the commits after it change flow options and records.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog of the block, one module per file; `gfr.v` is the top |
| tb/ | Self-checking top-level testbench (`gfr_tb.sv`), run by `signoff` from design.json |
| tests/cases/ | Test inputs written by `gen_cases.py` (generated files, do not edit) |
| tests/unit/ | Unit testbenches of the front end, reassembler, TEID table and back end |
| tests/clkctl/ | Rate-switch pulse-width simulation of the clock control |
| tests/xcheck/ | Four-state reset simulation of the whole block |
| tests/scan/ | Scan shift simulation through every chain of a placed database (`make -f tests/scan/Makefile scan`) |
| tests/rate_switch/ | Timed gate-level rate switch on the final database at SS and FF (`make rate-switch`, `make rate-switch-bad`) |
| tests/sustained/ | Half-line-rate reassembly over long runs (two listed misses) |
| model/ | Python reference model, and the Murphi models (`make model`) |
| constraints/ | SDC for R400, R200 and shift |
| flow/ | ORFS synthesis settings, the own Tcl stages (floorplan, grid, placement, clock trees, repair, routing, ECO, fill), the GDS script and the hand-off views (`views.mk`) |
| scripts/ | Floorplan and scan check, SLVT share, clock-tree check, cell count, `signoff_checks` |
| signoff/ | Sign-off configuration and the specification's locked limits |
| runs/ | Table of runs, run records and the layout picture |
| doc/ | Specification, interface specification, integration notes, design review record |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d),
which judges the design; only its SIGNOFF PASS counts as signed off. It also
uses OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in
slang front end, Verilator, Icarus Verilog, KLayout and Python 3. `make model`
also needs Debian's `rumur` (`apt-get install rumur`).

Detailed routing needs 90 GB of memory and swap together (run `route_full`
held 47.8 GB of memory and 27 GB of swap at its peak), and `flow/droute.tcl`
refuses to start with less. On a 48 GB machine, add a swap file on the build
disk before `make route`:

    fallocate -l 48G /var/cache/swapfile && chmod 600 /var/cache/swapfile
    mkswap /var/cache/swapfile && swapon /var/cache/swapfile

## Commands

The test command is `make ci`. It runs, in order:

1. `signoff run signoff/gfr.toml --only lock,design,bench,coverage,mutants`
   (the testbench's runs on the RTL, line and branch coverage, and the mutant bars);
2. `bash tests/run_unit.sh` (unit testbenches with their failing variants,
   the rate-switch pulse-width check and the four-state reset check);
3. `flow/ci_flow.sh`: synthesis, floorplan, power grid and placement on eight
   threads, then `signoff run --early` on the placed database and the
   floorplan and scan target check.

`make signoff` builds the block from the checkout to GDS (`make gds`,
the ECO stage included) and then runs `scripts/signoff_checks`: the full
`signoff run signoff/gfr.toml`, with the floorplan and scan check, the SLVT
share, the scan shift simulation with its broken copies, the four-state
reset simulation and the hand-off views (`make views`, built and read
back) beside it, and the clock-tree check and the timed rate switch with
its broken copy on the command's parasitics as soon as the command's
parasitics check has a verdict. It fails on any check that fails and is
not listed in signoff/pending.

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
`GFR_DRT_STEPS` (detailed-route steps, 29 by default), `GFR_DRT_CLIP` (clip
size in gcells, 7), `GFR_DRT_MINUTES` (no step is started that would end
past this budget, none by default) and `GFR_DRT_MEMORY_GB` (90); `make grt`
repairs hold on global-route parasitics unless `GFR_GRT_HOLD=0`. `make repair` runs further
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
`DRT_THREADS` (12), the others on `THREADS` (8). `SIGNOFF_ARGS=--record make
signoff` renews runs/signoff.csv.
