# sapote-nfe

sapote-nfe emulates one NV-DDR2/Toggle NAND flash channel for an
SSD-controller tester: four dies of two planes behind a NAND PHY, with page
data kept in tester DRAM and reached over a 64-bit AXI4 master. Each plane
has a 2 KiB SRAM window between DRAM and the NAND bus, a timing model
answers status polls and ready/busy, program data is staged in DRAM and
reaches its row only after the confirm, and an error injector flips bits on
the fill path at rates set per page type and read-retry offset. The block
is one flat level, `sapote_nfe`, in sky130hd at 80 MHz (ss, 1.60 V, 100 C),
built with OpenROAD-flow-scripts and our own Tcl hooks.

This commit is release 1.0 (`doc/release.rst`). Its closing run is the
fourth full pass (`runs/fourth_full_pass.rst`). The design is **not signed
off**: the run with the release bars ended in SIGNOFF FAIL (21 checks
passed; rtl, routing, antenna, lvs, slack, clocks, electrical and record
failed), and the misses are listed below and in `signoff/pending`. The
hand-off views were written and each read back (`make handoff`: HANDOFF
PASS).

![Final layout of sapote_nfe, fourth full pass](doc/images/layout.png)

The picture is the final layout of the fourth full pass: eight SRAMs in
two rows along the south and north edges with their read ports facing the
logic band between them, the NAND PHY pins on the west edge, the AXI pins
on the east edge, and the APB, clock and test pins entering through the
gaps of the south row. It was drawn from the final DEF by
`flow/placement_image.py`.

## Targets and results

The figures come from the fourth full pass: `make signoff` in a clean
clone at `93485ab`, brought forward before the stages that later commits
touched, with the repair stage of `bde203a` (`runs/fourth_full_pass.rst`).
The layout's RTL, constraints and flow are those of every later commit.
Sign-off's verdicts are those of `signoff run --release` on the final GDS.
The `--record` run beside it was stopped by the kernel's out-of-memory
killer after ten checks and started again, and had not finished when this
commit was made, so `runs/signoff.csv` still holds the second pass's
figures (see the runs record).

| target | limit | measured | from |
|---|---|---|---|
| setup and hold, func, shift and capture at ss, tt and ff | no negative slack | setup -0.567 ns at ss in func and capture on 12 endpoints (window SRAM inputs and clock gates); every other mode, corner and hold check passes (58 of 60 items) | sign-off slack (FAIL) |
| status byte after the last command or address cycle | at most 5 nand_clk cycles | 4 | sign-off bench (PASS, 18 of 18) |
| data-out across two-plane cache reads | at least 1000 words per 1000 nand_clk cycles | 1000 | sign-off bench |
| clock insertion, core_clk and nand_clk, port to flop | at most 3.5 ns | 4.70 and 3.63 ns at ss, 1.74 and 1.35 ns at ff | `make clock-figures` (FAIL) |
| clock skew, core_clk and nand_clk, port to flop | at most 0.6 ns | 1.92 and 1.01 ns at ss, 0.68 and 0.36 ns at ff | `make clock-figures` (FAIL) |
| clock-tree slew | at most 0.5 ns | 1.09 ns at ss, at an antenna diode on a core_clk net | `make clock-figures` (FAIL) |
| idle standard-cell power against full load | at most 14% | 17.6% (8.458 mW idle against 48.100 mW, tt, with the SPEF); two thirds of the idle figure is the free branches' clock trees | `make idle-power` (FAIL) |
| clock controller pulses per capture request, none in shift | exactly 2, 0 | 2 and 0 in RTL and on the final netlist | `make occ-sim`, `make occ-netlist` (PASS) |
| scan shift through eight chains | every chain | SCAN PASS on the final netlist, 19,206 scan flops, 2,905 shift cycles, resets held through shift and capture | `make scan-shift` (PASS) |
| outline | die at most 6,650,000 um2 | 3153.115 x 2108.85 um, 6,649,447 um2; starting utilization 47.14% | `make floorplan-check` (PASS) |
| cells | ceiling 108,000, buffers and ties aside | 106,072 in synthesis with them | sign-off size (PASS) |
| routing | every net routed, no violation | every signal net has wires (`make routed-check`), 0 violations after the repair stage's reroute | flow, own check |
| antennas | no violation | 9 nets | sign-off antenna (FAIL) |
| hand-off views | each read back | GDS, LEF, nine Liberty models, netlists, three SPEF and three SDC read back | `make handoff` (PASS) |

