# sapote-nfe

sapote-nfe emulates one NV-DDR2/Toggle NAND flash channel for an
SSD-controller tester: four dies of two planes behind a NAND PHY, with page
data kept in tester DRAM and reached over a 64-bit AXI4 master. Each plane
has a 2 KiB SRAM window between DRAM and the NAND bus, a timing model
answers status polls and ready/busy, and an error injector flips bits on
the fill path at rates set per page type and read-retry offset. The block
is one flat level, `sapote_nfe`, in sky130hd at 80 MHz (ss, 1.60 V, 100 C),
built with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed layout of sapote_nfe, first full pass](doc/images/layout.png)

The picture is the routed layout of the first full pass (commit `e440b5c`):
eight SRAMs in three columns, NAND logic west, AXI logic east, shared logic
in the centre slot. The white crosses are detailed-routing violations,
most of them over the SRAMs, where only met5 can cross.

## Targets and results

The design is **not signed off**. The first full pass (commit `e440b5c`,
RTL unchanged since `5403bc7`) was taken from RTL to GDS with
`make finish` and judged by `signoff run` one group of checks at a time
(`build/so_part/`), not in one whole run, with the sign-off configuration
and bench of `cfbc1b7`. Its routing is far from clean, so most layout and
timing figures below describe an unfinished layout.

| target | limit | measured | from |
|---|---|---|---|
| setup and hold, three modes, ss and ff | no negative slack | func at ss: setup -6.04 ns (1,529 endpoints), hold -0.24 ns; func at ff: hold -0.23 ns; shift at ss: setup -8.21 ns, hold -3.14 ns; capture at ss: setup -8.21 ns | first full pass, sign-off timing |
| status byte after the last command or address cycle | at most 5 nand_clk cycles | 4 | bench, status run |
| data-out across two-plane cache reads | at least 1000 words per 1000 nand_clk cycles | 1000 | bench, workload run |
| clock skew, core_clk and nand_clk, port to flop | at most 0.6 ns | 2.83 and 1.60 ns at ss, 1.17 and 0.64 ns at ff | first full pass, `make clock-figures` |
| clock insertion, core_clk and nand_clk, port to flop | at most 3.5 ns | 7.46 and 4.73 ns at ss, 3.05 and 1.80 ns at ff | first full pass, `make clock-figures` |
| idle standard-cell power against full load | at most 14% | 37.0% (22.8 mW idle against 61.5 mW, tt, with the SPEF) | first full pass, `make idle-power` |
| clock controller pulses per capture request, none in shift | exactly 2, 0 | 2 and 0 in RTL (`make occ-sim`) and on the final netlist (`make occ-netlist`) | first full pass |
| static IR drop per rail, 5 mW per SRAM | at most 3% | 0.38% (6.9 mV), an estimate since it rests on the SRAM's typical model | first full pass, sign-off ir |
| scan shift through eight chains | every chain | 8 chains (2,305 flops at most), a pattern through all of them on the final netlist (`make scan-shift`) | first full pass |
| starting utilization, outline | 45%, 1.5:1 | 45.07%, core 3131.2 x 2086.2 um (width/height 1.501), by `make floorplan-check` | first full pass |
| routing | no violation | 78,697 violations by sign-off's checker, 1,988 antenna nets | first full pass |
| cells | about 36,000 planned, ceiling 108,000 for synthesis | 92,826 after synthesis | first full pass |

## What is closed and what is open

Closed: the full-size RTL of every unit, the specification, interface and
review documents, the reference and Murphi models, the self-checking bench
(all twelve runs pass, also on both netlists), coverage in CI (98.2% of
lines and 97.3% of branches at `cfbc1b7`), constraints for the three modes,
eight scan chains stitched by domain and location, the clock controller
pulses in RTL and on the netlist, our own clock trunks, and a flow that
runs from RTL to GDS with `make finish`. `make signoff` rebuilds the layout
from a clean checkout, runs sign-off and then each of our own scripts.

**RTL freeze** is declared at commit `7ad366c`. Later RTL changes need a
reason from a report, a review or a failing test, named in their commit
message.

Open, each with its figure in `signoff/pending` (our own scripts under keys
without a colon):

* Routing. Global routing leaves 91,285 units of overflow, nearly all over
  the SRAMs, which block met1 to met4 over a third of the die, and detailed
  routing was stopped after one repair round. The floorplan has to change
  (`runs/first_full_pass.rst` gives the plan: SRAM rows along the north and
  south edges, the logic in one band between them). Antenna repair was
  left out of this pass.
* Timing, slew and the clocks follow from the routing: setup -6.04 ns in
  func at ss, clock insertion 7.46 ns and skew 2.83 ns on core_clk.
  Besides, the core ends of the crossings sit in the west strip, 1.7 mm from
  the core_clk controller, and shift mode misses hold on the D inputs of
  synchroniser first stages and at `scan_out`, which is not yet understood.
* Idle power: 37.0% of full load against 14%. After the idle run's partial
  page read the NAND stream stays parked on a full data-out FIFO, its busy
  flag holds the nand_clk gate open, and the whole gated branch keeps
  clocking. The core free branch also drives many gate copies. The wake
  logic has to drop a stream that cannot move until the next read, which
  is an RTL change with this report as its reason.
* Crossings: the NAND log's pending flag was decoded from the log count in
  front of its synchroniser. The RTL now registers it (commit `7ad366c`),
  which has not yet been through layout.
* The `rtl` check: synthesis re-encoded the host engine's write state
  machine and merged a register into it, so 168 registers could not be
  matched to the RTL. The synthesised and final netlists are proved equal,
  and both pass the bench (24 of 24 gatesim runs from three random starts
  and from all ones). The next synthesis keeps state machines as written.
* DRC and LVS: sign-off's deck runs were started on the pass's GDS and
  were stopped unfinished after 37 minutes, so they have no result yet.
* Mutants: 25 of 30 caught against a bar of 26; the five survivors change
  no function at the ports (`signoff/pending` gives each reason).
* Sign-off ran one group of checks at a time on the first pass, not as one
  whole run, and `runs/signoff.csv` has not been recorded yet.
* A program cut short by FFh or a reset has already changed the columns
  drained to DRAM (the staging design is planned, not built).
* The cell count is 2.6 times the plan's estimate (`runs/first_synthesis.rst`),
  and the architecture changes made for the review's findings have had no
  independent review.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench, coverage and mutants checks, the model self-test, the clock controller pulse check and the four-state reset check with their failing cases, the flow through placement, every mode's constraints on the placed design, the floorplan target check and its failing case, and sign-off's early run |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make finish` | the rest of the flow: clock trees, routing, fill, the final database, netlist, SPEF and GDS |
| `make signoff` | the GDS from a clean build, `signoff run` on it, then every own check below in turn (hours; logs in `build/signoff_all`) |
| `make scan-shift`, `make scan-shift-case` | a pattern through all eight scan chains of the final netlist in Icarus, and two damaged netlists that must fail |
| `make occ-netlist`, `make occ-netlist-case` | the clock controllers' pulse count on the final netlist, and a damaged netlist that must fail |
| `make clock-figures`, `make clock-figures-case` | insertion, skew and clock-tree slew port to flop at each corner and mode, and a damaged tree that must fail |
| `make idle-power` | standard-cell power of the idle run against the workload run on the final netlist |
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
| `scripts/` | the CI driver, `make signoff`'s driver, and our own checks: floorplan targets, pulses, resets, scan shift, clock figures, idle power |
