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

Release 1.0 is commit `513c74b` (`doc/release.rst`). The design is **not
signed off**. The figures below come from the fourth full pass's layout
after two more rounds of the repair stage (`runs/repair_rounds.rst`),
judged by a whole `signoff run --record` and then `signoff run --release`
on that layout. The run with the release bars ended in SIGNOFF FAIL: 26
checks passed, and antenna, slack and electrical failed, which are the open
items below. That layout's RTL is the fourth pass's (`93485ab`). Its repair
stage and the record run ran at commit `dd56872` of branch
`fourth-pass-eco` (the fourth pass's RTL with the repair stage of
`3669e00`), and the release run at `8f06b13` of that branch, which adds
only this pending list and the record. The RTL of this commit is newer:
the program path's review findings L1 to L8 and the idle-power bank gates (I1) changed
it afterwards, and no layout of it has been finished (a full pass was
started, see the end of this section).

![Final layout of sapote_nfe, fourth full pass after the repair rounds](doc/images/layout.png)

The picture is that final layout: eight SRAMs in two rows along the south
and north edges with their read ports facing the logic band between them,
the NAND PHY pins on the west edge, the AXI pins on the east edge, and the
APB, clock and test pins entering through the gaps of the south row. It
was drawn from the final DEF by `flow/placement_image.py`.

## Targets and results

Figures come from the layout and run named above unless the row says
otherwise. Our own scripts ran on the same final database.

