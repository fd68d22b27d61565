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

Release 1.0 is prepared (`doc/release.rst`), but its closing run had not
finished its sign-off when this commit was made and its layout has 323
unrouted nets, so it is not released. The design is **not signed off**.

![Routed layout of sapote_nfe, third full pass](doc/images/layout.png)

The picture is the routed layout of the third full pass, the closing run
of this release: eight SRAMs in two rows along the south and north edges
with their read ports facing the logic band between them, the NAND PHY
pins on the west edge, the AXI pins on the east edge, and the APB, clock
and test pins entering through the gaps of the south row. It was drawn
from the final DEF by `flow/placement_image.py`.

## Targets and results

The figures come from the third full pass (`runs/third_full_pass.rst`):
`make signoff` in a clean clone at `f9ab1b2`, brought forward to
`a5dd603` (testbench only) before the sign-off step, and to `501f1f8`
(the repair stage's unusable cells) after its first attempt stopped in the
final report, from which the repair stage and everything after it were
rebuilt. The layout's RTL, constraints and flow are those of every later
commit. The whole `signoff run --record` of that pass was still running
when this commit was made; the checks it had finished are given below with
their verdicts, and the rest are marked as not finished.

| target | limit | measured | from |
|---|---|---|---|
| setup and hold, func, shift and capture at ss and ff | no negative slack | the repair stage's own report after the reroute: setup +0.075 ns (func, capture) and +5.725 ns (shift) at ss, hold +0.059 ns (capture) at ff, with the 323 unrouted nets below estimated; sign-off's slack check not finished | `make repair` report |
| status byte after the last command or address cycle | at most 5 nand_clk cycles | 4 | sign-off bench (PASS, 18 of 18) |
| data-out across two-plane cache reads | at least 1000 words per 1000 nand_clk cycles | 1000 | sign-off bench |
| clock insertion, core_clk and nand_clk, port to flop | at most 3.5 ns | 4.38 and 3.63 ns at ss, 1.68 and 1.38 ns at ff | `make clock-figures` (FAIL) |
| clock skew, core_clk and nand_clk, port to flop | at most 0.6 ns | 1.65 and 1.07 ns at ss, 0.64 and 0.42 ns at ff | `make clock-figures` (FAIL) |
| clock-tree slew | at most 0.5 ns | 0.73 ns at ss at one first-level core_clk node | `make clock-figures` |
| idle standard-cell power against full load | at most 14% | 17.3% (8.278 mW idle against 47.900 mW, tt, with the SPEF); two thirds of the idle figure is the free branches' clock trees | `make idle-power` (FAIL), run by hand on the pass's netlist beside the sequence |
| clock controller pulses per capture request, none in shift | exactly 2, 0 | 2 and 0 in RTL and on the final netlist (OCC PASS) | `make occ-sim`, `make occ-netlist` |
| scan shift through eight chains | every chain | SCAN PASS on the final netlist, resets held through shift and capture, and the case with a reset pulse fails as it must | `make scan-shift` |
| outline | die at most 6,650,000 um2 | 3153.115 x 2108.85 um, 6,649,450 um2; starting utilization 47.16% | `make floorplan-check` on the pass's placement |
| antennas | no violation | 5 nets (90 after the repair stage's reroute, 32 after one round) | sign-off antenna (OPEN) |
| cells | ceiling 108,000, buffers and ties aside | 101,033 in synthesis without them (105,910 with them) | flow synthesis |
| routing | no violation, every net routed | the router reported 0 violations after the repair stage's reroute, but 323 nets of cells that the stage added (hold, slew and SRAM pin buffers) were left without wires | `make handoff` read-back, and a net count on the final database |

Sign-off had passed design (14 of 14), size, structure, bench (18 of 18),
equiv, crossings (11 of 11, with the corrected configuration), coverage
(98.3% of lines, 97.6% of branches by the design's own bench), placement
and grid when this commit was made, and antenna was open with the 5 nets
above. Mutants, gatesim, routing, power, IR drop, DRC, LVS, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and
goals had not finished, and neither had the run with the release bars
(`signoff run --release`). The mutant check passed on the same RTL and
testbench in its own run (`--only mutants`: 26 of 30 and 17 of 20).

Our own scripts in the same run: scan shift, the controller pulses in RTL
and on the netlist, the root clock gate checks and their failing cases
pass; clock figures fail with the figures above. The four-state reset check
and its case failed there because Icarus could not compile the staging
RTL; with the RTL elaborated by Yosys first (`scripts/xcheck.sh`), both
pass on the same RTL. The floorplan check passes. Idle power fails
(run by hand on the pass's final netlist, the same command as the
sequence's step). The hand-off views had not been written when this commit
was made.

## What is closed and what is open

Closed: the full-size RTL of every unit with program staging, the
specification, interface and review documents, the reference and Murphi
models, the self-checking bench (twelve runs, which pass on RTL and on both
netlists), coverage and mutants in CI, constraints for the three modes,
eight scan chains stitched by domain and location, the clock controllers,
and a flow that runs from RTL through a repair stage in every mode to a GDS.
The outline is fixed at the RTL freeze's 6,649,450 um2 and given to the
flow in microns. `make signoff` rebuilds the layout from a clean checkout,
runs the whole sign-off, its release bars and each of our own scripts, and
writes the hand-off views, each read back once (`make handoff`).

**RTL freeze** was declared at commit `7ad366c`. Three RTL changes came
after it, each with its reason in the commit message: `0b87560` (idle
power report and two failing bench checks from closed clock gates),
`ed5724b` (the review of that change, rows C1 to C5) and `a67fe51`
(program staging, design review S1, and the review of the architecture
changes since the plan's review, rows G1 to G5 and M1 to M5). The RTL is
frozen again at `a67fe51`.

Open, each with its figure in `signoff/pending` where sign-off measured
it (our own scripts under keys without a colon):

* **The final layout has 323 unrouted nets.** The repair stage's routing
  session rerouted the nets of the cells it listed as changed, but the
  nets of the buffers that its mode sessions added (hold and slew buffers,
  SRAM read-data buffers) got no wires, and the router then reported no
  violation. `make handoff` found them when it read the SPEF back (its
  shift SDC check: 323 drivers without parasitics), and a count on the
  final database confirmed it. The trial of the stage on the second pass
  had not run sign-off's routing or LVS checks, so this was not seen
  before. The stage must route every net without wires and fail when one
  is left; that fix is not built. Sign-off's routing and LVS checks of
  this pass had not finished when this commit was made, and will fail on
  these nets.
* `make handoff` also failed its GDS read-back: the GDS's bounding box is
  3153.18 um wide against the 3153.115 um outline, so a shape stands
  0.065 um past the east edge. Not yet traced.

* Clock trees, after the third structure (`runs/clock_tree_third.rst`):
  core_clk 4.38 ns of insertion and 1.65 ns of skew at ss, nand_clk 3.63
  and 1.07 ns, against 3.5 and 0.6 ns, and 0.73 ns of tree slew at one
  first-level core_clk node. The latest core_clk path runs to window 0 at
  the far west end through three distribution stages of 0.5 to 0.8 ns each,
  while light branches near the trunk point arrive over 1 ns early. A
  fixed-geometry H-tree with stage loads held near 0.12 pF is the next
  structure. The limit stays unmet after three well-founded attempts.
* Antennas: 5 nets after the repair stage's two rounds.
* The whole sign-off run of this pass and its release bars had not
  finished when this commit was made, so slack, clocks, electrical, power,
  IR drop, DRC and LVS of this layout are not yet judged. The second pass's
  figures for them (`runs/second_full_pass.rst`) are from another layout.
* Idle power: 17.3% against 14% (8.278 mW idle, 47.900 mW under the
  workload, tt). The free branches' trees take 5.5 mW of the idle figure
  and the 501 free-branch registers clocked on every edge 1.7 mW. Gating
  the free branches' subtrees near their roots, or moving their ungated
  registers behind load-enable gates, is the fix; neither is built.
* Design review D7 (a confirm of a program that failed at once, arriving
  while an earlier program's commit is still queued, lost that commit) is
  fixed in the RTL, with a bench case that fails without the fix. The
  third full pass's layout was built from the RTL before the fix.
* G2 (a cut erase's late acknowledgement), G3 (other planes' beats ahead
  of a refetch) and G4 (a read during ``core_rst_n`` alone) now have bench
  cases, which pass. The G3 case showed that a beat of another plane costs
  about 25 ns of the refetch bound, not 12.5 ns, and the specification says
  so now.
* **Six faults in the program path are open** (design review L1 to L6),
  found by a reading review of the move to one segment list per window
  and four job slots, and each shown by a case of the bench run
  `open_findings` (`make open-findings`, which fails while any shows;
  sign-off does not run it). Four leave wrong data in a row or report a
  program done before its copy with no FAIL (L1, L3, L4, L6), one hangs
  every later request after a program that ends with neither commit nor
  abort (L2), and one fails a program of three segments under a legal
  10 us WREADY hold (L5). The RTL of this release does not fix them.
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
