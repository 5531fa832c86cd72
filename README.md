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

![Routed gfr, run route_repair2](runs/routed.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst) and the design review record in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL is frozen (doc/plan.rst, section 9.7)
with its outline fixed at a 295.110 x 227.070 um core and a die of
69,285 um2. The block is flat, so flat timing across a hierarchy does not
apply.

The full-size block has been built from the checkout to a routed GDS (runs
`full_first` and `route_full`), and the full `signoff run signoff/gfr.toml`
has been run on that layout in R400, R200 and shift at SS, TT and FF. Its
verdict is SIGNOFF FAIL, because crossings failed on a scan chain tail that
its entry did not name (mended after the run); routing, drc, lvs, slack,
clocks, electrical and rtl fail and are listed. Detailed routing was
stopped by its time budget with 700 violations left.

The repair stage then took the route to 142 violations of the router's own
check (run `route_repair2`), and 14 of the sign-off checks were run on that
layout (run `signoff_repair2`, `--only`): drc now finds nothing in its
windows, LVS finds 17 shorts, and the scan port budgets of the constraints
take the worst setup at SS from -148.9 ps to -30.5 ps. The misses listed
below stand in signoff/pending with their figures. The full command has not
been run on the repaired layout.

Sign-off runs of the layout: `signoff_full` is the whole command (the
sign-off configuration of commit 0660055 on the final database of
`route_full`); `signoff_repair2` ran 14 checks by `--only` on the final
database of `route_repair2`, with the constraints and configuration of
commit f7872bb; crossings ran again after it with the scan tail entry
removed from signoff/gfr.toml (runs/route_repair2.rst):

