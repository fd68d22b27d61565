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

Release 1.0 is commit `513c74b` (`doc/release.rst`). The figures below
come from the second trim round on the fifth full pass
(`runs/trim_round.rst`): the fifth pass's layout of this RTL (the program
path's review fixes L1 to L8 and the idle-power bank gates I1, last RTL
commit `db074a7`, `runs/fifth_full_pass.rst`) through three repair rounds
and the antenna stage (`runs/second_repair_round.rst`), then two trim
rounds, each followed by an antenna stage of its own, judged by a whole
`signoff run --record` inside `make signoff` at commit `808f3d4` in a
clone of its own. That commit's flow makes every one of these stages.
The first trim round's sessions ran at `748868f`: later commits take
diodes off a net after its buffers rather than before (the other order
stops a session, so no net of that round met it) and add the second
round's steps for SRAM pins, which that round's nets did not reach
(`runs/trim_round.rst`). Sessions and reroutes ran at four threads, the
first trim round's antenna stage at eight. Later commits change
documents, the pending list, the runs record and one comment in the
renaming script.

The record run ended `SIGNOFF PASS sapote_nfe: 28 passed` (not
applicable: lock in that clone, frozen, rebuilt, levels, faults, and
record, whose 17 figures were written to `runs/signoff.csv`), in 43
minutes at six jobs. **The sign-off command passes this layout.** Two
requirement targets that it does not hold are still missed by our own
scripts in the same `make signoff`: clock insertion and skew (`make
clock-figures`) and idle power (`make idle-power`). Both stay open below,
with their rows in the pending list. The run with the release bars
(`signoff run --release`, after the record run in the same `make
signoff`) ended `SIGNOFF FAIL sapote_nfe (not signed off): 28 passed;
failed: mutants`: at a release the mutant bar binds on the design's own
bench alone, which caught 25 of 30 (83.3%, at least 85%), so this layout
is signed off but not releasable until the survivors get better tests
(open below).

![Final layout of sapote_nfe, second trim round on the fifth full pass](doc/images/layout.png)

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
| setup and hold, func, shift and capture at ss, tt and ff | no negative slack | setup +0.236 ns and hold +0.056 ns at the worst mode and corner; every one of the 60 items passes | sign-off slack (PASS) |
| status byte after the last command or address cycle | at most 5 nand_clk cycles | 4 | sign-off bench (PASS, 18 of 18) |
| data-out across two-plane cache reads | at least 1000 words per 1000 nand_clk cycles | 1000 | sign-off bench |
| clock insertion, core_clk and nand_clk, port to flop | at most 3.5 ns | 4.94 and 5.00 ns at ss, 1.91 and 1.88 ns at ff | `make clock-figures` (FAIL) |
| clock skew, core_clk and nand_clk, port to flop | at most 0.6 ns | 1.86 and 2.22 ns at ss, 0.76 and 0.85 ns at ff | `make clock-figures` (FAIL) |
| clock-tree slew | at most 0.5 ns | 0.440 ns at ss | `make clock-figures` (PASS on this item) |
| clocks: a built tree, clock-pin slew at tt, port registers near the mean | sign-off's bars | 27 of 27 items pass (the third round's four NAND PHY clock pins over 150 ps at tt now pass) | sign-off clocks (PASS) |
| idle standard-cell power against full load | at most 14% | 14.4% (6.958 mW idle against 48.200 mW, tt, with the SPEF); 69% of the idle figure is the roots and free branches of the clock trees, 22% the 454 free-branch registers clocked on every edge | `make idle-power` (FAIL) |
| slew and capacitance | Liberty's and the SDC's | no pin over either limit in any mode at ss, tt or ff (third round: 123 slew misses at ss, 3 capacitance misses) | sign-off electrical (PASS, 28 of 28) |
| clock controller pulses per capture request, none in shift | exactly 2, 0 | 2 and 0 on the final netlist | `make occ-netlist` (PASS) |
| scan shift through eight chains | every chain | SCAN PASS on the final netlist | `make scan-shift` (PASS) |
| outline | die at most 6,650,000 um2 | 3153.115 x 2108.85 um, 6,649,447 um2 | `make floorplan-check` (PASS) |
| cells | ceiling 279,000 (1.5 times the locked 186,000), buffers and ties aside | 105,610 in synthesis | sign-off size (PASS) |
| routing | every net routed, no violation | every signal net has wires, no routing violation; DRC and LVS pass | sign-off routing (PASS), `make routed-check` (PASS) |
| antennas | no violation | none | sign-off antenna (PASS) |

The record run passed design, size, structure, equiv, placement,
crossings, coverage, antenna, bench (18 of 18), grid, LVS, gatesim (24 of
24), macros, power (121.9 mW), IR drop (0.31%), parasitics, electrical
(28 of 28), corners, slack (60 of 60), DRC, mutants, constrained,
exceptions, clocks (27 of 27), sdc, rtl (7 of 7), routing and goals, and
wrote its figures to `runs/signoff.csv`.

