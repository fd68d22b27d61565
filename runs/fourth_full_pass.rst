Fourth full pass
================

The fourth full pass is the closing run of this release. It ran
``make signoff`` in a fresh clone of the repository under
``/var/cache/sapote-nfe/release5`` at commit ``93485ab``, with twelve
threads for the flow (``FLOW_CORES=12``). While the layout ran, the clone
was brought forward, each time before the stage that the new commits
touched:

* to ``1180741`` and then ``ac341c2`` during routing: the testbench (bench
  cases for D7 and G2 to G4, and the bench run ``open_findings``), the
  documents and a Makefile target, none of which the layout reads;
* to ``a1ebf62`` before the repair stage: its routing session routes the
  nets without wires by a plain global route without layer adjustments;
* to ``bde203a`` after the first attempt of the repair stage stopped (see
  below): the mode sessions also destroy the wires of nets whose pins
  changed on cells that kept their masters.

The RTL, the constraints and the flow up to detailed routing are those of
``93485ab``, and the repair stage is that of ``bde203a``. Every later
commit leaves them as they are.

What changed since the third pass
---------------------------------

* The decoder keeps a queued commit's fields through a confirm that sends
  nothing (design review D7).
* The repair stage routes every net without wires and fails on one left,
  and ``make finish`` ends with ``make routed-check``
  (``repair_stage.rst``).
* Obstructions on met4 and met5 keep signal wires 0.5 um clear of the die
  edge, after a met5 wire end of the third pass stood 0.065 um past it.

Layout
------

The layout took 4 h 10 min from start to GDS at twelve threads, 35
minutes of it in the repair stage's first attempt and the stop after it:
synthesis 3 minutes, floorplan 2, placement 26, the tree stage 9, global
routing 27 (no overflow), detailed routing and its antenna round 68, the
repair stage 69 on its second attempt (its routing session 53), and the
final stage 5.

.. code-block:: text

   Total          2717649        965800           35.54%             0 /  0 /  0
   worst slack max 0.218      (after the tree, placement parasitics)
   worst slack min 0.150
   [INFO GRT-0012] Found 1012 antenna violations.     (after detailed routing)
   [INFO ANT-0002] Found 87 net violations.           (after one round)

The first attempt of the repair stage stopped in its routing session with
``[ERROR DRT-0206] checkConnectivity error`` on
``u_core.u_host_engine/_14347_``: repair had swapped input pins on five
cells whose masters stayed the same, so their nets kept wires that no
longer reached their pins. ``bde203a`` compares every net's pins before
and after repair and destroys the wires of any net that changed (6 nets
in the functional session). The three mode sessions and the routing
session were then run again from the same routed database. The final
stage first stopped on a full disk while copying the repaired database,
and was rerun after old run folders were deleted. The first attempt's
logs are kept in the clone's ``build/attempt1``.

The repair stage's sessions, by their own report at ss and ff:

.. code-block:: text

   mode     corner  setup_ns   hold_ns setup_ep    slew     cap
   before repair, on the routed database
   func     slow     -0.361     0.367        7    3929      10
   after the functional, shift and capture sessions, before the reroute
   capture  slow      0.005     0.237        0    1024       9
   capture  fast      4.246     0.066        0      23       4
   after the reroute, from a fresh extraction
   func     slow     -0.566     0.234       12    2653      83
   func     fast      3.506     0.037        0     632      14
   shift    slow      5.143     0.291        0    2653      89
   shift    fast      9.448     0.056        0     632      15
   capture  slow     -0.566     0.234       12    2653      83
   capture  fast      3.506     0.037        0     632      14

The routing session rerouted 4,590 nets: global routing without overflow
in 14 s, detailed routing to 0 violations, and two antenna rounds from
168 nets to 48 and then 9. No signal net is left without wires.

The reroute cost 0.57 ns of setup. The mode sessions repair with the
routed database's SPEF, and nets that they create or whose wires they
destroy have no parasitics there, so the resizer takes them from wire
load models (EST-0027) and sizes their buffers for almost no wire. The
worst path after the reroute ends at ``din0[31]`` of window 7's SRAM
through ``wire79873``, a ``clkbuf_1`` that repair_design had inserted and
that drives 0.230 pF with 4.2 ns of slew once routed (3.2 ns of the
path). 194 such ``clkbuf_1`` cells are in the final netlist, and the
slew misses at ss rose from 1,024 to 2,653 pins, 1,249 of them diodes on
those nets. In the third pass the same kind of nets were among the 323
without wires, which hid their load. A second repair round on the
rerouted database with its own extraction, followed by a reroute of the
nets it changes, is the fix, and it is not built.

