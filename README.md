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

Release 1.0 is commit `513c74b` (`doc/release.rst`, which with
`doc/integration.rst` still describes that release). Release 1.1 is not
made: it must come from one `make signoff` of one commit of the present
main line, from a clean clone, that the sign-off command passes.

**Main's layout is not signed off.** The last layout that the sign-off
command passed is the fifth full pass of RTL `db074a7` (second trim round,
`runs/trim_round.rst`, judged by `make signoff` at `808f3d4`). Since then
the command decoder has a clock gate of its own (`fc317f3`, for the
failing idle-power target), the flow builds a grid tree balanced by its
geometry and runs two repair rounds and one trim round by default, and
eight faults found at the block's ports on the RTL of `315b408` (design
review P1 to P8: lost programs, stale and wrong read data, lost log
entries and erase acknowledgements) are repaired in the RTL from `7395578`
to `e3424c0`, each with a bench case that fails before and passes after.
Three more found on the RTL of `375cfef` (P9 to P11: program data-in lost
behind other dies' page-read misses, a read of the next page after a read
at the page end that never became ready, and a read of another chip enable
right after `00h` that took that chip enable's stream words) are repaired
in `130e44f`, `892b928` and `da6e6d1`, with their cases, and none of the
repairs is laid out yet.

The RTL with every repair from P1 to P11 is being laid out by the twelfth
full pass, `make signoff` of `54aee67` in a fresh clone at twelve threads,
which took the repair stage's calibrated estimate of `3cbb830` before its
repair stage (`runs/twelfth_full_pass.rst`; between the two commits only
that script and the records differ). It reached a detailed route with 0
violations in 56 minutes and two repair rounds with no open net, after
which setup was -0.079 ns at ss on one endpoint (a window clock-gate
enable) and hold +0.070 ns at ff, by the flow's own extraction. Its antenna
stage ended with no net over the ratio (-0.064 ns on one endpoint
before the trim round's repair), and it was in its trim round when the
session stopped, so no final layout and no
sign-off verdict exist yet. Its misses come from the routed clock tree:
the endpoints are clock-gate copies whose clocks arrive 0.4 to 0.9 ns
before those of the flops that launch into them. The eleventh pass
(`4a647d3`, RTL with P1 to P8, `runs/eleventh_full_pass.rst`) stopped in
its trim round at -0.309 ns; on it the routed trunk nets of the clock
tree carried 1.5 to 2.7 times the wire capacitance that the tree stage
assumes, which gave the latest core_clk register 4.035 ns at ss (limit
3.5).

The five starts before those (sixth to tenth passes, `runs/README.rst`) each
stopped in the flow, and each stop was met in the flow before the next:
`EST-0005` after the global-route stage's antenna repair (met by an
incremental global route), `GRT-0183` in the detailed-route stage's own
antenna round (that round is skipped), open clock nets written by the
repair reroutes under a wide rule (the rule is removed, and every reroute
checks for open nets), and an antenna net left after three antenna rounds
(six from `315b408`).

![Final layout of sapote_nfe, second trim round on the fifth full pass](doc/images/layout.png)

The picture is the fifth pass's final layout (RTL `db074a7`): eight SRAMs
in two rows along the south and north edges with their read ports facing
the logic band between them, the NAND PHY pins on the west edge, the AXI
pins on the east edge, and the APB, clock and test pins entering through
the gaps of the south row. It was drawn from the final DEF by
`flow/placement_image.py`.

## Targets and results

The "signed-off layout" column is the fifth pass's final layout, RTL
`db074a7`, from the record run `signoff run --record` inside `make
signoff` at `808f3d4`, which ended `SIGNOFF PASS sapote_nfe: 28 passed`,
and our own scripts on the same database. The "main" column gives what
has been measured on main's RTL and flow: the bench, coverage and mutant
runs on the RTL with P1 to P11 (`54aee67`), the twelfth pass's setup and
hold on that RTL, and for the other rows the layout stages of earlier
passes as their records name them.

| target | limit | signed-off layout (RTL `db074a7`) | main | from |
|---|---|---|---|---|
| setup and hold, func, shift and capture at ss, tt and ff | no negative slack | setup +0.236 ns and hold +0.056 ns at the worst mode and corner, 60 of 60 items | not signed off; twelfth pass (RTL with P1 to P11) after its second repair round (own extraction): setup -0.079 ns at ss (one endpoint, a window clock-gate enable), hold +0.070 ns at ff | sign-off slack (PASS on the fifth pass) |
| status byte after the last command or address cycle | at most 5 nand_clk cycles | 4 | 4 | sign-off bench (PASS, 18 of 18) |
| data-out across two-plane cache reads | at least 1000 words per 1000 nand_clk cycles | 1000 | 1000 | sign-off bench |
| mutants caught by the design's own bench, at the release bar | at least 85% | 83.3% (25 of 30) | 93.3% (28 of 30) | sign-off mutants, `--release` (FAIL, then PASS on main) |
| clock insertion, core_clk and nand_clk, port to flop | at most 3.5 ns | 4.94 and 5.00 ns at ss, 1.91 and 1.88 ns at ff | tree stage of `make signoff`: 3.463 and 3.256 ns at ss (placement parasitics); after detailed routing (ninth pass's preview, own extraction): 3.858 and 3.495 ns at ss, 1.366 and 1.220 ns at ff | `make clock-figures` (FAIL on the fifth pass) |
| clock skew, core_clk and nand_clk, port to flop | at most 0.6 ns | 1.86 and 2.22 ns at ss, 0.76 and 0.85 ns at ff | tree stage of `make signoff`: 0.509 and 0.537 ns at ss (placement parasitics); after detailed routing: 0.577 and 0.603 ns at ss, 0.229 and 0.220 ns at ff | `make clock-figures` (FAIL) |
| clock-tree slew | at most 0.5 ns | 0.440 ns at ss | tree stage: 0.406 ns at ss; after detailed routing 0.523 ns on one core_clk grid net | `make clock-figures` |
| clocks: a built tree, clock-pin slew at tt, port registers near the mean | sign-off's bars | 27 of 27 items | not signed off | sign-off clocks (PASS on the fifth pass) |
| idle standard-cell power against full load | at most 14% | 14.4% (6.958 mW against 48.200 mW, tt, with the SPEF) | 5.7% on the synthesised netlist (ideal clocks); 10.3% on the tree stage's netlist with a placement SPEF | `make idle-power` (FAIL on the fifth pass) |
| slew and capacitance | Liberty's and the SDC's | no pin over either limit in any mode at ss, tt or ff | not signed off | sign-off electrical (PASS, 28 of 28) |
| clock controller pulses per capture request, none in shift | exactly 2, 0 | 2 and 0 on the final netlist | 2 and 0 in RTL | `make occ-netlist`, `make occ-sim` (PASS) |
| static IR drop per rail, each SRAM at 5 mW | at most 3% | 0.31% on each rail (estimate, rests on the SRAM model) | not signed off | sign-off ir (PASS on the fifth pass) |
| scan shift through eight chains | every chain | SCAN PASS on the final netlist | not run | `make scan-shift` (PASS on the fifth pass) |
| outline | die at most 6,650,000 um2 | 3153.115 x 2108.85 um, 6,649,447 um2 | the same outline | `make floorplan-check` (PASS) |
| cells | ceiling 279,000 (1.5 times the locked 186,000), buffers and ties aside | 105,610 in synthesis | 105,563 in synthesis | sign-off size (PASS on the fifth pass) |
| routing | every net routed, no violation | every signal net has wires, no routing violation; DRC and LVS pass | eighth pass and the ninth's preview: no global-route overflow, detailed route at 0 violations; later stages not finished | sign-off routing (PASS on the fifth pass) |
| antennas | no violation | none | eighth pass: 475 nets over the ratio after detailed routing, for the antenna stage | sign-off antenna (PASS on the fifth pass) |

On the fifth pass's layout the record run passed every check, and our own
scripts (`make signoff`'s log) all passed except clock figures and idle
power, so `make signoff` ended `SIGNOFF-ALL FAIL: clock_figures
idle_power`. The run with the release bars in the same `make signoff`
ended `SIGNOFF FAIL` on mutants alone (83.3%). With main's bench, the same
bar gives 93.3%: `signoff run --release` with its own folder, on the RTL
of `fc317f3` without a layout, passed its mutant check (28 of 30 caught,
the two survivors below) and failed every layout check for want of a
layout.

## What is closed and what is open

Closed: the full-size RTL of every unit with program staging, the
specification, interface and review documents, the reference and Murphi
models, the self-checking bench, coverage and mutants in CI, constraints
for the three modes, eight scan chains stitched by domain and location,
the clock controllers, and a flow that runs from RTL through the tree
stage, routing, a repair stage in every mode, an antenna stage and a trim
round to a GDS. The outline is fixed at 6,649,447 um2. `make signoff`
rebuilds the layout from a clean checkout, names its commit in its log,
runs the whole sign-off, then its release bars, beside each of our own
scripts, and writes the hand-off views (`make handoff`). The flow's stages
all run at the one thread count pinned in `mk/flow.mk` (twelve from
`6a56faa`). CI (`.ci/run` with an empty HOME) passed in full on a clean
checkout of `8b41732` (34 minutes), and again on a clean checkout of
`108fa24`, the repaired RTL with its new cases (13 of 13 steps, 58
minutes beside a flow run).

**RTL freeze** was declared at commit `7ad366c`. RTL changes after it, each
with its reason in the commit message: `0b87560` (idle power report and
two failing bench checks from closed clock gates), `ed5724b` (the review
of that change, rows C1 to C5), `a67fe51` (program staging, design review
S1, and rows G1 to G5 and M1 to M5), `4a8b8e0` (design review D7, a
failing bench case), then after release 1.0 the program path's review
findings L1 to L8 (from `f77cbb9` to `3b3fc68`), the idle-power bank gates
(design review I1, `0b8436c` to `db074a7`) and the decoder's own clock
gate (`fc317f3`, for the failing idle-power target; its review is I2 to
I6), and the repairs P1 to P8 (`7395578` to `e3424c0`) and P9 to P11
(`130e44f`, `892b928`, `da6e6d1`). The bench run `program_cuts` holds a
case for each of L1 to L7, and L5 and L7 are limits stated in the
interface document. The runs `ready_log`, `window_hits`, `program_din` and
`status` hold the cases of P1 to P11. On the RTL of `54aee67`, sign-off's
lock, design, bench, coverage and mutants checks passed (bench 18 of 18,
throughput 1000, status latency 4, lines 98.7% and branches 97.9% by the
design's own bench, mutants 93.3% with the two survivors below), and
every bench run passes in Verilator. On the same RTL the four-state
reset check, the controller pulse check and the root gate checks passed,
and each rejected its failing case.

Open, each miss with its figure in `signoff/pending` under a key without
a colon (our own scripts; the sign-off command had no open item on the
fifth pass):

* **Layout of the repaired RTL**: the repairs P1 to P11 must be laid out by
  one full `make signoff` and signed off again. The twelfth pass
  (`54aee67` with `3cbb830`'s repair script) stands in its trim round in
  `/var/cache/sapote-nfe/release19`, at -0.064 ns of setup on one
  endpoint after its antenna stage; the trim round, the final stage, the
  sign-off run and our own scripts are still to run. `make signoff` in
  that clone takes it on from its last database; from a clean clone the
  layout takes over 7 hours at twelve threads, more than one working
  session. If the trim round leaves a miss, a second one
  (`TRIM_ROUNDS=2`) is the scripted stage that follows.
* **Limits and weaknesses left by the repairs** (read from the RTL and the
  bench runs, not from a layout):
  * A page read of a plane whose program was cut before its confirm waits
    at the dispatcher until the cut program's words are written, and an
    `80h` behind it waits too. Under a `WREADY` hold, or after a run of
    quickly cut programs, no bound keeps that wait inside the data-in FIFO.
  * A third segment under a `WREADY` hold still fails its program, as the
    interface states.
  * Fills wait as their plane's address job and are taken in round-robin
    order behind program jobs, so refetch latency under load is covered
    only by the existing runs.
  * A confirm followed at once by an `80h` on another die relies on one
    request FIFO pop within about six bus cycles. This was read from the
    RTL and no case drives it.
  * The program path decides a cut program's discard from values
    registered one or two cycles before the window applies it, and no
    proof or case shows that a pop in between cannot make them disagree.
  * One `READ_ERROR` is logged per restart, at its first failed word, and
    an error from a fill that crosses a `31h` can be logged with the new
    page's row.
  * The erase acknowledgement rule assumes that software writes
    `ERASE_ACK` before its next pop of the log, as the interface states.
  * A window after a read past the page end keeps the core clock running
    until its next restart.
  * A `78h` of another chip enable between a bare `00h` and its read is
    answered on its own chip enable (a bench case drives it), but it
    overwrites the one command context that the bus shares, so the
    interface's Cycles rule allows only reads and `70h` inside a longer
    sequence. A data-in word of another chip enable after `00h` is not
    driven by any case.
  * The bench runs at 8 planes only, so 10 planes are not simulated.

* **Release 1.1**: one `make signoff` of one commit from a clean clone,
  on main's RTL and flow, has not reached its end (five starts, above;
  the tenth pass reached its final layout and part of its record run).
  Main's layout is therefore not signed off, and the figures of the fifth
  pass are those of RTL `db074a7`.
* **Clock trees**: on the fifth pass's final layout 4.94 / 1.86 ns
  (core_clk) and 5.00 / 2.22 ns (nand_clk) at ss against 3.5 / 0.6 ns.
  The grid tree balanced by its geometry, the flow's tree now, with the
  grid trim and delay leaves of `5f7d848`, gave 3.463 / 0.509 and 3.256 /
  0.537 ns at the tree stage of `make signoff` (seventh and eighth passes,
  placement parasitics, `CLOCK PASS`), and after detailed routing (the
  ninth pass's preview, the flow's own extraction, clock nets under a
  wide rule) 3.858 / 0.577 and 3.495 / 0.603 ns, with a tree slew of
  0.523 ns on one core_clk grid net (limit 0.5). Without the wide rule,
  which repair reroutes could not carry, the tenth pass read 4.145 / 0.800
  and 3.620 / 0.693 ns after detailed routing (own extraction). The
  routed clock wires on met3 to met5 add the difference to the tree
  stage's figures. On the eleventh pass's detailed route the trunk nets
  carried 1.5 to 2.7 times the wire capacitance that the tree stage
  assumes, which gave the latest core_clk register 4.035 ns at ss
  (`runs/eleventh_full_pass.rst`).
* **Idle power**: 14.4% on the fifth pass's layout. With the decoder gate
  it is 10.3% on the sixth pass's tree-stage netlist (placement SPEF); the
  routed figure is not measured yet. A placement region for the free
  branch's sinks was tried and is not used (design review I3, global
  placement diverged with `GPL-0304`).
* **Mutant survivors** that no port can observe, read from the RTL: the
  core write end's crossing reset stuck at 0 (`nfe_crossing_reset.sv`)
  only shortens the core's crossing reset by two cycles while the FIFO
  write ends stay in reset, and the synchroniser stage index
  (`nfe_sync.sv`) makes the NAND write end's reset synchroniser one stage
  shorter, which the interface document's reset window allows either way.
  The hold-open counter bit, the plane timer's reset and the free mux's
  scan clock input are now caught by port-level cases in the gating and
  misc runs. On the repaired RTL the plane's held log column
  (`nfe_plane_timer.sv`) and the decoder gate's target change
  (`nfe_cmd_decoder.sv`) are now caught in the ready_log and status runs,
  and four survivors are left that no legal bus sequence reaches:
  * The 06h context in `do_column_plane` (`nfe_cmd_decoder.sv`) matters
    only for an E0h after five address cycles of another command, which
    is not a legal sequence.
  * The fill-ready term of `event_taken` (`nfe_host_engine.sv`) matters
    only when one plane has a fill ready and a taken segment list at
    once. A taken list is reported while the plane's program holds RDY
    low, and a fill needs a read of the plane, which only RDY = 1 admits.
  * `selected_receiving` held at its power-up value (`nfe_page_cache.sv`)
    starts at 1 in the mutant runs, and a cut of a window that is not
    receiving closes nothing, so it acts as the RTL does.
  * `w_aborted` of a copy taken from the die's other plane
    (`nfe_host_engine.sv`) differs only between the two planes' aborts of
    one FFh. Only the copy burst whose address is being issued then can
    differ, written or not, and the interface document leaves a row that
    FFh has cut during the copy partly programmed.
* **Clock nets on met1 and met2**: the router holds the clock layers
  (met3 to met5) only for nets that reach no clock pin of a flop or gate,
  so after the sixth pass's global routing 152 mm of clock guides still
  lie on met1 and 123 mm on met2. Diodes on clock nets after global
  routing: 34 on 30 nets (eighth pass). On the eleventh pass's detailed
  route these leaf nets added about 0.01 ns to the latest core_clk
  register, so they are not what misses the clock targets (see Clock
  trees). The trunk nets route mostly on met3 (52% of their length);
  holding them to met4 and met5 left the global router short of met5
  tracks (`runs/twelfth_full_pass.rst`).
* **Antennas after detailed routing**: 475 nets over the ratio on the
  eighth pass's detailed route and 292 on the tenth (28 on the fifth
  pass), which the antenna stage repairs (on the tenth pass from 346 to 2,
  and after the trim round to 1, each in three rounds), since the detailed-route stage's own antenna
  round stopped with `GRT-0183` (heap underflow in the global router's
  maze routing) in the pass and in a session with the clock nets' wide
  rule off; its cause is not found. `EST-0005` after the global-route
  stage's antenna repair is met by an incremental global route; its cause
  is read as the repair's last diodes with no route after them, which was
  not checked in the tool's source.
* **Open nets in a repair reroute**: the detailed router, routing
  incrementally, wrote clock nets under the wide rule open with 0
  violations reported (437 after the ninth pass's first repair round, 65
  after a rerun of its second) and stopped on others with `DRT-0206`. The
  rule is removed from `45324e1`, which the fifth pass's evidence supports
  (no rule, no open net after the same stages), and every reroute checks
  its input and result (`open_nets.py`) and routes open nets again, up to
  five attempts. On the tenth pass, without the rule, no reroute left an
  open net. The cause inside the router is not found.
* **Port registers**: the repair stage no longer delays early port
  registers, and the grid tree has no port-register step. In the skew
  trial on the sixth pass's placement every port register lay within 0.25
  ns of its domain's mean at ss, tt and ff (own sessions, placement
  parasitics), inside sign-off's window, but no routed layout of the grid
  tree has been judged. The repair stage's own port-register report
  (`port_registers` in `repair_pins.tcl`) appears to find input-side
  registers only (25 of the 46 nand_clk port registers in that trial), so
  its figures undercount.
* Window 1's SRAM `addr0[6]` sits on the core's west edge with no row
  within 40 um; on the fifth pass a chain of eight buf_8 cells round the
  SRAM reached it.
* The cell count is 2.8 times the plan's estimate (`runs/first_synthesis.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench, coverage and mutants checks, the model self-test, the clock controller pulse check, the four-state reset check and the root clock gate checks with their failing cases, the flow through placement, every mode's constraints on the placed design, the floorplan target check and its failing case, and sign-off's early run |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make finish` | the rest of the flow: clock trees, routing, the repair stage, the antenna stage, the trim round with its antenna stage, the final database, netlist, SPEF and GDS |
| `make repair` | the repair stage on the routed database: two rounds by default (`REPAIR_ROUNDS`), each with design rules, setup and hold in func, shift and capture in turn and a reroute of the changed nets (antenna rounds in the last reroute only with `REPAIR_ANTENNA_ROUNDS`), the second round also mending routed slew, test outputs and SRAM pins from the extraction with the rules for routed databases, and every mode's figures at ss and ff after each round |
| `make antenna` | the antenna stage on the repaired database: diode rounds, each with a detailed route, until the check is clean or `ANTENNA_STAGE_ROUNDS` (6) are made |
| `make trim` | the trim round (`TRIM_ROUNDS`, 1) on the antenna stage's database: a renamed copy and its extraction, one more repair round with the rules for routed databases (far diodes off, chains to far clusters and test outputs, buffers at a free place beside SRAM pins), its reroute and an antenna stage, then every mode's figures at ss and ff |
| `make signoff` | the GDS from a clean build, then `signoff run --record` and after it `signoff run --release`, beside every own check below and the hand-off views (hours; logs in `build/signoff_all`) |
| `make scan-shift`, `make scan-shift-case` | a pattern through all eight scan chains of the final netlist in Icarus, and two damaged netlists that must fail |
| `make occ-netlist`, `make occ-netlist-case` | the clock controllers' pulse count on the final netlist, and a damaged netlist that must fail |
| `make clock-figures`, `make clock-figures-case` | insertion, skew and clock-tree slew port to flop at each corner and mode, and a damaged tree that must fail |
| `make idle-power` | standard-cell power of the idle run against the workload run on the final netlist, and its split by branch and cell class |
| `make gate-checks`, `make gate-checks-case` | the root clock gates held to the idle-enable rules in the bench's gating and reset runs, and two faulty copies of the RTL that must fail |
| `make handoff`, `make handoff-case` | GDS, LEF, Liberty per mode and corner, netlists with and without supply pins, SPEF per corner, one SDC per mode and a manifest in `build/handoff`, each read back once; and damaged views that the read-back must reject |
| `make cts-trial` | a clock tree trial on the placed database (`NFE_CTS_TRIAL=geometry` for the grid tree, the load-balanced tree without it) |
| `make region-trial` | the free-branch region trial on the floorplan (global placement diverges; not part of the flow) |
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
