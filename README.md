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

**Main's RTL is not laid out yet.** Since the twelfth pass, six more
faults found at the block's ports have been repaired, each with bench
cases that fail before and pass after (design review P12 to P17): a page
read of a plane whose program was cut under a `WREADY` hold held every
later request, so another die's program lost its data-in (P12,
`dd5dd1e`, `program_din` h0 to h5); a column change's refetch waited
behind other dies' page-base multiplies (P13, `4e4636c`, `window_hits`
`refetch_under_misses`); a column change right after `31h`, `3Fh`, `FFh`
or a program of its plane was multiplied in full (P14, `878f6a1`,
`window_hits` `refetch_after_move`); a program whose third segment
waited for its window under a `WREADY` hold held another die's program
until that program's data-in overran (P15, `6bbc4fa`, `program_wait` k0
to k3); P15's drop of such a program also took programs that no hold kept
waiting, with AXI always ready (P16, `5144a4c`, `program_short` at 10
planes); and a column change's refetch waited at the dispatcher behind
other dies' requests while their fills went out ahead of it (P17,
`f35a626`, `window_hits` `refetch_behind_requests`).

The fifteenth full pass, `make signoff` of `a4f1511` (main's RTL and
flow; later commits change documents, records and the bench lists only)
from a clean clone in `/var/cache/sapote-nfe/release23` at twelve
threads, started at 08:22 UTC on 2027-01-01 and was stopped by the landing at about
12:25 UTC in its first repair round (`runs/fifteenth_full_pass.rst`). It is the
first layout of main's RTL to route cleanly: with the placement density
at 0.45, global routing had no overflow (42.18% usage), the global-route
repair left setup at +0.035 ns, and detailed routing ended with 0
violations, setup at -0.383 ns on 94 endpoints at ss and hold at +0.041
ns at ff before the repair rounds. The repair rounds, the antenna, trim
and slew stages, the final stage and the sign-off run have not run. The
thirteenth and fourteenth passes, of earlier RTL, were stopped before
their end. So no layout of main's RTL is finished or signed off, and the
figures below are those of the twelfth pass, a layout of the RTL of
`54aee67`, which still has the faults P12 to P15 and P17 above (P16 is a
fault of `6bbc4fa` alone).

