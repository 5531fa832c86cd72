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

![Placed gfr](runs/placed.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst) and the design review record in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL is frozen (doc/plan.rst, section 9.7)
with its outline fixed at a 295.110 x 227.070 um core and a die of
69,285 um2. The block is flat, so flat timing across a hierarchy does not
apply.

The full-size block has been built from the checkout through placement,
clock trees, repair and global routing with no overflow (run
`full_first`). Detailed routing did not finish: the router ran out of the
machine's 47 GB of memory on this die in every attempt (runs/full_first.rst).
So fill, the GDS and the full `signoff run signoff/gfr.toml` of the layout
in R400, R200 and shift have not been reached, and no sign-off figure of
the layout exists.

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
  and the own checks. Detailed routing has not finished on this machine
  (see Open), so fill, GDS and `make signoff` have not run end to end.
- Hold after the tree (run `full_first`): with the platform's hold cells
  HB1xp67 to HB4xp67 allowed and the repair called again while it gains,
  hold at FF closes (+5.0 ps after repair, -4.7 ps after legalization),
  where BUFx2 alone had stopped at -81.5 ps.
- Global route with no overflow (31.8% of resources) on the committed flow.
- The sign-off command's structure and crossings checks pass on the
  netlist: the reserved TUSER bits and the ignored control-plane and
  register bits are listed, and every crossing has its scheme (reset
  synchronizers, level synchronizers, Gray pointers, held data qualified by
  a synchronized toggle). gatesim passes all 22 runs on the synthesized and
  the clock-tree netlist; size, equiv, placement, macros and grid pass on the
  clock-tree database (runs named in runs/full_first.rst).
- Own checks, each seen to fail on a bad input: the scan shift simulation
  (`tests/scan`), the scan rules in the floorplan check, the four-state
  reset simulation, the SLVT share, and the clock-tree insertion and skew
  check (`scripts/check_clock`).

Open:

- Detailed routing, fill, GDS and the full sign-off run of the layout. The
  router holds a whole batch of workers in memory, each with a grid of every
  track of every layer over its clip and 2 um around it; on this die its
  first pass passed 49 GB with 4-gcell and with 3-gcell clips. The route
  script keeps the last attempt (3-gcell clips, the M8, M9 and Pad track
  grids left out).
- rtl (sign-off): the final netlist does not match the RTL in the proof.
  3,765 of 40,229 registers' next states differ, and 1,550 registers of the
  netlist have no partner (the reassembler's context arrays pc_start,
  pc_hdr and ctx_sum, the replay entry fields, and 11 flops that synthesis
  left unnamed). equiv (final against synthesized netlist) passes, and
  gatesim passes every bench run on both netlists. The cause is not found.
- Clock tree (DR-6, listed in signoff/pending): 542 ps insertion at SS
  against 350 ps, of which about 212 ps lie ahead of the tree root against
  the plan's 75 ps, and 149 ps of skew at SS (99.5 ps at FF) against 80 ps,
  by `scripts/check_clock` on the repaired tree of `cts_split`. The plan's
  split is corrected with the measured figures (section 8.2).
- Setup after hold repair: 578 endpoints of `u_ingress.skid_data` read
  -74 ps at SS after the tree, because hold buffers for the MAC inputs sit on
  a D pin that the internal path shares.
- The clock ports reach the scan muxes in u_clkctl unbuffered: up to 793 ps
  of slew at `u_clkctl.u_cp_mux.u_ao/A2` against 320 ps.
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
| Insertion delay, SS, R400 | 350 ps | 564.9 ps (late arrival, estimated parasitics; 386.3 ps at FF; R200 563.0, shift 490.9) | full_first_cts, scripts/check_clock |
| Skew within core_clk, every mode | 80 ps | 166.0 ps at SS, 117.6 ps at FF | full_first_cts, scripts/check_clock |
| Hold slack, FF, after the tree | report | -4.7 ps after 18,074 repair buffers and legalization (+5.0 ps before it) | full_first_cts |
| Setup slack, SS, R400, after the tree | report | -240.1 ps on two flow-only scan-input paths, -74 ps on 578 ingress endpoints | full_first_cts |
| Global-route overflow | none | 0, 31.8% of resources used | full_first_grt |
| Detailed route | no violation | not finished (out of memory in the first pass) | route_clip3 |
| SLVT share | 32% of instances | 10.79% of 186,062 cells (global route) | full_first_grt, scripts/check_slvt |
| Utilization at the start | 54% | 55% | full_first_place |
| Synthesized cells | 1.5 x 100,000 planned (size check) | 155,572, size check passes | full_first_place, signoff size |
| Macro area | at least 11,235 um2 | 11,236 um2 (8 macros) | floorplan |

The bench, coverage and mutant figures are from commit a53c012 (clean-clone CI run, repeated on commit 1e680f4); the runs named full_first are the committed flow of commit 1e680f4 on the frozen RTL (commit 0eb9180 and one later assertion change), and the earlier runs are recorded in runs/.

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
`GFR_DRT_STEPS` (detailed-route steps, 2 by default); global-route hold
repair runs only with `GFR_GRT_HOLD=1`. `SIGNOFF_ARGS=--record make
signoff` renews runs/signoff.csv.
