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

![Routed gfr, run route_full](runs/routed.png)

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
stopped by its time budget with 700 violations left, and the misses listed
below stand in signoff/pending with their figures.

Sign-off run of the layout (run `signoff_full`, the sign-off configuration
of commit 0660055 on the final database of `route_full`):

| Check | Result in `signoff_full` |
|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass |
| size, equiv, structure, placement, macros, grid | pass |
| power, ir, corners, parasitics, sdc, constrained, exceptions | pass |
| crossings | fail: one scan chain tail unnamed by its entry; passes with the entry widened (`--only crossings`, after the run) |
| rtl | listed miss (gfr:rtl) |
| slack, electrical, clocks | listed misses (gfr:slack, gfr:electrical, gfr:clocks) |
| drc, lvs | listed misses (gfr:drc, gfr:lvs) |
| routing | listed miss (gfr:routing): 229 rule violations and 53 shorts on the routed wires |
| antenna | not applicable: the kit has no antenna rules |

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
  `full_first` and `route_full`), but `make signoff` has not run as one
  command from a clean checkout.
- Detailed route to a saved database (run `route_full`): the router's own
  7-gcell schedule with swap behind memory, stopped by its time budget
  after three steps with 700 violations of its own check left. Signals use
  M2 to M7 only, M8 and M9 carry power only.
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

- Routing (gfr:routing, gfr:drc, gfr:lvs): the detailed route left 700
  violations of its own check (57 shorts); the sign-off routing check finds
  229 rule violations and 53 shorts on the routed wires. The sign-off deck
  finds 4 via spacing markers in the 144 of 720 windows it ran on, and the
  LVS trace finds 37 shorts, VDD and VSS to signal nets among them. The repair stage
  (`make repair`) found 668 violations at 30% of its first pass and was
  stopped at 40% to leave memory to the sign-off run; it has not finished.
- Slack (gfr:slack): setup -148.9 ps in R400 at SS (152 endpoints, the
  worst from scan_in[15]) and -24.6 ps at TT; R200 setup meets. Hold
  -21.3 ps at SS in the rate modes, -24.7 ps at FF (258 endpoints), and
  -74.6 ps at SS in shift. No repair has run on extracted parasitics.
- Electrical (gfr:electrical): 296 pins over the 320 ps slew limit at SS
  (31 at FF), worst at the clock muxes of u_clkctl, which the clock ports
  reach unbuffered (490.5 ps); 50 input ports meet logic with no buffer.
- Clocks (gfr:clocks): 51 clock pins over the 60 ps clock slew at TT, worst
  115.0 ps.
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
  database (runs/route_full.rst).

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
| Detailed route | no violation | 700 violations of the router's check (57 shorts); 4 deck markers, 37 LVS shorts | route_full, signoff_full |
| Setup slack on the layout | 0 | -148.9 ps R400 SS (152 endpoints), R200 met | signoff_full |
| Hold slack on the layout | 0 | -21.3 ps SS and -24.7 ps FF in R400 and R200, -74.6 ps SS in shift | signoff_full |
| SLVT share | 32% of instances | 10.79% of 186,062 cells (final database, fill excluded) | route_full, scripts/check_slvt |
| Utilization at the start | 54% | 55% | full_first_place |
| Synthesized cells | 1.5 x 100,000 planned (size check) | 155,572, size check passes | full_first_place, signoff size |
| Macro area | at least 11,235 um2 | 11,236 um2 (8 macros) | floorplan |

The bench, coverage and mutant figures are from commit a53c012 (clean-clone CI run, repeated on commit 1e680f4); the runs named full_first are the committed flow of commit 1e680f4 on the frozen RTL (commit 0eb9180 and one later assertion change), run `route_full` is the detailed route of commit 0083284 on that global route, with fill and GDS, and `signoff_full` the full sign-off run of its layout with the configuration of commit 0660055 (runs/route_full.rst); the earlier runs are recorded in runs/.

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
`make cts`, `make grt`, `make route`, `make final`, `make gds` (one
database each under `build/flow/gfr/`), `make picture` and
`make picture-routed` (layout pictures), `make model` (Murphi models,
outside CI), `make check-slvt`, `make check-clock`. `make route` takes
`GFR_DRT_STEPS` (detailed-route steps, 29 by default), `GFR_DRT_CLIP` (clip
size in gcells, 7), `GFR_DRT_MINUTES` (no step is started that would end
past this budget, none by default) and `GFR_DRT_MEMORY_GB` (90); global-route
hold repair runs only with `GFR_GRT_HOLD=1`. `make repair` runs further
repair passes on the routed database into `6_1_repair.odb`; it is not part of
the chain to the GDS and has not finished once. `SIGNOFF_ARGS=--record make
signoff` renews runs/signoff.csv.