The run with the release bars passed design, size, structure, crossings,
equiv, placement, bench (18 of 18), coverage, mutants, power, DRC, grid,
corners, IR drop (0.32% static drop), parasitics, macros, gatesim (24 of
24), sdc, constrained, exceptions and goals. Routing and LVS pass every
check and fail one item each, because the pending list of the third pass
still held a row for them that no longer fails (this commit removes both).
Record fails because `runs/signoff.csv` still holds the second pass's
figures. Antenna fails on 9 nets, slack on the setup above, and
electrical on 2,665 slew and 83 capacitance misses at ss. Clocks fails on
core_clk port registers spread 0.517 ns from their mean (limit 0.5, 3 of
477) and on the controllers' pulse-generator flops, which the clock pins
drive with no tree between. The rtl check (final netlist against the RTL)
failed on 3,263 registers and the SRAMs' csb0 inputs. Run on its own on the
same layout, it passes (7 of 7 items, 859 s). The release run shared the
machine with the record run and our own checks, and memory ran out while the
check was proving, so `make signoff` now runs the two sign-off runs one
after the other.

Our own scripts in the same run: every signal net routed and its failing
case, scan shift, the four-state reset check, the controller pulses in RTL
and on the netlist, the root clock gate checks, the floorplan check, the
hand-off read-back and each of their failing cases pass. Clock figures
fail with the figures above. Idle power fails with the figure above.

## What is closed and what is open

Closed: the full-size RTL of every unit with program staging, the
specification, interface and review documents, the reference and Murphi
models, the self-checking bench (twelve runs, which pass on RTL and on both
netlists), coverage and mutants in CI, constraints for the three modes,
eight scan chains stitched by domain and location, the clock controllers,
and a flow that runs from RTL through a repair stage in every mode to a GDS
in which every net is routed. The outline is fixed at 6,649,447 um2 and
given to the flow in microns. `make signoff` rebuilds the layout from a
clean checkout, runs the whole sign-off, its release bars and each of our
own scripts, and writes the hand-off views, each read back once
(`make handoff`). LVS passes its ten checks on this layout, and the
layout's bounding box equals the outline.

**RTL freeze** was declared at commit `7ad366c`. Four RTL changes came
after it, each with its reason in the commit message: `0b87560` (idle
power report and two failing bench checks from closed clock gates),
`ed5724b` (the review of that change, rows C1 to C5), `a67fe51` (program
staging, design review S1, and rows G1 to G5 and M1 to M5) and `4a8b8e0`
(design review D7, a failing bench case). The RTL was frozen at `4a8b8e0`.
After release 1.0, design review L1 to L8 of the program path (one segment
list per window and the job slots) changed the decoder, the windows, the
page cache, the plane timers and the host engine, one fault per commit.
The bench run `program_cuts` holds a case for each of L1 to L7. The cases
of L1 to L4 and L6 fail on the release's RTL and pass now, and L5 (a
third segment under a 10 us `WREADY` hold) and L7 (the gap before an
`85h` with no data-in) are limits stated in the interface document. The
layout and the figures above were made before these changes.

Open, each with its figure in `signoff/pending` where sign-off measured
it (our own scripts under keys without a colon):

* **Setup at ss after the repair stage's reroute**: func and capture miss
  by 0.567 ns on 12 endpoints in the windows (SRAM write pins and window
  clock gates). The mode sessions size the buffers of nets without wires
  from wire-load models, and once routed, 194 `clkbuf_1` cells drive up
  to 0.23 pF. A second repair session on the rerouted database brought
  func at ss to +0.048 ns by its own estimate, before a reroute that was
  not finished. A second repair round with its own reroute is the fix.