| Check | `signoff_full` (route_full) | `signoff_repair2` (route_repair2) |
|---|---|---|
| lock, design, bench, coverage, mutants, gatesim, equiv | pass | not run (same netlist) |
| size, structure, placement, macros, grid | pass | pass |
| power, ir, corners, parasitics | pass | pass (137.6 mW, 1.62% drop) |
| sdc, constrained, exceptions | pass | not run (the placed database passes them in CI's `--early` run) |
| crossings | fail: a scan chain tail unnamed by its entry; passed with the entry widened | fail: that entry matched nothing once scan_out was timed against its own tree's clock; passes with the entry removed (`--only crossings`) |
| rtl | listed miss (gfr:rtl) | not run |
| slack | listed: setup -148.9 ps R400 SS | listed: setup -30.5 ps R400 SS; hold -24.6 ps FF, -74.6 ps SS in shift |
| electrical | listed: 296 pins over the slew limit, 50 ports unbuffered | listed: 300 pins, 50 ports |
| clocks | listed: 51 clock pins over 60 ps at TT | not run (same tree) |
| drc | listed: 4 via spacing markers | the deck finds nothing in its 144 windows; the row is removed |
| lvs | listed: 37 shorts | listed: 17 shorts |
| routing | listed: 229 rule violations and 53 shorts | not run (158 minutes in `signoff_full`); the router counts 142 violations, 27 shorts |
| antenna | not applicable: the kit has no antenna rules | not run |

Closed:

- Every unit of the plan in RTL at full size (REASM_CONTEXTS = 8), with the
  SRAMs, clock gates, the rate switch and the synchronizers behind wrappers
  and the scan ports declared. RTL freeze is declared, with the outline
  derived from 54% at 1.3:1 and fixed in the floorplan script.
- Specification, interface specification and design review record in doc/,
  with the reference model (model/) and two Murphi models (`make model`,
  12 of 12 runs pass, broken variants included).
- The self-checking testbench: all eleven runs pass on the RTL in
  `signoff run --only lock,design,bench,coverage,mutants`, with line and
  branch coverage (90%) and the mutant bars met, in CI.
- Constraints for R400, R200 and shift, with the resets into the
  synchronizers bounded as asynchronous inputs; `signoff run --early` on
  the placed database passes (placement, sdc, constrained, exceptions).
- The flow from synthesis through placement, scan (16 chains by placement
  order, one clock tree each, the unit reset copies included), clock trees,
  repair, global and detailed routing, fill and the KLayout GDS (`flow/`),
  and `make signoff`, which rebuilds the block and runs the sign-off command
  and the own checks. Each stage has run on the full block (runs
  `full_first`, `route_full` and `route_repair2`), but `make signoff` has
  not run as one command from a clean checkout.
- Detailed route to a saved database (run `route_full`): the router's own
  7-gcell schedule with swap behind memory, stopped by its time budget
  after three steps with 700 violations of its own check left. Signals use
  M2 to M7 only, M8 and M9 carry power only. The repair stage
  (`flow/drc_repair.tcl`, now in the chain before fill) took it to 142
  violations in two passes (run `route_repair2`, 107 minutes on 12
  threads).
- Scan port budgets: in R400 and R200 each chain's scan_in and scan_out are
  timed against the clock of the tree that the chain links (the SDC walks
  from the port to the chain's end flop), so the cp and reg chains are no
  longer timed as core paths (-148.9 ps before, on scan_in[15]).
- Sign-off drc on the repaired layout finds nothing in its 144 windows
  (run `signoff_repair2`); the gfr:drc row is removed.
- Hold after the tree (run `full_first`): with the platform's hold cells
  HB1xp67 to HB4xp67 allowed and the repair called again while it gains,
  hold at FF closes (+5.0 ps after repair, -4.7 ps after legalization),
  where BUFx2 alone had stopped at -81.5 ps.
- Global route with no overflow (31.8% of resources) on the committed flow.
- Sign-off checks that pass on the layout in run `signoff_full`: lock,
  design, bench, coverage, mutants, gatesim (22 of 22 runs on both
  netlists), size, equiv, structure, placement, macros, grid, power, ir,
  corners, parasitics, sdc, constrained and exceptions. crossings failed in
  that run on one scan chain tail that its entry did not name; with the
  entry widened, `signoff run --only crossings` passes on the same layout.
- Own checks, each seen to fail on a bad input: the scan shift simulation
  (`tests/scan`), the scan rules in the floorplan check, the four-state
  reset simulation, the SLVT share, and the clock-tree insertion and skew
  check (`scripts/check_clock`).

Open:

- Routing (gfr:routing, gfr:lvs): the repaired route has 142 violations of
  the router's own check (27 shorts), and the LVS trace finds 17 shorts,
  VDD and VSS to clock nets among them (run `signoff_repair2`). The
  sign-off routing check has not run on it (229 rule violations and 53
  shorts on the route of `route_full`).
- Slack (gfr:slack): setup -30.5 ps in R400 at SS (142 endpoints); R400 at
  TT and R200 meet. Hold -21.0 ps at SS, -19.1 ps at TT and -24.6 ps at FF
  (262 endpoints) in the rate modes, and -74.6 ps at SS in shift, where the
  cp tree's FIFO pointer meets its synchronizer on the core tree (run
  `signoff_repair2`).
- Electrical (gfr:electrical): 300 pins over the 320 ps slew limit at SS
  (31 at FF), worst at the select inputs of the u_clkctl clock muxes
  (490.4 ps from the scan_mode port, and the select inverters at the south
  edge); 50 ports meet a cell other than a buffer or an inverter.
- The ECO stage (`flow/eco.tcl`, `make eco`, outside the chain): on its own
  extraction of the repaired route it buffers those 50 ports, repairs all
  but 18 slew pins, and reaches +5.0 ps setup and hold in R400 with 196
  resized cells and 169 hold buffers (run `eco_first`). Routing its 3,938
  cleared and new nets, the router's first pass found 3,287,743 violations
  at 30% of the die. The cause: a database written in a session that ran
  `extract_parasitics` carries changed wires (the repaired route, only
  extracted and written again, shows 75,116 rule markers in a window that
  has 633). The extraction now runs in a process of its own
  (`flow/extract.tcl`); with it the same edits leave the window at 594
  markers (run `eco_second`), but no ECO database has been routed yet. Shift hold is
  not part of the ECO.
- Clocks (gfr:clocks): 51 clock pins over the 60 ps clock slew at TT, worst
  115.0 ps (run `signoff_full`, same tree). Splitting the leaf nets in the
  ECO moved SRAM clock pins late and took hold to -210 ps (run
  `eco_trial`).
- rtl (gfr:rtl): 3,758 of 40,225 registers' next states differ from the
  RTL in the proof. Synthesis reshapes the reassembler's arrays (pc_start,
  pc_hdr, ctx_sum, the replay entry fields) into wide rows inside `synth`,
  so those flops are named after rows that do not pair with the RTL's, and
  adds 11 unnamed copies of read-address registers. On the reassembler
  alone, `memory -nowiden -nordff` ahead of `synth` gave every array flop
  its RTL name; the full netlist has not been rebuilt with it. equiv and
  gatesim pass.
