Fifth full pass
===============

The fifth full pass lays out the RTL of this release's main line: the
program path's review fixes L1 to L8 and the idle-power bank gates (I1),
with the tree stage's slew step and the repair stage at a 0.45 ns setup
margin. It ran in a fresh clone under ``/var/cache/sapote-nfe/release8``
with twelve threads (``FLOW_CORES=12``). Synthesis, floorplan and placement
came from an earlier ``make finish`` of commit ``ce3546e`` in another clone,
whose RTL, constraints and flow up to placement equal this pass's; its
tree stage had stopped (see below) and everything from the tree stage on
was run again here.

The clone was at ``6ee0261`` from the tree stage on and was brought forward
to ``07e7d2a`` before the repair stage's first reroute was run again (see
below). Only the repair stage's routing session changed between the two.

Tree stage
----------

The first attempt of the tree stage, in the earlier clone, stopped in the
port-register step:

.. code-block:: text

   Port registers of core_clk, round 1: mean 4.046 ns, 24 early and 32 late groups, 35 delay cells, 24 steps
   [ERROR EST-0104] inconsistent parasitics state
   Error: cts.tcl, 6 EST-0104

The same steps passed in a top-level session on the same placement, and
gave other figures (latest ``nand_clk`` sink 4.785 ns there, 4.866 ns in
the stage). The flow sources the tree stage inside a procedure, so the
stage's ``unset pin_locations`` after the load-enable gates were copied
and moved cleared a local name, and the procedures kept the locations they
had cached for the gates before the move. Every later step then placed
buffers from stale pin locations. Cleared as ``::pin_locations``, the stage
ran to its end with the top-level figures. The fourth pass's tree was built
with the same stale cache, and the trials of the tree stage (``make
cts-trial``) run at top level, where the cache was cleared, so trials and
the flow have differed since the gate copies came in.

From the tree to detailed routing
---------------------------------

.. code-block:: text

   after the tree (placement parasitics)   worst slack max 0.068   worst slack min 0.150
   global route                            Total 2718238  941460  34.63%   0 / 0 / 0 overflow
   detailed route                          Number of violations = 0, 28 antenna nets after its antenna round

