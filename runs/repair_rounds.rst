Repair rounds on the fourth pass's routed database
===================================================

The fourth full pass (``fourth_full_pass.rst``) missed setup by 0.567 ns
at ss and left 2,665 slew and 83 capacitance misses after the repair
stage's reroute. This record covers the fix: later repair rounds on the
rerouted database, each from its own extraction. Every run below started
from that pass's ``5_4_repair.odb`` and its extraction, copied into a
scratch clone, with eight threads. The layout's RTL is therefore that of
the fourth pass (``93485ab``), not the RTL of later commits.

Why the first round fell short
------------------------------

The mode sessions read the extraction of the routed database and then
repair it. Nets that repair creates are not in the extraction, and with
only a SPEF read the resizer has no estimate for them and falls back to
wire-load models:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

Wire-load models know nothing of distance, so the first round put
``clkbuf_1`` cells on nets that came out 0.26 pF long once routed. We read
the same database twice, once with only the SPEF and once with placement
estimates first and the SPEF over them. The SPEF replaces the estimate of
every net it has, so the two readings agree before repair, and only the
nets that repair makes differ:

.. code-block:: text

   variant          setup_ns (ss)  after repair_design
   SPEF only            -0.566          -0.532
   estimates + SPEF     -0.566          -0.186

Each mode session now estimates from placement before it reads the
extraction.

The remaining slew misses on the rerouted database fall into three
groups. We listed every net with a pin over 0.5 ns at ss:

* 395 signal nets, most of them the first round's wire buffers and the
  antenna diodes on their nets, which ``repair_design`` fixes once their
  wires are extracted;
