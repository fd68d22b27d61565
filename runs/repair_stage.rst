Repair stage on the routed database
===================================

The second full pass (``second_full_pass.rst``) closed the functional mode
but left three groups of misses that the flow could not see or reach:
setup in both test modes on the reset pins, slew and capacitance at the
slow corner, and 14 antenna violations at SRAM pins. This record covers
the test-mode reset constraints, the new repair stage between routing and
finish (``make repair``) and the buffers at test inputs and SRAM pins. All
figures below come from the release 3 layout of that pass (commit
``aab9d5c``), copied into a scratch tree, at four threads.

Test-mode resets
----------------

In the test modes each reset bypasses its synchroniser and reaches its
domain straight from the pin, through the mux in ``nfe_reset_sync``. The
shift and capture SDC treated the pins as asynchronous inputs on
``scan_clk`` under the 10 ns crossing bound, which the reset distribution
(about 10.5 ns at ss, most of it repair buffers across the die) cannot
meet:

.. code-block:: text

   Startpoint: core_rst_n (input port clocked by scan_clk)
   Endpoint: u_core_bank/u_seed_low.u_gate.u_cell_copy1
   10.4569   data arrival time
   -0.8563   slack (VIOLATED)

We first timed the resets in shift as tester pins on ``scan_clk`` with the
south edge's 16 ns budget. That closes every path into the scan flops and
clock gates, but the ten flops of each clock controller run on the
functional clocks in shift and take the same pin, so the 16 ns budget
(plus the mean clock arrival that the budget counts from) lands inside the
10 ns crossing bound:

.. code-block:: text

   fail setup/shift/ss_100C_1v60: -19.247 ns (at least 0), nand_rst_n to
   u_nand_occ.pulse_first$_SDFF_PN0_/D; 10 of 15853 endpoints miss

What the tester actually does is hold every reset high from the first
shift cycle to the end of the capture. A reset asserted during a shift
would clear the AXI valid and ready flops on the chains and restart the
controllers' pulse generators. Both test SDC files therefore hold the three
reset pins at 1 by case analysis, with the reason written beside it, and
the functional mode keeps them free under the 10 ns bound. The 10 ns bound
itself is unchanged.

The scan shift simulation (``tests/scan/nfe_scan_tb.sv``) now drives the
resets and ``scan_en`` from the testbench, runs one capture after the full
shift, and reports ``SCAN FAIL reset asserted in ...`` if any reset falls
between the first shift cycle and the end of the capture.
``scripts/scan_shift.sh`` runs the same netlist a second time with
``core_rst_n`` pulsed low in shift cycle 32 and fails unless that line
appears. On the release 3 netlist (``6_final.v``):

.. code-block:: text

   chain 7: 2321 bits out after 112 cycles, all as shifted in
   SCAN PASS 8 chains, 2433 shift cycles
   reset case: a reset pulse in shift is reported

The capture-mode ``[[crossing]]`` entry for the reset pins was removed from
the sign-off configuration, since with the pins held there is no crossing
left for it to describe (sign-off failed it as matching nothing).

With the resets held, nothing crosses between clocks in shift any more, and
sign-off's ``exceptions`` check failed the shift file's crossing bounds as
matching no path (``set_max_delay at constraints/sapote_nfe_common.sdc:71
from constraints/sapote_nfe_shift.sdc:49``). The shift file now sets no
crossing bounds and says why. On the release 3 layout with the held resets,
sign-off's ``slack`` passed in every mode and corner (shift +3.291 ns,
capture +0.080 ns of setup at ss), and ``crossings``, ``constrained`` and
``sdc`` passed.

Repair stage
------------

``make repair`` reads ``5_route.odb`` and runs one OpenROAD session per
mode, because the timer keeps one set of constraints at a time. Each
session reads both corners' parasitics (sign-off's own SPEF when
``NFE_REPAIR_SPEF_SLOW`` and ``_FAST`` are given, otherwise the stage's
extraction of ``5_route.odb``), the mode's SDC, and then:

1. in the functional session only, removes the fillers and places the pin
   buffers described below,
2. runs ``repair_design``, ``repair_timing -setup`` and
   ``repair_timing -hold`` against both corners,
3. locks every cell that kept its master, runs ``detailed_placement`` so
   that only new and resized cells move, and unlocks them,
4. destroys the wires of every net on a new or resized cell and records
   those cells.

A fourth session starts incremental global routing, sets each recorded cell
down where it stands so that its nets are marked, ends the incremental
route, runs ``detailed_route``, repeats antenna repair and detailed routing
for up to two rounds, places fillers again and writes ``5_4_repair.odb``.
The figures after the stage come from a fresh OpenRCX extraction of that
database at both corners, one session per mode, and are gathered in
``reports/.../5_4_repair_figures.txt``. ``make finish`` copies
``5_4_repair.odb`` to ``6_1_fill.odb`` and runs the stock final report and
GDS steps on it, so that ``6_final.odb`` and the GDS that sign-off reads are
the repaired layout.

Pin buffers
-----------

The same procedures (``flow/scripts/repair_pins.tcl``) run before global
routing in a full build (from ``global_route_hooks.tcl``) and in the repair
stage:

- a ``buf_4`` at every test input port (``scan_in*``, ``scan_en``,
  ``test_mode``) that does not already drive a single buffer. Case analysis
  kept ``buffer_ports`` away from them, and ``scan_in[0]`` drove 453 fF in
  shift against the 199 fF limit of the port's driver.
- a ``buf_4`` next to each SRAM ``dout1`` pin that is over the macro's
  27.56 fF limit at the slow corner.
- a ``buf_4`` next to each SRAM input pin that breaks the antenna rule on
  the routed database (in the repair stage), or whose driver lies beyond
  the far edge of the macro (before routing). The long wire then ends on a
  real gate, which diodes can protect, instead of the 0.06 um2 that the
  macro's view is given.

In the trial the functional session added 9 test input buffers, 5 SRAM read
data buffers and 14 SRAM input buffers.

Trial on the release 3 routed database
--------------------------------------

The trial ran ``make .../5_4_repair_figures.txt FLOW_CORES=4`` with
sign-off's release 3 SPEF as the starting parasitics.

The stage ran from 03:50 to 05:01 at four threads: about 5 minutes for each
mode's session (3 of them reading the two SPEF files), and 62 minutes for
the routing session. Of that, the first detailed route took 17.5 minutes
and each of the two antenna rounds another 20, most of it pin access (6.5
to 8.5 minutes a time) and the router's first passes over the whole die.

.. code-block:: text

   Test input buffers added: 9
   SRAM read data buffers added: 5
   SRAM input buffers added: 14
   [INFO RSZ-0039] Resized 1242 instances.
   [INFO RSZ-0038] Inserted 323 buffers in 1044 nets.
   Repair in func: 1594 new or resized cells, 4321 nets to reroute
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 18 net violations.
   [INFO GRT-0015] Inserted 551 diodes.
   [INFO ANT-0002] Found 20 net violations.
   [INFO GRT-0015] Inserted 180 diodes.
   [INFO ANT-0002] Found 4 net violations.
   Repair routing took 62.0 minutes

The shift and capture sessions changed little (13 and 6 cells), since the
functional session had already fixed the shared design-rule misses and
both test modes have several nanoseconds of setup to spare at ss once the
resets are held.