The tree stage took 10 minutes, global routing 11 and detailed routing
with its antenna round 52. The tree's figures at ss with placement
parasitics, read on the stage's database with the trial's report
(``cts_trial.tcl`` on ``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - figure
     - core_clk
     - nand_clk
   * - latest sink
     - 4.748 ns
     - 4.862 ns
   * - clock nets over 0.3 / 0.4 ns
     - 12 / 0
     - 5 / 0
   * - port registers from the mean
     - -0.256 to +0.478 ns
     - -0.275 to -0.103 ns

The latest ``nand_clk`` path runs through four ``clkbuf_16`` stages of 8
to 21 um behind the bank gate that I1 added. The slew step had halved
that gate's 70 log-row gate copies one level a round. A trial of a
one-level split on the same placement (branch ``tree-chains``,
``clock_tree_chains.rst`` there) reached 4.351 and 4.306 ns with every
clock net under 0.3 ns; it is not in this pass.

Repair stage, first round
-------------------------

The routed database, extracted, before repair and after the three mode
sessions (the sessions' own figures, before their reroute):

.. code-block:: text

   mode     corner  setup_ns   hold_ns setup_ep    slew     cap
   func     slow     -0.004     0.409        1    2942       9     before
   func     slow      0.490     0.306        0      24       0     after func
   shift    slow      5.139    -0.304        0     276       6     before shift
   shift    slow      5.037     0.320        0     235       6     after shift
   capture  slow      0.451     0.280        0     233       6     after capture
   func     fast      4.403     0.062        0       7       0     after func

The functional session added or resized 1,834 cells and left 4,713 nets to
reroute. Routed setup came out 0.56 ns better than the fourth pass's
(-0.566 ns on 12 endpoints), which we put down to the wider spread of the
stale-cache tree there, though we did not trace it path by path.

The routing session's first attempt used ``repair_antennas`` with a 30%
ratio margin. Its first detailed route converged to 0 violations, the
antenna check then found 146 nets, and the detailed route after their
repair stopped 20 minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_core_bank/g_rate\[9\].u_rate.u_gate.u_cell/CLK does not have access point

A retry in the same session, with that pin's net's wire destroyed, ran 64
iterations at 5,325 violations (4,180 shorts and 1,141 spacing, spread
over many nets) without progress, and was stopped. Both changes were
taken back, and the routing session that routed the fourth pass's three
rounds routed this round again from the same mode sessions' database.

The third attempt, from ``6df54e6``, ran no antenna round in the reroute
(``REPAIR_ANTENNA_ROUNDS = 0``). It routed in 19.7 minutes with no
violation and every signal net wired, and left the 146 antenna nets that
the check had found. The round's figures from its own extraction after
the reroute (``5_4_repair_figures.txt``):

.. code-block:: text

   mode     corner  setup_ns   hold_ns setup_ep    slew     cap
   func     slow      0.348     0.324        0     223       1
   func     fast      4.398     0.057        0       3       0
   shift    slow      5.029     0.324        0     223       1
   shift    fast      9.407     0.061        0       3       0
   capture  slow      0.348     0.281        0     223       1
   capture  fast      4.398     0.057        0       3       0

The reroute took 0.14 ns of the session's +0.49 ns, so setup at ss now
closes after one round, and the flow's default became one round (a second
round was not run on this layout). The fourth pass needed three rounds and
still missed by 0.288 ns.

Final stage
-----------

The first sign-off attempt stopped in equiv, and scan shift failed, both
on Yosys reading the final netlist:

.. code-block:: text

   ERROR: Cannot add cell `\u_core.u_host_engine/core_clk_port_delay74490' because a signal
   with the same name was already created

``insert_buffer`` numbers the cells and nets of one name from one counter,
and 38 of the port-register step's delay nets had taken the names of other
delay cells. The final stage now renames such nets (``unique_names.tcl``,
``b467b3b``) before fill, the final report and the GDS, and ``make
signoff`` was run again from the final stage on.

Sign-off
--------

``make signoff`` ran again in the clone at ``b467b3b`` from the final stage
on. Its whole ``signoff run --record`` took 67 minutes at six jobs:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  antenna      0 of 1 items passed   146 nets break an antenna rule
   OPEN  electrical   13 of 28 items passed  slew/func/ss_100C_1v60: 223 pins over; worst
                      port_test_mode_buffer_net78604_split079570/A 1.259 ns (at most 0.5)
   FAIL  clocks       24 of 27 items passed  slew/func/tt_025C_1v80: 163.23 ps (at most 150),
                      u_core.u_host_engine/rbuf_head[65]$_DFF_P_/CLK; 22 of 19023 pins over
   SIGNOFF FAIL sapote_nfe (not signed off): 25 passed; failed: clocks; open: antenna, electrical

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - fourth pass, three repair rounds
     - fifth pass, one repair round
   * - setup at the worst mode and corner
     - -0.288 ns, 5 endpoints
     - +0.214 ns
   * - hold
     - +0.062 ns
     - +0.057 ns
   * - slew misses at ss / tt / ff
     - 741 / 48 / 7
     - 223 / 16 / 3
   * - capacitance misses at ss
     - 0
     - 1 (window 0's SRAM dout1[13], 29.8 fF)
   * - antenna nets
     - 1
     - 146
   * - clock-pin slew at tt over 150 ps
     - 0 pins
     - 22 pins, worst 163 ps
   * - clock-tree slew at ss (``make clock-figures``)
     - 1.097 ns
     - 0.426 ns
   * - insertion and skew at ss, core_clk (``make clock-figures``)
     - 4.633 / 1.945 ns
     - 4.989 / 1.899 ns
   * - insertion and skew at ss, nand_clk (``make clock-figures``)
     - 3.572 / 1.015 ns
     - 4.992 / 2.219 ns
   * - power (sign-off, workload)
     - 122.0 mW
     - 121.5 mW

Our own scripts in the same ``make signoff``: routed check, scan shift,
the four-state reset check, pulses in RTL and on the netlist, the root
gate checks, the floorplan check, the hand-off views and every failing
case pass; clock figures fail on insertion and skew. Idle power reads 14.6% (6.978 mW idle against 47.900 mW, tt, with the SPEF; limit 14%), against 17.6% on the fourth pass.

The run with the release bars started after the record run and was
stopped unfinished, so this layout has no release verdict.