A second repair session on the rerouted database, with that database's
own extraction, was tried on a copy beside the sign-off run. By its own
estimate before rerouting it brought func at ss from -0.566 to +0.048 ns,
with 1,092 slew misses and no capacitance miss, and changed 533 cells and
1,146 nets. Its reroute was stopped in the first detailed-routing
iteration to keep memory for sign-off, so no routed figure exists.

Sign-off
--------

``make signoff`` started ``signoff run --record`` and
``signoff run --release`` side by side on the final GDS. The kernel's
out-of-memory killer stopped the record run after ten checks, while the
hand-off views and a trial beside the run were being written. It was
started again on its own with four jobs. The run with the release bars
went on to its end:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        18 of 18 items passed
   FAIL  lvs          10 of 11 items passed
         fail pending/*: nothing fails under the pending row sapote_nfe:lvs: remove the row
   FAIL  antenna      0 of 1 items passed (9 nets)
   PASS  coverage     3 of 3 items passed
   PASS  power        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  corners      15 of 15 items passed
   PASS  ir           2 of 2 items passed      (static drop 0.32% VDD, 0.31% VSS)
   PASS  macros       7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  rtl          4 of 6 items passed
         fail registers: 3263 of 19175 registers' next states differ from the RTL
         fail macros: 8 of 472 macro inputs differ from the RTL (csb0 of each SRAM)
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       22 of 27 items passed
         fail tree/func: core_clk, nand_clk: drives 5 registers with no tree between
         fail port_skew/func/ss_100C_1v60/core_clk: 0.51676 ns (at most 0.5), 3 of 477
   PASS  sdc          35 of 35 items passed
   FAIL  routing      5 of 6 items passed
         fail pending/*: nothing fails under the pending row sapote_nfe:routing: remove the row
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   9 of 28 items passed
         fail slew/func/ss_100C_1v60: 2665 pins over; worst ANTENNA_9524/DIODE 4.712 ns (at most 0.5)
         fail capacitance/func/ss_100C_1v60: 83 pins over; worst .../u_sram/wire79896/X 258.8 fF (at most 81.49)
   FAIL  slack        58 of 60 items passed
         fail setup/func/ss_100C_1v60: -0.56721 ns, ...stage_plane[5][0] to g_window[7] SRAM din0[31];
              12 of 39949 endpoints miss, by 3.819 ns in all
         fail setup/capture/ss_100C_1v60: -0.56721 ns (the same path)
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   FAIL  record       11 of 19 items passed   (runs/signoff.csv holds the second pass's figures)
   SIGNOFF FAIL sapote_nfe (not signed off): 21 passed; failed: rtl, routing, antenna, lvs,
   slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Routing and LVS fail only on the pending rows that the third pass left for
its 323 unrouted nets, which the clone's pending list still held. The
record run before it was stopped had also passed gatesim (24 of 24). It
was started again and had not finished when this record was written, so
``runs/signoff.csv`` still holds the second pass's figures and the release
run's record check compares against them.

The rtl check compares the final netlist with the RTL register by
register. 3,122 registers are listed as unmatched and 39 as undecided, most
of them the windows' segment-list and position registers (``list_words``,
``list_start``, ``write_position``, ``read_position``) and the injector's
lanes. The final netlist equals synthesis by the equiv check, and the
bench's runs pass on it (gatesim), so the difference lies between the RTL
as the check reads it and the synthesised netlist. The second pass passed
this check on the RTL before program staging. Its cause is not traced.

Our own checks in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - every signal net routed, and its case
     - PASS (141,720 nets), case PASS
   * - scan shift, and its cases
     - PASS: 8 chains, 19,206 scan flops, 2,905 shift cycles
   * - four-state reset check, controller pulses in RTL and on the netlist,
       root clock gate checks, and their cases
     - PASS (2 pulses per capture on the gated and free outputs of both
       fast domains, 20 ``scan_clk`` pulses in 20 shift cycles, 0 in
       functional idle on the gated outputs)
   * - clock figures, and its case
     - FAIL (figures in the README and the pending list), case PASS
   * - floorplan check
     - PASS
   * - hand-off views and their damaged copies
     - HANDOFF PASS, case PASS
   * - idle power
     - FAIL: 17.6% (8.458 mW idle against 48.100 mW, tt), 5.624 mW of it in
       the free branches' clock trees and 1.673 mW in the 501 free-branch
       registers clocked on every edge