- Clock tree (DR-6, listed in signoff/pending): on the routed layout with
  the sign-off parasitics, 533.2 ps insertion at SS in R400 against 350 ps,
  of which 193.5 ps lie ahead of the tree root against the plan's 75 ps,
  and 164.8 ps of skew at SS (120.3 ps at FF) against 80 ps, by
  `scripts/check_clock`. The SRAMs are clocked about 70 ps ahead of the mean
  flop.
- Synthesis merges the per-lane select copies that the plan keeps for the
  512-bit fan-out (u_aligner.select_*, u_egress.truncate_lane,
  u_replay.t3_rot_lane, queue_step_lane), so one flop drives each group.
- Size against the estimate. The netlist holds about 155,600 cells, about
  three times the 50,000-instance estimate and above the 100,000-cell
  planned size; the sign-off size check (1.5 times) passes.
- Sustained reassembly rate. 3-piece 1,514-byte datagrams and 130-byte
  fragments make the MAC backlog grow (listed misses in signoff/pending,
  design review RQ-1 and RQ-2).
- The power-on reset of the rate switch is the OR of two reset ports in a
  plain gate. Resets that change in opposite directions at once could give
  a short low pulse; the specification defines power-on as both low
  together, and no test makes the two resets cross.
- Not yet measured on the layout: the rate-switch simulation on the routed
  database.
- `make signoff` has not run as one command from a clean checkout. The
  stages ran one by one on the saved databases, and the own checks of
  `scripts/signoff_checks` on the layout (floorplan and scan, SLVT, clock
  tree, scan shift with its broken copies) were run on their own after the
  floorplan check and the scan simulation had been mended for the routed
  database (runs/route_full.rst); on the layout of `route_repair2` the
  floorplan and scan check, the SLVT share and the scan shift simulation
  with its broken copies ran again and pass, and the clock-tree check did
  not run (runs/route_repair2.rst). By the stage times of runs `full_first`,
  `route_full` and `route_repair2`, the chain to the GDS takes more than
  six hours here and the full sign-off run took 158 minutes.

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
| Insertion delay, SS, R400 | 350 ps | 533.2 ps on the layout (365.5 ps at FF; R200 527.7, shift 460.0) | route_full, signoff_full parasitics, scripts/check_clock |
| Skew within core_clk, every mode | 80 ps | 164.8 ps at SS, 120.3 ps at FF on the layout | route_full, signoff_full parasitics, scripts/check_clock |
| Hold slack, FF, after the tree | report | -4.7 ps after 18,074 repair buffers and legalization (+5.0 ps before it) | full_first_cts |
| Setup slack, SS, R400, after the tree | report | -240.1 ps on two flow-only scan-input paths, -74 ps on 578 ingress endpoints | full_first_cts |
| Global-route overflow | none | 0, 31.8% of resources used | full_first_grt |
| Detailed route | no violation | 142 violations of the router's check (27 shorts); no deck marker in 144 windows, 17 LVS shorts | route_repair2, signoff_repair2 |
| Setup slack on the layout | 0 | -30.5 ps R400 SS (142 endpoints), R400 TT and R200 met | signoff_repair2 |
| Hold slack on the layout | 0 | -21.0 ps SS and -24.6 ps FF in R400 and R200, -74.6 ps SS in shift | signoff_repair2 |
| Setup and hold after the ECO edits | 0 | +5.0 ps and +5.0 ps in R400 on the flow's extraction, before the ECO's nets were routed | eco_first |
| SLVT share | 32% of instances | 10.79% of 186,062 cells (final database, fill excluded) | route_repair2, scripts/check_slvt |
| Utilization at the start | 54% | 55% | full_first_place |
| Synthesized cells | 1.5 x 100,000 planned (size check) | 155,572, size check passes | full_first_place, signoff size |
| Macro area | at least 11,235 um2 | 11,236 um2 (8 macros) | floorplan |