**The last signed-off layout** is the twelfth full pass
(`runs/twelfth_full_pass.rst`), the first layout of the RTL with every
repair from P1 to P11 (design review): eight faults found at the block's
ports on the RTL of `315b408` (lost programs, stale and wrong read data,
lost log entries and erase acknowledgements; `7395578` to `e3424c0`) and
three found on the RTL of `375cfef` (program data-in lost behind other
dies' page-read misses, a read of the next page after a read at the page
end that never became ready, a read of another chip enable right after
`00h` that took its stream words; `130e44f`, `892b928`, `da6e6d1`). The
sign-off command's first record run on its final layout ended `SIGNOFF
FAIL ... failed: rtl` (2,006 of 20,632 registers' next states reported
different) while the idle-power step's netlist build ran beside it; the
second record run on the same layout, with nothing of the flow beside
it, ended **`SIGNOFF PASS sapote_nfe: 28 passed`**, with the same figures
digit for digit. So the twelfth pass's final layout is signed off for the
RTL of `54aee67`; the cause of the first run's failure is not found (see
Open below).

The pass is one `make signoff` run in one clone at twelve threads, taken
up again three times from its last database, so it is not the single run
from a clean clone that a release needs: started on `54aee67`, it took
the repair stage's calibrated estimate of `3cbb830` before its repair
stage, stopped in its trim round at a session's end and was resumed
there; its first sign-off run failed on slew alone (43 pins over 0.5 ns at
ss, 9 register clock pins over 150 ps at tt) and on a stale name in the
crossing list, which `1cde4b2` mends; and the final layout comes from the
slew rounds of `1e02dc4` and `dcc8071` run on its routed database, an
ECO as a scripted stage of the flow. Between `3cbb830` and `dcc8071` the
RTL and constraints are unchanged and the scripts change only for the
slew rounds, so `make signoff` of `dcc8071` from a clean clone would run
the same stages; that run has not been made.

![Final layout of sapote_nfe, twelfth full pass after its slew rounds](doc/images/layout.png)

The picture is the twelfth pass's final layout (RTL `54aee67`): eight SRAMs
in two rows along the south and north edges with their read ports facing
the logic band between them, the NAND PHY pins on the west edge, the AXI
pins on the east edge, and the APB, clock and test pins entering through
the gaps of the south row. It was drawn from the final DEF by
`flow/placement_image.py`.

## Targets and results

The figures are the twelfth pass's final layout (RTL `54aee67`, flow at
`dcc8071`), from the record run `signoff run --record` inside `make
signoff` at `dcc8071` in `/var/cache/sapote-nfe/release19` and our own
scripts in the same `make signoff`, unless the row says otherwise. The
last layout passed before it, the fifth pass of RTL `db074a7` (`make
signoff` at `808f3d4`, `SIGNOFF PASS sapote_nfe: 28 passed`), is named
where it differs.

| target | limit | twelfth pass, final layout | from |
|---|---|---|---|
| setup and hold, func, shift and capture at ss, tt and ff | no negative slack | setup +0.093 ns (func and capture at ss, window 6's clock-gate enable) and hold +0.058 ns (func at ff), 60 of 60 items | sign-off slack (PASS) |
| status byte after the last command or address cycle | at most 5 nand_clk cycles | 4 | sign-off bench (PASS, 18 of 18) |
| data-out across two-plane cache reads | at least 1000 words per 1000 nand_clk cycles | 1000 | sign-off bench |
| mutants caught by the design's own bench, at the release bar | at least 85% | 93.3% (28 of 30; control 80.0%, 16 of 20, bar 70%) | sign-off mutants (PASS) |
| clock insertion, core_clk and nand_clk, port to flop | at most 3.5 ns | 4.115 and 3.524 ns at ss, 1.599 and 1.311 ns at ff (fifth pass 4.94 and 5.00 at ss) | `make clock-figures` (FAIL) |
| clock skew, core_clk and nand_clk, port to flop | at most 0.6 ns | 0.649 and 0.627 ns at ss, 0.272 and 0.237 ns at ff (fifth pass 1.86 and 2.22 at ss) | `make clock-figures` (FAIL) |
| clock-tree slew | at most 0.5 ns | 0.442 ns at ss | `make clock-figures` |
| clocks: a built tree, clock-pin slew at tt, port registers near the mean | sign-off's bars | 27 of 27 items: the worst register clock pin 142.71 ps at tt (9 pins over 150 ps before the slew rounds), port registers within 0.30 ns of their mean at ss | sign-off clocks (PASS) |
| idle standard-cell power against full load | at most 14% | 13.8% at tt with the final SPEF (9.578 of 69.600 mW; fifth pass 14.4%) | `make idle-power` (PASS, run after the make signoff in the same clone) |
| final netlist against the RTL | every register's next state proved equal | 7 of 7 items in the second record run (the first reported 2,006 of 20,632 registers different while the idle-power build ran beside it); against the synthesised netlist 6 of 6 items | sign-off rtl (PASS), equiv (PASS) |
| slew and capacitance | Liberty's and the SDC's | no pin over either limit in any mode at ss, tt or ff, 28 of 28 items (43 pins over 0.5 ns at ss before the slew rounds) | sign-off electrical (PASS) |
| clock controller pulses per capture request, none in shift | exactly 2, 0 | 2 and 0 on the final netlist | `make occ-netlist`, `make occ-sim` (PASS) |
| static IR drop per rail, each SRAM at 5 mW | at most 3% | 0.33% on VDD and VSS (estimate, rests on the SRAM model) | sign-off ir (PASS) |
| scan shift through eight chains | every chain | SCAN PASS on the final netlist | `make scan-shift` (PASS) |
| outline | die at most 6,650,000 um2 | 3153.115 x 2108.85 um, 6,649,447 um2 | `make floorplan-check` (PASS) |
| cells | ceiling 279,000 (1.5 times the locked 186,000), buffers and ties aside | 106,530 in synthesis (111,674 with buffers and ties) | sign-off size (PASS) |
| routing | every net routed, no violation | 0 of 151,322 signal nets open, 0 violations, 0 shorts; DRC (236 KLayout rules) and LVS pass | sign-off routing, drc and lvs (PASS) |
| antennas | no violation | 0 nets break a rule | sign-off antenna (PASS) |

The sign-off command's verdict on this layout, from its second record run
(14:29 to 16:02 UTC on 2026-12-31, same clone): `SIGNOFF PASS sapote_nfe:
28 passed`. No release run has finished on it. Our own scripts in the same
`make signoff`: routed check, scan shift, reset, pulse and gate checks,
controller pulses on the netlist, floorplan targets and hand-off views
passed, each with its failing case, and clock figures failed as the table
shows. Idle power was run afterwards in the same clone (13.8%, PASS).

## What is closed and what is open

Closed: the full-size RTL of every unit with program staging, the
specification, interface and review documents, the reference and Murphi
models, the self-checking bench, coverage and mutants in CI, constraints
for the three modes, eight scan chains stitched by domain and location,
the clock controllers, and a flow that runs from RTL through the tree
stage, routing, a repair stage in every mode, an antenna stage, a trim
round and two slew rounds to a GDS. The outline is fixed at 6,649,447 um2. `make signoff`
rebuilds the layout from a clean checkout, names its commit in its log,
runs the whole sign-off beside our own scripts and the hand-off views
(`make handoff`), and then idle power and the release bars. The flow's stages
all run at the one thread count pinned in `mk/flow.mk` (twelve from
`6a56faa`). CI (`.ci/run` with an empty HOME) passed in full on a clean
checkout of `d672dde`, the RTL with P1 to P15 (58 minutes).

**RTL freeze** was declared at commit `7ad366c`. RTL changes after it, each
with its reason in the commit message: `0b87560` (idle power report and
two failing bench checks from closed clock gates), `ed5724b` (the review
of that change, rows C1 to C5), `a67fe51` (program staging, design review
S1, and rows G1 to G5 and M1 to M5), `4a8b8e0` (design review D7, a
failing bench case), then after release 1.0 the program path's review
findings L1 to L8 (from `f77cbb9` to `3b3fc68`), the idle-power bank gates
(design review I1, `0b8436c` to `db074a7`) and the decoder's own clock
gate (`fc317f3`, for the failing idle-power target; its review is I2 to
I6), and the repairs P1 to P8 (`7395578` to `e3424c0`), P9 to P11
(`130e44f`, `892b928`, `da6e6d1`), P12 to P15 (`dd5dd1e`, `4e4636c`,
`878f6a1`, `6bbc4fa`), P16 (`5144a4c`) and P17 (`f35a626`). The bench run `program_cuts` holds a
case for each of L1 to L7, and L5 and L7 are limits stated in the
interface document. The runs `ready_log`, `window_hits`, `program_din`,
`status`, `program_wait` and `program_short` hold the cases of P1 to P17. On the RTL of `54aee67`, sign-off's
lock, design, bench, coverage and mutants checks passed (bench 18 of 18,
throughput 1000, status latency 4, lines 98.7% and branches 97.9% by the
design's own bench, mutants 93.3% with the two survivors below), and
every bench run passes in Verilator. On the same RTL the four-state
reset check, the controller pulse check and the root gate checks passed,
and each rejected its failing case. On main's RTL and bench (`949f61d`,
repairs P1 to P17), `signoff run --only
lock,design,bench,coverage,mutants` passed (bench 18 of 18 items,
throughput 1000, status latency 4, lines 98.7% and branches 98.1%,
mutants 93.3% with the two survivors below, control 80.0%), every bench
run passes in Verilator at 8 planes, `program_short` and `window_hits`
pass at 10 planes and `program_overlap` fails there (below), and the
four-state reset check, the controller pulse check, the root gate checks
(`gating`, `reset_random`) and the 10-plane bench's failing case passed.
An own `signoff run --early` on the fifteenth pass's placement passed
(lock, constrained, exceptions, sdc, placement).

Open, each miss with its figure in `signoff/pending` under a key without
a colon (our own scripts; the sign-off command had no open item on the
fifth pass):

* **Layout and sign-off of main's RTL** (repairs P12 to P17): the
  fifteenth pass (`make signoff` of `a4f1511`) was started at 08:22 UTC
  on 2027-01-01 and stopped by the landing at about 12:25 UTC in its
  first repair round, after a clean detailed route (-0.383 ns routed at ss);
  `make signoff` in `/var/cache/sapote-nfe/release23` takes it up again.
  The last finished and signed-off layout is the twelfth pass (RTL
  `54aee67`).
* **The twelfth pass's first record run** failed only its RTL comparison
  (2,006 of 20,632 registers' next states reported different, 538
  unmatched) while the idle-power step's netlist build ran beside it; the
  second record run on the same layout and the same check alone both
  passed. The cause is not found and no tool fault is claimed; `make
  signoff` runs the record run before the idle-power step, not beside it.
* **Limits and weaknesses left by the repairs** (read from the RTL and the
  bench runs, not from a layout):
  * A third segment that waits for its window while the slave holds the
    write channels (8 core cycles in a row) fails its program once a later
    program waits behind it and 16 words stand in the data-in FIFO, or
    once its own words fill that FIFO (the interface's Writes section
    states both). So whether such a program completes depends on whether
    another die's program follows it. The interface promises nothing for
    a program with three segments holding unwritten words during a hold,
    and the later program completes (`program_wait` k0 to k3). A hold
    that starts while such a segment already waits with 16 words in the
    FIFO drops it 8 core cycles later, when a later program's words can
    already overrun the FIFO; this was read from the RTL and no case
    drives it.
  * A further segment or the commit of a program whose segment waits
    stays at the head of the request FIFO until the segment goes on or
    its program is dropped. Reads and column changes of other dies behind
    it wait as long, up to the length of a `WREADY` hold, and a program
    whose `80h` finds the request FIFO full of them fails at once, as the
    interface states. The 16-word bound was derived from the RTL and is
    not measured at the ports. A new program's first segment that waits
    behind two segments of the plane's previous program (after `15h`) is
    not dropped, and no case drives it.
  * While the stream plane's window has room for a burst, or its address
    is being formed, other planes issue no fill read. After a stream
    restart their fills can wait about 4 us, which delays their RDY (the
    interface's Reads section states it).
  * A stream refetch that needs a full page-base multiply (the first
    `05h` or `06h` of a plane after a register write) still waits behind
    other planes' multiplies. The cases `refetch_under_misses` check the
    refetch's first 64 words.
  * A column change's refetch can still be late, against the interface's
    Data-out stream bound, which counts only beats of other planes
    outstanding at the `E0h`: a burst that another plane requests in the
    first 150 ns after the `E0h`, before the restart reaches the core, can
    come back ahead of the refetch. In a sweep of the gap between other
    dies' commands and the column change (0 to 39 cycles, five mixes of
    `31h`, `3Fh`, `85h` and `10h`, not kept in the bench), every late
    refetch had such a burst or beats out at the `E0h`. Not mended; only a
    crossing of its own could tell the core sooner.
  * Program segments and confirms of other dies still go ahead of the
    stream's request, 4 core cycles each, and reads that do not move the
    stream reach the core one at a time, about 8 cycles apart. In that
    sweep the refetch AR came at most 242 ns after the `E0h`.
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
  * The bench runs at 8 planes. At 10 planes only `program_short` runs
    in CI (`make bench-planes`); the other runs are not simulated there.
  * At 10 planes the bench run `program_overlap` fails (it passes at 8):
    programs of eight short segments at the bus rate, each sent to the
    next of the five dies as soon as it is ready, with AXI always ready.
    A segment waits for its window's slot while the head segment's drain
    bursts and pops wait behind the other dies' drains and copies (250 to
    600 ns a segment in its signal dumps), and its own data-in overruns the
    data-in FIFO (status E1h). The interface's Writes section fails a
    waiting segment whose own data-in reaches 64 data-in cycles without
    reference to a hold, so the outcome is within its words, but a program
    fails with the write channels never held. Not mended; the run is kept
    out of CI as a listed miss (`bash scripts/bench_planes.sh 10 rtl
    program_overlap`).
  * The root clock gate checks (`scripts/gate_checks.sh`) pass on the
    `gating` and `reset_random` runs and fail on the `axi` run, which
    itself passes: an APB write of `PAGE_BYTES` opens the core_clk root
    gate, against the specification's rule that APB accesses never open
    one. In that run the stream is parked in mid-page with a full data-out
    FIFO when `PAGE_BYTES` drops from 18,592 to 4,096. The stream reads the
    page length live from the NAND bank, so its queued words fall past the
    new page end and are dropped, the FIFO's level falls, and the stream
    progress wake source opens the gate. The data-out engine then refills
    the FIFO from the window and every word is dropped again. With 30 us
    of idle after the write, the gate stayed open for 494 core_clk edges
    (6.2 us, 466 words) and issued no AXI traffic. It happens once for each
    `PAGE_BYTES` write that shrinks the page under a partly read stream.
    A stream that takes its page length at each restart, as the window
    does, would remove it. This was found by signal dumps of the `axi` run
    and is not mended in the RTL of the thirteenth pass.

* **Release 1.1**: one `make signoff` of one commit from a clean clone,
  on main's RTL and flow, has not reached its end in one run. The
  twelfth pass, main's layout, was taken up again three times in its
  clone (see the top of this file), and no release run has finished on
  it; `doc/release.rst` and `doc/integration.rst` still describe release
  1.0.
* **Clock trees**: on the twelfth pass's final layout core_clk reads
  4.115 ns of insertion and 0.649 ns of skew at ss, nand_clk 3.524 and
  0.627 ns, against 3.5 and 0.6 ns (`make clock-figures`, FAIL; fifth
  pass 4.94 / 1.86 and 5.00 / 2.22 ns). The slew rounds' repeaters on the
  two core_clk root nets, which took their far pins from 0.69 ns of slew
  to under 0.5, added 0.12 ns to core_clk's insertion (3.994 ns before
  them). The grid tree meets both limits at the tree stage on placement
  parasitics (3.463 / 0.509 and 3.256 / 0.537 ns, seventh and eighth
  passes); the routed clock wires on met3 to met5 add the rest. On the
  eleventh pass's detailed route the trunk nets carried 1.5 to 2.7 times
  the wire capacitance that the tree stage assumes
  (`runs/eleventh_full_pass.rst`), and trunks held to met4 and met5 did
  not converge in global routing (`runs/twelfth_full_pass.rst`).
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
* **Slew rounds**: two are made, each followed by its own antenna stage,
  and nothing repeats them until no pin is over the limit: on the twelfth
  pass the first round's antenna stage loaded one SRAM data net past 0.5
  ns at ss, and the second round's reroute left no net over the antenna
  ratio. A round's clock-gate copy and leaf rules act at 0.24 ns at ss,
  a proxy for sign-off's 150 ps at tt that rests on that pass's ratio of
  the two corners (1.70). Register clock pins over 0.21 ns at ss (about
  125 ps at tt) are only counted: 547 on 63 leaf nets at the second slew
  round's start, the worst 0.238 ns.
* **Crossing list**: the synchroniser entry names the top bit of each
  FIFO's write pointer by the register that synthesis keeps (binary or
  Gray, equal in both codes), which changed for the data-in FIFO between
  netlists; a netlist that keeps the other one fails sign-off's
  crossings check until the list is mended.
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
| `make test` | the CI checks: sign-off's lock, design, bench, coverage and mutants checks, the `program_short` run at 10 planes and its failing case, the model self-test, the clock controller pulse check, the four-state reset check and the root clock gate checks with their failing cases, the flow through placement, every mode's constraints on the placed design, the floorplan target check and its failing case, and sign-off's early run |
| `make bench-planes` | the `program_short` run at 10 planes (`scripts/bench_planes.sh PLANES [RTL] run ...` builds the bench at any plane count) |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make finish` | the rest of the flow: clock trees, routing, the repair stage, the antenna stage, the trim round and the two slew rounds with their antenna stages, the final database, netlist, SPEF and GDS |
| `make repair` | the repair stage on the routed database: two rounds by default (`REPAIR_ROUNDS`), each with design rules, setup and hold in func, shift and capture in turn and a reroute of the changed nets (antenna rounds in the last reroute only with `REPAIR_ANTENNA_ROUNDS`), the second round also mending routed slew, test outputs and SRAM pins from the extraction with the rules for routed databases, and every mode's figures at ss and ff after each round |
| `make antenna` | the antenna stage on the repaired database: diode rounds, each with a detailed route, until the check is clean or `ANTENNA_STAGE_ROUNDS` (6) are made |
| `make trim` | the trim round (`TRIM_ROUNDS`, 1) on the antenna stage's database: a renamed copy and its extraction, one more repair round with the rules for routed databases (far diodes off, chains to far clusters and test outputs, buffers at a free place beside SRAM pins), its reroute and an antenna stage, then every mode's figures at ss and ff |
| `make slew` | the slew rounds (`SLEW_ROUNDS`, 2) on the trim round's result: repeaters on clock-tree nets over the slew limit at ss, a clock-gate copy or a stronger buffer for leaf nets with register clock pins over 0.24 ns at ss, chains on every signal net over the limit, setup repair below 0.05 ns, a reroute and an antenna stage each, then every mode's figures at ss and ff |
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
| `scripts/` | the CI driver, `make signoff`'s driver, the bench at another plane count, and our own checks: floorplan targets, pulses, resets, scan shift, clock figures, idle power |