* Clock trees, after the third structure (`runs/clock_tree_third.rst`):
  core_clk 4.70 ns of insertion and 1.92 ns of skew at ss, nand_clk 3.63
  and 1.01 ns, against 3.5 and 0.6 ns, and 1.09 ns of slew at ss at an
  antenna diode on a core_clk net. The repair stage's antenna rounds hang
  diodes on clock nets (636 diode pins on core_clk), which slowed core_clk
  from the third pass's 4.38 and 1.65 ns. The limit stays unmet after three
  well-founded attempts. A fixed-geometry H-tree with stage loads near
  0.12 pF, and clock nets kept out of antenna repair, are the next steps.
* Antennas: 9 nets after the repair stage's two rounds (168, then 48,
  then 9).
* **The rtl check fails** on 3,263 of 19,175 registers (most of them the
  windows' segment-list and position registers and the injector's lanes)
  and on the SRAMs' csb0 inputs, while the final netlist equals synthesis
  (equiv) and passes the gate-level runs. It passed on the second pass's
  RTL, before program staging. Not traced.
* Clocks: core_clk port registers spread 0.517 ns from their mean at ss
  (limit 0.5), and the clock pins drive the controllers' pulse-generator
  flops with no tree between.
* Electrical: 2,665 pins over the slew limit and 83 over their
  capacitance limit at ss, nearly all on the nets of the `clkbuf_1` wire
  buffers of the setup item above and their diodes.
* The record run of the fourth pass had not finished when this commit was
  made, so `runs/signoff.csv` holds the second pass's figures.
* Idle power: 17.6% against 14% (8.458 mW idle, 48.100 mW under the
  workload, tt). The free branches' clock trees (331 cells, padded to the
  gated branches' insertion) take two thirds of the idle figure. In the
  third pass's layout they spread over about 840 x 1,420 um for nand_clk
  and 1,580 x 1,440 um for core_clk. Gating the free branches' subtrees
  near their roots, keeping free-branch logic near the controller, or
  moving the 501 registers clocked on every edge behind load-enable gates
  is the fix, and none is built.
* The cell count is 2.8 times the plan's estimate (`runs/first_synthesis.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench, coverage and mutants checks, the model self-test, the clock controller pulse check, the four-state reset check and the root clock gate checks with their failing cases, the flow through placement, every mode's constraints on the placed design, the floorplan target check and its failing case, and sign-off's early run |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make finish` | the rest of the flow: clock trees, routing, the repair stage, the final database, netlist, SPEF and GDS |
| `make repair` | the repair stage on the routed database: design rules, setup and hold in func, shift and capture in turn, an incremental reroute with antenna repair, and every mode's figures at ss and ff |
| `make signoff` | the GDS from a clean build, then `signoff run --record` and `signoff run --release` on it beside every own check below and the hand-off views (hours; logs in `build/signoff_all`) |
| `make scan-shift`, `make scan-shift-case` | a pattern through all eight scan chains of the final netlist in Icarus, and two damaged netlists that must fail |
| `make occ-netlist`, `make occ-netlist-case` | the clock controllers' pulse count on the final netlist, and a damaged netlist that must fail |
| `make clock-figures`, `make clock-figures-case` | insertion, skew and clock-tree slew port to flop at each corner and mode, and a damaged tree that must fail |
| `make idle-power` | standard-cell power of the idle run against the workload run on the final netlist, and its split by branch and cell class |
| `make gate-checks`, `make gate-checks-case` | the root clock gates held to the idle-enable rules in the bench's gating and reset runs, and two faulty copies of the RTL that must fail |
| `make handoff`, `make handoff-case` | GDS, LEF, Liberty per mode and corner, netlists with and without supply pins, SPEF per corner, one SDC per mode and a manifest in `build/handoff`, each read back once; and damaged views that the read-back must reject |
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