Our own scripts on this layout (`make signoff`'s log): every signal net
routed and its failing case, scan shift and its cases, the four-state
reset check, the controller pulses in RTL and on the netlist, the root
gate checks, the floorplan check, the hand-off views and the failing case
of each script that has one pass. Clock figures fail on insertion and
skew and idle power on its figure, both above, so `make signoff` ended
`SIGNOFF-ALL FAIL: clock_figures idle_power`.

## What is closed and what is open

Closed: the full-size RTL of every unit with program staging, the
specification, interface and review documents, the reference and Murphi
models, the self-checking bench, coverage and mutants in CI, constraints
for the three modes, eight scan chains stitched by domain and location,
the clock controllers, and a flow that runs from RTL through a repair
stage in every mode, an antenna stage and two trim rounds to a GDS in
which every net is routed. The outline is fixed at 6,649,447 um2 and given
to the flow in microns. `make signoff` rebuilds the layout from a clean
checkout, runs the whole sign-off, then its release bars, beside each of
our own scripts, and writes the hand-off views, each read back once
(`make handoff`). On the layout above, every check of the sign-off
command passes: setup and hold in every mode and corner, slew and
capacitance, clock-pin slew, routing, antennas, DRC, LVS and the rtl
check among them. The trim rounds start from a copy of the antenna
stage's database whose nets named like a cell are renamed first, since
with those names the SPEF read dropped part of 38 clock nets' parasitics
in every repair session; that is what hid the four NAND PHY clock pins.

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
1000, status latency 4), and so do coverage and the mutants' bars in
sign-off.

Open, each with its figure in `signoff/pending` under a key without a
colon (our own scripts; the sign-off command has no open item):

* **Clock trees**: core_clk 4.94 ns of insertion and 1.86 ns of skew at
  ss, nand_clk 5.00 and 2.22 ns, against 3.5 and 0.6 ns. The tree's slew
  is under its limit (0.440 ns), at the cost of stage chains that the
  slew step builds one level a round, four of them behind the I1 bank
  gate, and the trim round's clock-pin repair put a clkbuf_8 behind six
  window clock gates. A one-level split (branch `tree-chains`, trial only)
  took the trial's latest sinks from 4.75 and 4.86 ns to 4.35 and 4.31
  ns, with every clock net under 0.3 ns; it needs a new tree stage and a
  full reroute, not made.
* **Idle power**: 14.4% against 14% (6.958 mW against 48.200 mW), down
  from 17.6% with the bank gates and FIFO rows of I1. The clock trees' roots and free branches take most of the
  idle figure and the 454 free-branch registers clocked on every edge
  the next part; the decoder's free-branch registers are the next RTL
  change, which needs a new full pass.
* The first three repair rounds' sessions read SPEF in which the 38 nets
  named like a cell kept only part of their parasitics; the trim rounds
  fixed what that hid on this layout, and a full pass of the present flow
  would still run those rounds that way (the renaming runs before the
  trim rounds only).
* Window 1's SRAM `addr0[6]` sits on the core's west edge with no row
  within 40 um, so the second trim round could not give it a buffer
  beside the pin: a chain of eight buf_8 cells round the SRAM reaches it
  (the round's session ended at +0.380 ns of worst setup slack, sign-off
  at +0.236 ns).
* **Mutants at the release bar**: the release run's mutant check caught
  25 of 30 by the design's own bench alone (83.3%, at least 85%); the
  survivors it names are in `nfe_wake.sv` (a hold counter bit),
  `nfe_busy_timer.sv` (a timer's reset), `nfe_crossing_reset.sv` (a
  crossing reset stuck at 0) and `nfe_sync.sv` (a synchroniser stage
  index). Each needs a bench case that fails on it; none is written yet.
* The cell count is 2.8 times the plan's estimate (`runs/first_synthesis.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench, coverage and mutants checks, the model self-test, the clock controller pulse check, the four-state reset check and the root clock gate checks with their failing cases, the flow through placement, every mode's constraints on the placed design, the floorplan target check and its failing case, and sign-off's early run |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make finish` | the rest of the flow: clock trees, routing, the repair stage, the antenna stage, the trim rounds with their antenna stages, the final database, netlist, SPEF and GDS |
| `make repair` | the repair stage on the routed database: three rounds by default (`REPAIR_ROUNDS`), each with design rules, setup and hold in func, shift and capture in turn and a reroute of the changed nets (antenna rounds in the last reroute only with `REPAIR_ANTENNA_ROUNDS`), later rounds also mending routed slew, clock-pin slew and SRAM read-data loads from the extraction, and every mode's figures at ss and ff after each round |
| `make antenna` | the antenna stage on the repaired database: diode rounds, each with a detailed route, until the check is clean or `ANTENNA_STAGE_ROUNDS` (3) are made |
| `make trim` | the trim rounds (`TRIM_ROUNDS`, 2) on the antenna stage's database: each a renamed copy and its extraction, one more repair round with the trim steps (far diodes off, chains to far clusters and test outputs, buffers at a free place beside SRAM pins, clock pins to 0.21 ns at ss), its reroute and an antenna stage, then every mode's figures at ss and ff |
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
