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

![Placed gfr](runs/gfr_placed.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst) and the design review record in
[doc/design_review.rst](doc/design_review.rst).

## Status

FIGURES_AND_STATUS

## Targets and results

RESULTS_TABLE

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog of the block, one module per file; `gfr.v` is the top |
| tb/ | Self-checking top-level testbench (`gfr_tb.sv`), run by `signoff` from design.json |
| tests/cases/ | Test inputs written by `gen_cases.py` (generated files, do not edit) |
| tests/unit/ | Unit testbenches of the front end, reassembler, TEID table and back end |
| tests/clkctl/ | Rate-switch pulse-width simulation of the clock control |
| tests/xcheck/ | Four-state reset simulation of the whole block |
| model/ | Python reference model, and the Murphi models (`make model`) |
| constraints/ | SDC for R400, R200 and shift |
| flow/ | ORFS synthesis settings and the own Tcl stages (floorplan, grid, placement, clock tree trial) |
| scripts/ | Floorplan and scan target check, SLVT share, cell count |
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

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make cts` (one database each under `build/flow/gfr/`), `make model`
(Murphi models, outside CI), `make check-slvt`.
