# sapote-nfe

sapote-nfe emulates one NV-DDR2/Toggle NAND flash channel for an
SSD-controller tester: four dies of two planes behind a NAND PHY, with page
data kept in tester DRAM and reached over a 64-bit AXI4 master. Each plane
has a 2 KiB SRAM window between DRAM and the NAND bus, a timing model
answers status polls and ready/busy, and an error injector flips bits on
the fill path at rates set per page type and read-retry offset. The block
is one flat level, `sapote_nfe`, in sky130hd at 80 MHz (ss, 1.60 V, 100 C),
built with OpenROAD-flow-scripts and our own Tcl hooks.

![Placement of sapote_nfe](doc/images/placement.png)

The picture is the placed design of run place-4 (eight SRAMs in three
columns, NAND logic west, AXI logic east, the centre slot for shared logic).

## Targets and results

The design is **not signed off**, and no full sign-off run has been made yet.
Bench and mutant figures come from commit a9097c8; layout figures come from the runs
that `runs/README.rst` lists, on the RTL that table names.

| target | limit | measured | from |
|---|---|---|---|
| setup and hold, three modes, ss and ff | no negative slack | placed, func, ideal clocks: core_clk +1.051 ns, nand_clk +2.463 ns, apb_clk +7.478 ns; hold +0.113 ns; shift and capture not yet timed for slack | place-5 |
| status byte after the last command or address cycle | at most 5 nand_clk cycles | 4 | bench, status run |
| data-out across two-plane cache reads | at least 1000 words per 1000 nand_clk cycles | 1000 | bench, workload run |
| clock skew, core_clk and nand_clk | at most 0.6 ns | 1.50 and 1.07 ns (own trunk, placement parasitics) | cts-trial-g |
| clock insertion, core_clk and nand_clk | at most 3.5 ns | 4.96 and 3.91 ns (own trunk, placement parasitics) | cts-trial-g |
| idle standard-cell power against full load | at most 14% | not measured | |
| clock controller pulses per capture request, none in shift | exactly 2, 0 | 2 and 0 in RTL (`make occ-sim`); netlist not yet | occ-sim |
| static IR drop per rail, 5 mW per SRAM | at most 3% | not measured | |
| starting utilization, outline | 45%, 1.5:1 | 45.07%, core 3131.2 x 2086.2 um (width/height 1.501), by `make floorplan-check` | place-5 |
| cells | about 36,000 planned, ceiling 108,000 for synthesis | 92,834 | place-5 |

## What is closed and what is open

Closed: the full-size RTL of every unit, the specification, interface and
review documents, the reference and Murphi models, the self-checking bench
(all twelve runs pass, 98.1% of lines and 96.8% of branches covered),
constraints for the three modes, and the flow through detailed placement
with its floorplan, pin, macro and grid scripts, with setup met at
placement in every domain.

Open (of these, only the mutants check runs in CI, and `tb/pending` lists
it; the rest wait for the first full sign-off run):

* Mutants: 24 of 30 caught against a bar of 26 (`tb/pending` lists the
  six survivors and why each survives); the control-logic draw passes.
* The clock trees miss skew and insertion, 1.50 and 4.96 ns on core_clk
  with our own trunk (`runs/clock_tree_trial.rst` gives the causes).
* Tie cells drive shared nets with up to 8.3 ns of slew on clock-gate test
  pins and SRAM inputs, which sign-off's electrical check will reject.
* A program cut short by FFh or a reset has already changed the columns
  drained to DRAM (the staging design is planned, not built).
* Scan chains are not stitched. A first route trial with stock settings
  did not clear global-routing overflow and was stopped
  (`runs/route_trial.rst`). No full sign-off run, power, IR drop or
  netlist simulation has been made.
* The cell count is 2.6 times the plan's estimate (see `runs/first_synthesis.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench, coverage and mutants checks, the model self-test, the clock controller pulse check and the four-state reset check with their failing cases, the flow through placement, every mode's constraints on the placed design, the floorplan target check and its failing case, and sign-off's early run |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make cts-trial` | the clock tree trial on the placed database |
| `make occ-sim` | the clock controllers' pulse count in RTL simulation |
| `make xcheck` | the four-state reset check in Icarus |
| `make model` | the Murphi models of the cache protocol and the window pipeline (needs the Debian package rumur; outside CI) |

`.ci/run` installs what it needs and calls `make test`.

The project needs these tools on the machine: the `signoff` command, which
is the project's sign-off (only its SIGNOFF PASS signs the design off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
read_slang), Verilator, Icarus Verilog, KLayout, Python 3.11 and the
sky130A PDK with its SRAM macros in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `sapote_nfe.sv`, types in `nfe_pkg.sv` |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/` | generated cases, the failing cases of our own checks, and their testbenches |
| `constraints/` | SDC per mode: `func`, `shift`, `capture` |
| `flow/` | ORFS settings and hook scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the runs table and a record of each run that decided something |
| `scripts/` | the CI driver, the floorplan target check, the pulse and reset checks |