The bench, coverage and mutant figures are from commit a53c012 (clean-clone CI run, repeated on commit 1e680f4); the runs named full_first are the committed flow of commit 1e680f4 on the frozen RTL (commit 0eb9180 and one later assertion change), run `route_full` is the detailed route of commit 0083284 on that global route, with fill and GDS, and `signoff_full` the full sign-off run of its layout with the configuration of commit 0660055 (runs/route_full.rst). Run `route_repair2` is the repair stage of commit f7872bb (its passes, run from the script of commit 4b600d9 with the budget added) on that route, with fill and GDS, and `signoff_repair2` its 14 sign-off checks with the constraints of commit f7872bb (runs/route_repair2.rst); `eco_trial` and `eco_first` are earlier versions of the ECO stage and `eco_second` the stage as committed (runs/eco_first.rst). The earlier runs are recorded in runs/.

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
| tests/sustained/ | Half-line-rate reassembly over long runs (two listed misses) |
| model/ | Python reference model, and the Murphi models (`make model`) |
| constraints/ | SDC for R400, R200 and shift |
| flow/ | ORFS synthesis settings and the own Tcl stages (floorplan, grid, placement, clock trees, repair, routing, fill) and the GDS script |
| scripts/ | Floorplan and scan check, SLVT share, clock-tree check, cell count, `signoff_checks` |
| signoff/ | Sign-off configuration and the specification's locked limits |
| runs/ | Table of runs, run records and the layout picture |
| doc/ | Specification, interface specification, design review record |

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

`make signoff` builds the block from the checkout to GDS (`make gds`) and
then runs `scripts/signoff_checks`: the full `signoff run signoff/gfr.toml`,
the floorplan and scan check, the SLVT share, the clock-tree check on the
sign-off parasitics, the scan shift simulation with its broken copies, and
the four-state reset simulation. It fails on any check that fails and is
not listed in signoff/pending.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make cts`, `make grt`, `make route`, `make repair`, `make final`, `make gds` (one
database each under `build/flow/gfr/`), `make picture` and
`make picture-routed` (layout pictures), `make model` (Murphi models,
outside CI), `make check-slvt`, `make check-clock`. `make route` takes
`GFR_DRT_STEPS` (detailed-route steps, 29 by default), `GFR_DRT_CLIP` (clip
size in gcells, 7), `GFR_DRT_MINUTES` (no step is started that would end
past this budget, none by default) and `GFR_DRT_MEMORY_GB` (90); global-route
hold repair runs only with `GFR_GRT_HOLD=1`. `make repair` runs further
repair passes on the routed database into `6_1_repair.odb`, which the fill
stage reads; `GFR_REPAIR_STEPS` (20) and `GFR_REPAIR_MINUTES` (none) bound
it. `make eco` runs the timing and electrical ECO into `6_2_eco_edit.odb`
and routes its nets into `6_2_eco.odb`; it is outside the chain, since its
routing has not completed (runs/eco_first.rst). `SIGNOFF_ARGS=--record make
signoff` renews runs/signoff.csv.