| target | limit | measured | from |
|---|---|---|---|
| setup and hold, func, shift and capture at ss, tt and ff | no negative slack | setup -0.288 ns at ss in func and capture on 5 endpoints (window 6's clock gate enable, 0.688 ns in all); every other mode, corner and hold check passes (58 of 60 items) | sign-off slack (FAIL) |
| status byte after the last command or address cycle | at most 5 nand_clk cycles | 4 | sign-off bench (PASS, 18 of 18) |
| data-out across two-plane cache reads | at least 1000 words per 1000 nand_clk cycles | 1000 | sign-off bench |
| clock insertion, core_clk and nand_clk, port to flop | at most 3.5 ns | 4.63 and 3.57 ns at ss, 1.71 and 1.32 ns at ff | `make clock-figures` (FAIL) |
| clock skew, core_clk and nand_clk, port to flop | at most 0.6 ns | 1.95 and 1.02 ns at ss, 0.69 and 0.36 ns at ff | `make clock-figures` (FAIL) |
| clock-tree slew | at most 0.5 ns | 1.10 ns at ss, at an antenna diode on a load-enable gate's output | `make clock-figures` (FAIL) |
| clocks: a built tree, clock-pin slew at tt, port registers near the mean | sign-off's bars | every item passes (27 of 27 in the release run) | sign-off clocks (PASS) |
| idle standard-cell power against full load | at most 14% | 17.6% (8.468 mW idle against 48.200 mW, tt, with the SPEF); two thirds of the idle figure is the free branches' clock trees | `make idle-power` (FAIL) |
| slew and capacitance | Liberty's and the SDC's | 741 pins over the slew limit at ss, 48 at tt, 7 at ff; no capacitance miss | sign-off electrical (FAIL) |
| clock controller pulses per capture request, none in shift | exactly 2, 0 | 2 and 0 on the final netlist (RTL: fourth pass) | `make occ-netlist` (PASS) |
| scan shift through eight chains | every chain | SCAN PASS on the final netlist, 2,905 shift cycles | `make scan-shift` (PASS) |
| outline | die at most 6,650,000 um2 | 3153.115 x 2108.85 um, 6,649,447 um2; starting utilization 47.14% | `make floorplan-check` (PASS, fourth pass) |
| cells | ceiling 108,000, buffers and ties aside | 106,072 in synthesis with them (this commit's RTL: 105,618) | sign-off size (PASS) |
| routing | every net routed, no violation | every signal net has wires (142,034 nets), no routing violation | sign-off routing (PASS), `make routed-check` |
| antennas | no violation | 1 net (a window 4 SRAM write-pin buffer's input on met1) | sign-off antenna (FAIL) |

The record run passed design, size, structure, equiv, placement, coverage,
bench (18 of 18), crossings, gatesim (24 of 24), power, LVS, grid, macros,
parasitics, corners, IR drop, mutants, rtl (7 of 7), exceptions,
constrained, sdc, routing, DRC and goals, and clocks failed only on its
stale pending row, which this commit removes. It wrote its figures to
`runs/signoff.csv`. The run with the release bars on the same layout
passed the same checks, clocks (27 of 27) and record (19 of 19), and
failed antenna, slack and electrical.

Our own scripts on this layout: every signal net routed and its failing
case, scan shift and its cases, the controller pulses on the netlist and
its case, and the clock figures' case pass. Clock figures and idle power
fail with the figures above. The RTL-only checks (pulses in RTL, the
four-state reset check, the root gate checks) and the floorplan check
were not run again on this layout, since its RTL and placement are the
fourth pass's, where they passed.

A full pass of the RTL with L1 to L8 (before I1 and the tree stage's slew
change) was run through detailed routing (`runs/README.rst`, full-5): no
global-route overflow, +0.469 ns of setup after the tree, and -0.564 ns at
ss once routed and extracted, much as the fourth pass. It was stopped in
the repair stage's first reroute, since later commits change its RTL and
tree, and none of its figures are in the table above.

## What is closed and what is open

Closed: the full-size RTL of every unit with program staging, the
specification, interface and review documents, the reference and Murphi
models, the self-checking bench, coverage and mutants in CI, constraints
for the three modes, eight scan chains stitched by domain and location,
the clock controllers, and a flow that runs from RTL through a repair
stage of three rounds in every mode to a GDS in which every net is routed.
The outline is fixed at 6,649,447 um2 and given to the flow in microns.
`make signoff` rebuilds the layout from a clean checkout, runs the whole
sign-off, then its release bars, beside each of our own scripts, and
writes the hand-off views, each read back once (`make handoff`). On the
layout above, routing, DRC, LVS, the rtl check and the
clocks check pass.

**RTL freeze** was declared at commit `7ad366c`. RTL changes after it, each
with its reason in the commit message: `0b87560` (idle power report and
two failing bench checks from closed clock gates), `ed5724b` (the review
of that change, rows C1 to C5), `a67fe51` (program staging, design review
S1, and rows G1 to G5 and M1 to M5), `4a8b8e0` (design review D7, a
failing bench case), then after release 1.0 the program path's review
findings L1 to L8 (one fault a commit, from `f77cbb9` to `3b3fc68`) and the
idle-power bank gates (design review I1, `0b8436c` to `db074a7`, for the
failing idle-power check). The bench run `program_cuts` holds a case for
each of L1 to L7. The cases of L1 to L4 and L6 fail on the release's RTL
and pass now, and L5 (a third segment under a 10 us `WREADY` hold) and L7
(the gap before an `85h` with no data-in) are limits stated in the
interface document. On this RTL the bench passes (18 of 18, throughput
1000, status latency 4), coverage reads 98.6% of lines and 97.9% of
branches, and the mutants pass their bars. The rtl check's failure on the
fourth pass came from the machine running out of memory while two sign-off
runs shared it (`runs/rtl_check.rst`); on the layout above it passes.

Open, each with its figure in `signoff/pending` where sign-off measured
it (our own scripts under keys without a colon):

* **Setup at ss**: -0.288 ns in func and capture on 5 endpoints. The
  worst path ends at window 6's clock gate, whose clock comes off the
  trunk 2 ns before the leaf that launches the path. The repair rounds do
  not converge: rounds two and three each closed the endpoints in their
  own sessions (+0.072 and +0.154 ns) and their reroutes took them back
  below zero (-0.208 and -0.273 ns), with congested guides in the antenna
  rounds (`runs/repair_rounds.rst`). The cone's long nets cross the most
  crowded stretch of the logic band, and each reroute brings them back 1.4
  to 3.4 times their pins' span (`runs/setup_convergence.rst`). Later
  rounds now repair to 0.45 ns. A fourth round at that margin on this
  layout read +0.192 ns at ss after its reroute by its own extraction (a
  trial, with no sign-off run and 3 antenna nets left). Free tracks
  along the cone (a partial placement blockage there) would cure the
  cause, and are not built.
* **Slew at ss**: 741 pins. Most sit on clock nets, behind the trunk
  stages and load-enable gates that the tree stage now buffers (0.3 ns
  target, `runs/clock_tree_fourth.rst`, not yet in a layout). The worst is
  a decoder net that tie cells hold constant (2.79 ns), which the split
  buffers of the third round did not reach because its driver still drove
  them all. The repair stage now also puts a buffer at such a driver
  (0.235 ns on that net in a session on this database), not yet in a
  layout.
* Clock trees: core_clk 4.63 ns of insertion and 1.95 ns of skew at ss,
  nand_clk 3.57 and 1.02 ns, against 3.5 and 0.6 ns, and 1.10 ns of slew.
  The tree stage's slew fix costs about 0.3 ns of insertion by its trial.
* Antennas: 1 net.
* Idle power: 17.6% against 14%. The bank gates and FIFO rows of I1 take
  the synthesised netlist's figure from 13.2% to 11.2%
  (`runs/idle_power_fourth.rst`), which estimates 13.3 to 14.8% after
  layout. The decoder's 196 free-branch registers clocked on every edge are
  the next part.
* The hand-off views of the layout above were not written (release 1.0's
  views are those of the fourth pass).
* The cell count is 2.8 times the plan's estimate (`runs/first_synthesis.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench, coverage and mutants checks, the model self-test, the clock controller pulse check, the four-state reset check and the root clock gate checks with their failing cases, the flow through placement, every mode's constraints on the placed design, the floorplan target check and its failing case, and sign-off's early run |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make finish` | the rest of the flow: clock trees, routing, the repair stage, the final database, netlist, SPEF and GDS |
| `make repair` | the repair stage on the routed database: three rounds, each with design rules, setup and hold in func, shift and capture in turn and a reroute of the changed nets with antenna repair, and every mode's figures at ss and ff after each round |
| `make signoff` | the GDS from a clean build, then `signoff run --record` and after it `signoff run --release`, beside every own check below and the hand-off views (hours; logs in `build/signoff_all`) |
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
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/` | generated cases, the failing cases of our own checks, and their testbenches |
| `constraints/` | SDC per mode: `func`, `shift`, `capture` |
| `flow/` | ORFS settings and hook scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the runs table and a record of each run that decided something |
| `scripts/` | the CI driver, `make signoff`'s driver, and our own checks: floorplan targets, pulses, resets, scan shift, clock figures, idle power |