Before and after, from the stage's own reports (slew and capacitance are
the number of pins over their limit). "Before" is the release 3 routed
database with sign-off's parasitics and the new test-mode SDC. "After" is
``5_4_repair.odb``, extracted by the stage.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup before (ns)
     - setup after (ns)
     - hold before (ns)
     - hold after (ns)
     - slew before
     - slew after
     - cap before
     - cap after
   * - func
     - ss
     - 0.080
     - 0.440
     - 0.501
     - 0.383
     - 5,076
     - 1,389
     - 5
     - 2
   * - func
     - ff
     - 4.187
     - 4.077
     - 0.092
     - 0.084
     - 171
     - 208
     - 0
     - 2
   * - shift
     - ss
     - 3.291 (a)
     - 4.629
     - 0.501 (a)
     - 0.383
     - n/a
     - 1,389
     - n/a
     - 3
   * - shift
     - ff
     - 9.084 (a)
     - 8.972
     - 0.092 (a)
     - 0.084
     - n/a
     - 208
     - n/a
     - 2
   * - capture
     - ss
     - 0.080 (a)
     - 0.440
     - 0.287 (a)
     - 0.258
     - n/a
     - 1,389
     - n/a
     - 2
   * - capture
     - ff
     - 4.187 (a)
     - 4.077
     - 0.060 (a)
     - 0.070
     - n/a
     - 208
     - n/a
     - 2

(a) From sign-off's slack check on the release 3 layout with the new SDC.
The stage measured its shift and capture figures only after the functional
session had changed the layout, so slew and capacitance before are given for
the functional mode alone.

Note that in this trial both corners of the "after" figures were extracted
with the platform's nominal rules file, because the platform overrides
``RCX_RULES`` (see below), so the fast corner's hold figure there is only
a guide. Sign-off's own run on ``5_4_repair.odb``, which extracts with the
maximum and minimum rules, gave:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
     - slew misses
     - capacitance misses
   * - func
     - ss
     - 0.165
     - 0.389
     - 1,855
     - 1
   * - func
     - ff
     - 4.191
     - 0.086
     - 206
     - 0
   * - shift
     - ss
     - 4.483
     - 0.389
     - 1,855
     - 2
   * - shift
     - ff
     - 9.170
     - 0.086
     - 206
     - 0
   * - capture
     - ss
     - 0.165
     - 0.293
     - 1,855
     - 1
   * - capture
     - ff
     - 4.191
     - 0.061
     - 206
     - 0

.. code-block:: text

   fail slew/func/ss_100C_1v60: 1855 pins over; worst u_nand_occ.u_gated_mux.u_cell/S 2.544 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_core.u_page_cache/g_window[4].u_window/u_sram/u_macro/dout1[25] 28.16 fF (at most 27.56)
   fail capacitance/shift/ss_100C_1v60: 2 pins over; worst port_scan_in_5_buffer67722/X 396.7 fF (at most 353.4)
   fail nets: 4 nets break an antenna rule

Every mode meets setup and hold at ss, tt and ff, so the slack row of the
pending list no longer has anything under it. Of the 5,189 pins over the
slew limit at ss in release 3, 1,994 are left, and 1,047 of those are flop
clock pins. Most of the rest hang off nets that every mode holds constant:
``test_mode``, and the ``shift_select`` gate that drives the controllers'
mux selects at 2.54 ns. ``repair_design`` skips a net under case analysis,
and each of our three SDC files holds these, so no session repairs them.
They need a design-rule pass with the test pins released (or a buffer tree
at the port), which this trial did not have. Of the capacitance misses,
the five ``dout1`` pins of release 3 are gone, ``dout1[25]`` of window 4 is
new after the reroute, and ``scan_in[0]`` is fixed, but the ``buf_4`` at
``scan_in[4]`` and ``scan_in[5]`` is too weak for their 380 to 400 fF. The
port buffer is now a ``buf_8``, which has not been rerun.

The four antenna violations left after the stage are
new ones on rerouted nets (one SRAM ``addr0`` pin of window 4, two buffer
inputs in the NAND decoder, one clock net), not the 14 of release 3, which
the SRAM input buffers removed.

What was not run
----------------

- The full flow with the new stage (``make finish`` from a clean
  checkout) was not run, so the buffers placed before global routing
  (``global_route_hooks.tcl``), the stage's own extraction of
  ``5_route.odb`` and the final report and GDS steps on the repaired
  database have not been exercised. Only the repair, routing and report
  sessions ran, on a copy of the release 3 routed database.
- The stage missed two targets: it left 4 antenna violations, and it took
  about 80 minutes at four threads, which is likely over the 40 minutes
  at eight that a full build allows for it. Most of the time went to the
  4,321 nets that the functional session's 1,242 resized cells sent back
  to the router, and to the two antenna rounds, each a full incremental
  detailed route.