* nets that tie cells or the test ports hold constant, which the resizer
  does not repair (the decoder's ``grant_entry[63]`` at 2.88 ns, the
  ``test_mode`` port buffer's net at 1.98 ns);
* 40 clock nets, which ``repair_design`` leaves alone: trunk stages of
  ``clkbuf_16`` across long wires and load-enable gates (``sdlclkp_4``)
  with 16 to 19 leaf buffers. These belong to the tree stage
  (``clock_tree_fourth.rst``) and are not repaired here.

Changes
-------

* Later rounds. ``make repair`` runs three rounds: the first on the routed
  database, the second and third each on the previous round's rerouted
  result from its own extraction (``5_5_repair``, ``5_6_repair``). Each
  round runs the three mode sessions and one routing session.
* Fill cells come out in the functional session of every round, before the
  estimates. Removed after them, the estimator stopped with EST-0104.
* A clock buffer for the clock controllers' own registers. The five
  pulse-generator and scan-enable flops of each controller sat on the
  clock port's net, which sign-off's clocks check reads as registers with
  no tree between.
* A ``clkbuf_2`` in front of every port register more than 0.35 ns ahead
  of its clock's mean arrival at ss. Sign-off found core_clk port registers
  0.517 ns early (limit 0.5).
* Constant nets over the slew limit with at least 2 ns of slack have their
  loads split into clusters of 150 um, each behind a ``buf_8``.
* Rounds after the first repair setup to a 0.15 ns margin, since the
  second round's session read +0.072 ns before its reroute and -0.208 ns
  after.

Round two
---------

.. code-block:: text

   core_clk: 5 registers moved behind core_clk_registers_buffer
   nand_clk: 5 registers moved behind nand_clk_registers_buffer
   core_clk port registers: 310, mean arrival 3.843 ns, from -0.464 to 0.202; 10 earlier than 0.35 ns ahead
   Repair in func: 530 new or resized cells, 1137 nets to reroute
   Repair in shift: 50 new or resized cells, 83 nets to reroute
   Repair in capture: 5 new or resized cells, 12 nets to reroute
   Nets to route: 1183
   [INFO ANT-0002] Found 32 net violations.
   [INFO ANT-0002] Found 2 net violations.
   [INFO ANT-0002] Found 0 net violations.
   Signal nets without wires after the reroute: 0
   Repair routing took 49.9 minutes

The routing session met congested guides once in its antenna rounds
(DRT-0352), wrote them again unmarked and finished with no violation.
Figures from the round's own extraction:

.. list-table::
   :header-rows: 1

   * - figure at ss
     - after round one
     - after round two
   * - setup, func and capture
     - -0.566 ns, 12 endpoints
     - -0.208 ns, 4 endpoints
   * - setup, shift
     - +5.143 ns
     - +5.186 ns
   * - hold at ff, worst mode
     - +0.037 ns
     - +0.067 ns
   * - pins over the slew limit
     - 2,653
     - 1,118
   * - pins over the capacitance limit
     - 83
     - 0

Round three
-----------

The third round split the loads of 109 constant or slack-rich nets over
the slew limit (124 ``buf_8``) and repaired setup to the wider margin:

.. code-block:: text

   Nets over the slew limit after repair_design, with slack to spare: 109, 124 buffers added
   Repair in func: 196 new or resized cells, 403 nets to reroute
   func     slow      0.154     0.362        0     519       0       0    (session, before the reroute)
   Nets to route: 429
   [INFO ANT-0002] Found 36 net violations.
   [ERROR DRT-0352] Input route guides are congested.
   detailed_route stopped on congested guides; 726 guides written again unmarked
   [INFO ANT-0002] Found 3 net violations.
   [INFO ANT-0002] Found 1 net violations.
   Repair routing took 42.0 minutes
   ROUTED PASS: every signal net with two or more pins has a wire (142034 nets)

.. list-table::
   :header-rows: 1

   * - figure at ss, from each round's extraction
     - round one
     - round two
     - round three
   * - setup, func and capture
     - -0.566 ns, 12 endpoints
     - -0.208 ns, 4 endpoints
     - -0.273 ns, 4 endpoints
   * - setup, shift
     - +5.143 ns
     - +5.186 ns
     - +4.790 ns
   * - hold at ff, worst mode
     - +0.037 ns
     - +0.067 ns
     - +0.067 ns
   * - pins over the slew limit (ss / ff)
     - 2,653 / 632
     - 1,118 / 32
     - 736 / 7
   * - pins over the capacitance limit (ss)
     - 83
     - 0
     - 0
   * - antenna nets after the reroute (OpenROAD's check)
     - 9 (sign-off)
     - 0
     - 1

Setup does not converge. Both later rounds closed the four endpoints in
their own sessions (+0.072 and +0.154 ns), and both reroutes took them
below zero again. The third round's reroute met congested guides in two
of its antenna rounds and wrote 726 and then 131 of them again unmarked,
so detailed routing detoured around the spots the repair had filled.

Sign-off on the result
----------------------

The final database of round three went through the flow's final stage
(fill, final report, GDS) and a whole ``signoff run --record`` at commit
``dd56872`` of branch ``fourth-pass-eco``, which holds the fourth pass's
RTL with this repair stage. Sign-off will not write the record in a run
with the release bars, so ``signoff run --release`` followed as a run of
its own at ``8f06b13``, which adds only the pending list and the record.

.. code-block:: text

   OPEN  antenna      1 nets break an antenna rule: u_core.u_page_cache/g_window[4].u_window/u_sram/net65560
                      on met1 ... (ratio 419.08, at most 400.00)
   PASS  lvs          10 of 10 items passed
   OPEN  electrical   slew/func/ss_100C_1v60: 741 pins over; worst u_nand_side_decoder_grant_entry_63_split080328/A
                      2.794 ns (at most 0.5)
   OPEN  slack        setup/func/ss_100C_1v60: -0.28787 ns, u_core.u_page_cache/request[86]$_DFFE_PP_/Q to
                      u_core.u_page_cache/g_window[6].u_window/_4773_/GATE; 5 of 39954 endpoints miss
   PASS  rtl          7 of 7 items passed
   FAIL  clocks       27 of 28 items passed; fail pending/*: nothing fails under the pending row
                      sapote_nfe:clocks: remove the row
   PASS  routing      5 of 5 items passed

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - fourth pass
     - after round three
   * - setup at ss, func and capture
     - -0.567 ns, 12 endpoints
     - -0.288 ns, 5 endpoints
   * - slew misses at ss / tt / ff
     - 2,665 / 811 / 632
     - 741 / 48 / 7
   * - capacitance misses at ss
     - 83
     - 0
   * - antenna nets
     - 9
     - 1
   * - clocks items
     - 22 of 27
     - 27 of 27 and the stale pending row
   * - rtl
     - failed in a run beside the record run
     - 7 of 7

Our own scripts on the same final database: routed-check (142,034 nets),
scan shift (8 chains, 2,905 cycles), the controller pulses on the netlist
and each of their failing cases pass. The clock figures read core_clk
4.633 / 1.945 ns and nand_clk 3.572 / 1.015 ns at ss, 1.097 ns of tree
slew, and idle power 17.6% (8.468 against 48.200 mW), both failing as
before. The split buffers of the third round did not clear the decoder's
constant net ``grant_entry[63]``: its ``nand3_1`` driver still drives
every cluster buffer over the net's full span. The repair stage now puts
one more buffer at the driver after the split. In a session on round
three's database (no reroute) that took the net to 0.235 ns and the pins
over the slew limit at ss from 736 to 559 by the session's estimate. It
has not been through a layout.

The verdict of the record run was SIGNOFF FAIL: 24 checks passed (DRC
among them, 3 of 3), antenna, slack and electrical open, and clocks failed
on its stale pending row alone. The run wrote its 17 figures to
``runs/signoff.csv``. The run with the release bars then ended:

.. code-block:: text

   PASS  clocks       27 of 27 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL sapote_nfe (not signed off): 26 passed; failed: antenna, slack, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults

Trial: a fourth round at the wider margin
-----------------------------------------

After the record and release runs, one more round ran on round three's
database with the scripts of this commit (setup margin 0.45 ns, the
driver buffer after a split), as a trial outside ``make repair`` and with
no sign-off run:

.. code-block:: text

   Nets over the slew limit after repair_design, with slack to spare: 54, 113 buffers added
   Repair in func: 174 new or resized cells, 316 nets to reroute
   func     slow      0.458     0.372        0     539       0       0    (session, before the reroute)
   Nets to route: 352
   [INFO ANT-0002] Found 20 net violations.
   [INFO ANT-0002] Found 3 net violations.
   Repair routing took 39.4 minutes
   Figures of 5_7_repair                                                (own extraction)
   func     slow      0.192     0.356        0     658       0       0
   func     fast      4.028     0.067        0       3       0       0

Setup at ss closed after the reroute (+0.192 ns, no failing endpoint), so
the reroute again took about 0.27 ns, and the 0.45 ns margin covered it.
Shift and capture were not reported, 3 antenna nets remain by OpenROAD's
check, and the database was not finished or judged by sign-off. A full
pass of the current flow runs the wider margin in rounds two and three.