- In the trial the fast corner was extracted with the same rules as the
  slow one. The stage now names the maximum and minimum calibre rules
  itself (``NFE_RCX_SLOW``, ``NFE_RCX_FAST``), and that change was not rerun.
- The placement check reports a padding miss at three cells beside the
  SRAMs (``u_sram/u_macro_159`` and two more) after every legalisation,
  in the shift and capture sessions too, where only a handful of other
  cells moved, and a fourth (``u_nand_side/decoder/_7952__345``) after the
  fillers went in. DRC was not run on the repaired layout, so whether
  they break npc.2 is open.
- The shift SDC without crossing bounds was checked only on the repaired
  layout, where sign-off's ``constrained`` (26 of 26) and ``exceptions``
  (3 of 3) passed. ``crossings`` and ``sdc`` ran on release 3 while the
  shift file still had its bounds, and were not repeated.
- Of sign-off's checks, only ``slack``, ``constrained``, ``exceptions``,
  ``electrical`` and ``antenna`` ran on the repaired layout, and
  ``crossings`` and ``sdc`` on release 3 with the new SDC. ``clocks``,
  ``routing``, ``placement``, ``drc``, ``lvs``, ``equiv`` and the netlist
  simulations (scan shift included) were not run on it, since the stage
  writes no netlist until ``make finish``.

Unrouted nets found in the third full pass
------------------------------------------

The trial above did not run sign-off's routing or LVS checks on the
repaired database. In the third full pass, ``make handoff`` found 323
drivers without parasitics in the SPEF of the final layout, and a count on
the final database found 323 signal nets with no wires, every one driven by
a cell that the stage had added in a mode session (hold buffers, slew
buffers and SRAM read-data buffers). The routing session marks the cells in
its list of changed cells by setting them down where they stand, which
reroutes nets that global routing already knew, but nets created in an
earlier session had no guides and were not routed, and detailed routing
reported no violation.

The cause was in incremental global routing. It reroutes only the nets
whose pins differ at ``global_route -end_incremental`` from those it read
at ``-start_incremental``, so a cell set down where it already stood
changed nothing, and the session rerouted no net at all. The nets that
detailed routing did route had kept their guides from the flow's first
global route, and the 323 new nets had none. A probe on the third pass's
capture-session database showed it:

.. code-block:: text

   loaded: nets without wires 4660, without guides 323
   after incremental (cells set down in place):  without guides 323
   after incremental (one pin of each net taken off before the start
   and put back after it): [INFO GRT-0009] rerouting 4660 nets.
                           without guides 0

Taking one pin off before the start and putting it back after made the
incremental router route every such net, but on a trial of the routing
session with three threads on the same database that route ended with
overflow (GRT-0115), and after the first antenna round had inserted 2,481
diodes on 241 nets, detailed routing stopped with ``[ERROR DRT-0352] Input
route guides are congested.`` A plain ``global_route`` in the routing
session routes only the nets without wires and leaves the others alone.
With the flow's layer adjustments, which hold back up to 45% of a layer,
it also ended with overflow:

.. list-table::
   :header-rows: 1

   * - global route of the 4,660 nets
     - usage
     - overflow (total, max H / V)
     - time
   * - layer adjustments 0.45, 0.35, 0.10 (the flow's)
     - 7.76%
     - 461, 6 / 5
     - 5 min 17 s
   * - no adjustments
     - 3.63%
     - 0, 0 / 0
     - 14 s

The routing session now takes the adjustments off, routes the nets
without wires globally, and stops if any of them has no guide. Should an
antenna round still leave congested guides, they are written again
unmarked and detailed routing is repeated once. After detailed routing
and the antenna rounds the session counts the nets without wires again
and fails on any. ``make finish`` ends with ``make routed-check`` on the
final database, and ``make routed-check-case`` destroys one wire and
must see the check fail. The check reports 323 nets on the third pass's
final database.
