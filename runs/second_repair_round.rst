Second repair round on the fifth full pass
==========================================

The fifth full pass (``fifth_full_pass.rst``) ended its record run with
clocks failed and antenna and electrical open. This run adds a second
round to its repair stage: from the extraction of the first round's
rerouted database (``5_4_repair.odb``), the functional session mends what
that reroute left over the design rules, and the round's reroute repairs
antennas. It ran in a fresh clone under ``/var/cache/sapote-nfe/release9``
at eight threads, on hard links to the fifth pass's results up to
``5_4_repair.odb`` and its two SPEF files, whose inputs (RTL, constraints
and every stage up to the first round) equal this commit's. Everything
from ``5_5_repair`` on was made here.

What the sign-off run of the fifth pass showed
----------------------------------------------

Read from its reports and from sessions on ``5_4_repair.odb`` with its
extraction:

* 221 of the 223 slew misses at ss were on 102 nets. 96 were routed nets
  of 300 to 1,900 um whose met1 and met2 resistance, not their driver,
  made the slew. The worst kind: a ``buf_8`` that the first round had put
  at a window's SRAM pins (the root of a split) drove one load 844 um
  away through 246 fF, 0.59 ns at the driver and 0.89 ns at the load. The
  first round had sized these nets from placement estimates, and their
  reroutes came back longer.
* The 22 clock pins over 150 ps at tt hung on six leaf nets: ten
  ``head_end`` registers of window 3 behind an ``sdlclkp_4`` (151.6 ps),
  four host-engine port registers behind a ``clkdlybuf4s15_1`` delay cell
  (163.2 ps), and eight NAND PHY port registers behind two more delay
  cells. At ss the same pins read 1.60 to 1.65 times their tt slew, so a
  slow-corner bar of 0.225 ns is about 140 ps at tt; 122 clock pins on 14
  leaf nets were over it.
* Window 0's SRAM ``dout1[13]`` carried 29.8 fF against 27.56 fF.

The second round
----------------

``eco_repair.tcl`` in rounds after the first, functional session, before
``repair_design``: ``buffer_sram_outputs`` on the read-data pins over
their load, ``repair_clock_pin_slew 0.225`` (the next size of each leaf
driver, or a ``clkbuf_8`` at the loads' middle behind a clock gate, which
has no larger size), and ``repair_routed_slew`` (loads grouped by a reach
of 250 um, a chain of ``buf_8`` on the straight line to each far group,
one every reach, and the next size of the driver where every load is
within reach). Setup is repaired to 0.25 ns in this round
(``REPAIR_LATER_MARGIN``), since the database met 0.348 ns.

.. code-block:: text

   Before repair in func
   func     slow      0.348     0.324        0     223       1       0
   SRAM read data buffers added: 1
   Clock pins over 0.225 ns at the slow corner: 122 on 14 leaf nets; 10 drivers resized, 4 buffers added
   Nets over the slew limit on the routed database: 102; 96 given buffer chains (272 buffers), 4 drivers resized, 2 left
   [INFO RSZ-0034] Found 214 slew violations.
   [INFO RSZ-0039] Resized 80 instances.
   Repair in func: 394 new or resized cells, 689 nets to reroute
   After repair in func, before the reroute
   func     slow      0.348     0.324        0       2       0       0

The legaliser moved the new cells by 0.1 um on average and 220.9 um at
most: chain buffers whose straight line crossed an SRAM were set down
outside it.

The shift session then counted 168 slew misses before its repair and
resized 68 cells for them. That count comes from a fault of the stage,
found while reading these figures and not fixed here: every mode session
reads the round's SPEF, which still holds the old extraction of each net
whose wires the functional session destroyed, under the same name, so
those nets carry their old parasitics in the shift and capture sessions.
It costs needless resizes, not a miss, since the reroute and the next
extraction replace them. ``est::estimate_parasitic_net`` on each net
without wires after the SPEF is read would mend it.

Reroute and antennas
--------------------

The reroute routed 765 nets to 0 violations. The antenna check then found
154 nets, ``repair_antennas`` added 1,050 diodes on 518 nets, and the
detailed route after them stopped in its second optimisation iteration,
as in the fifth pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_core_bank/g_rate\[9\].u_rate.u_gate.u_cell/CLK does not have access point

A trial of the antenna round on ``5_4_repair.odb`` alone had stopped on
the same pin. The only new diode within 15 um of the gate lay 14 um away,
and the gate's clock net had none, so the diodes were not the cause: the
pin is one of the four that pin access finds no point for
(``#stdCellPinNoAp = 4`` in every route of the pass, also in the first
detailed route), and the router stops once a worker rips up a net there.

The first form of the fix moved the gate by one site, destroyed its four
nets' wires and ran the detailed route again in the same session. That
route ran 64 iterations and ended at 5,056 violations (3,993 shorts, 1,057
spacing, mostly met1, spread over the logic band), as the fifth pass's
in-session retry had at 5,325. After the stop, the nets that the failed
route had taken up had no wires left: the session then wrote 0 diode nets
as destroyed, and the fresh session below found 2,830 nets to route. An
in-session retry starts from that half-state.

The reroute (``eco_route.tcl``, ``mk/flow.mk``) now writes the database
after the move as ``5_5_repair_retry.odb`` with the number of antenna
rounds made, and the stage runs the reroute again on it in a fresh
session, up to three times.

The fresh session found 2,830 nets without wires, the four of the moved
gate and those that the failed route had taken up, routed them to 0
violations with no stop on the moved gate, and made the second antenna
round: 52 nets, 375 diodes on 121 nets, a detailed route to 0 violations,
4 antenna nets left. The round's reroute took 37.5 minutes in that
session.

The round's figures from its own extraction (``5_5_repair_figures.txt``):

.. code-block:: text

   mode     corner  setup_ns   hold_ns setup_ep    slew     cap
   func     slow      0.282     0.337        0     337       3
   func     fast      4.390     0.052        0       0       1

Read from the same extraction: 10 clock pins over 0.225 ns at ss, against
122 before the round. Of the 340 slew and load misses, 137 are the diode
pins of the antenna rounds and most of the rest lie on the window nets.
The chains did not hold where their straight line crossed an SRAM: the
legaliser set their buffers down outside the macro, and the segment
between them, 430 um of span across a macro that blocks met1 to met4,
routed round it with 230 fF (0.5 to 0.74 ns). Others are nets that the
failed route had taken up and the fresh session routed again longer, and
three SRAM read-data pins (``dout1``) of the same kind.

Antenna stage
-------------

``make antenna`` (``5_7_antenna``) took the round's database, took its fill
cells out, made one antenna round in a session of its own (4 nets, 68
diodes on 15 nets), and routed them in 12.2 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 181.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

A detailed route in a fresh session after the diodes touched only their
nets (181 violations in its first iteration), where the same route in the
session that had just routed the design started at 17,681.

Sign-off of the second round
----------------------------

``make signoff`` in the clone at ``b539b79``, from the final stage on (the
stages before it were current): the whole ``signoff run --record`` took
66 minutes at six jobs.

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  clocks       24 of 27 items passed
         fail slew/func/tt_025C_1v80: 158.75 ps (at most 150), u_nand_side/phy.phy_rb_n[3]$_SDFF_PN0_/CLK; 4 of 19023 pins over
   OPEN  electrical   16 of 28 items passed
         fail slew/func/ss_100C_1v60: 338 pins over; worst u_core.u_page_cache/g_window[2].u_window/u_sram/
              u_core_u_page_cache_g_window_2_u_window_u_sram_net79317_chain0_380027/A 0.7476 ns (at most 0.5)
         fail capacitance/func/ss_100C_1v60: 3 pins over; worst u_core.u_page_cache/g_window[0].u_window/u_sram/
              u_macro/dout1[16] 33.95 fF (at most 27.56)
   SIGNOFF FAIL sapote_nfe (not signed off): 26 passed; failed: clocks; open: electrical

Slew at tt and ff now passes; only ss misses. Setup +0.151 ns (func and
capture at ss, from +0.214), hold +0.056 ns at ff, power 121.7 mW, IR drop
0.31%. The four clock pins over 150 ps at tt are NAND PHY port registers
behind one delay cell, 0.2557 ns at ss by sign-off's extraction of the
final layout. The round had not seen them over its 0.225 ns bar, and the
antenna stage's diodes came after it: a bar with margin for the later
stages, or the clock-pin check repeated after the antenna stage, is
needed. The run with the release bars was started after the record run
and stopped, since open items fail it by design and the machine was
wanted for the third round below.

Our own scripts in the same ``make signoff``: routed check, scan shift,
the four-state reset check, pulses in RTL and on the netlist, the root
gate checks, the floorplan check, the hand-off views and every failing
case pass; clock figures fail on insertion and skew (core_clk 4.975 and
1.889 ns, nand_clk 4.996 and 2.221 ns at ss; tree slew 0.428 ns).

Third round (trial, then the layout signed off next)
----------------------------------------------------

Two changes on the second round's result (``9b2cb1b``): chains run round
the first SRAM in their straight line, by its nearer side and 5 um clear
of it (``detour_path`` in ``repair_pins.tcl``), and every mode session
gives each net without wires its placement estimate after the round's
SPEF is read (0 nets in the third round's functional session, which reads
a fully routed database). It ran in another clone
(``/var/cache/sapote-nfe/release10``) at four threads, on hard links to
this run's results up to ``5_5_repair``, with ``REPAIR_ROUNDS=3
REPAIR_ANTENNA_ROUNDS=0``:

.. code-block:: text

   func     slow      0.282     0.337        0     337       3       0     before
   Clock pins over 0.225 ns at the slow corner: 10 on 1 leaf nets; 1 drivers resized, 0 buffers added
   Nets over the slew limit on the routed database: 106; 92 given buffer chains (323 buffers), 9 drivers resized, 5 left
   Repair in func: 409 new or resized cells, 609 nets to reroute

The reroute routed 611 nets in 30.6 minutes with no stop, and left 18
antenna nets. Its own extraction:

.. code-block:: text

   mode     corner  setup_ns   hold_ns setup_ep    slew     cap
   func     slow      0.282     0.338        0     112       3
   func     fast      4.370     0.052        0       0       0
   shift    slow      5.054     0.338        0     112       3
   capture  slow      0.282     0.284        0     112       3

The antenna stage then made three rounds in one session: 18 nets, 100
diodes on 34 nets, 2 left; 56 diodes on 7 nets, 1 left; 13 diodes on 2
nets, 0 left. It took 65.5 minutes at four threads. The final stage was
then made in the same clone at ``2cce0b3`` (``make finish``; the routed
check passed on 141,801 nets). A sign-off run of it was not made: it would
have ended after the time for landing this work. Its clock pins were not read after the
antenna stage, whose diodes raised the four NAND PHY pins of the second
round.

Sign-off of the third round
---------------------------

``make signoff`` ran in the same clone at ``ca85581`` (documents only
since ``2cce0b3``), from the final stage on. The record run ended
``SIGNOFF OPEN sapote_nfe (not signed off): 26 passed; open: clocks,
electrical``, both items open on their pending rows, in 53 minutes at six
jobs. Its figures (``runs/signoff.csv`` of that clone, not committed,
since the layout below replaces it): setup +0.151 ns, hold +0.056 ns, 60
of 60 slack items; power 121.853 mW; cell area 1,310,810 um2; wire length
6,773,670 um.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 123 pins over; worst u_core_u_page_cache_net58687_split380467/A 0.9523 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 3 pins over; worst .../g_window[0].u_window/u_sram/u_macro/dout1[7] 29.25 fF (at most 27.56)
   fail slew/func/tt_025C_1v80: 6 pins over; worst u_core_u_page_cache_net58687_split380467/A 0.5642 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 158.75 ps (at most 150), u_nand_side/phy.phy_rb_n[3]$_SDFF_PN0_/CLK; 4 of 19023 pins over

The same four NAND PHY clock pins as in the second round. Our own scripts
in the same run: every one passed except clock figures (core_clk 4.978
and 1.895 ns, nand_clk 5.006 and 2.219 ns at ss; 1.908 and 0.763, 1.882
and 0.846 ns at ff; tree slew 0.442 ns) and idle power (6.958 mW against
48.200 mW, 14.4%). The run with the release bars was stopped after its
start, as before.

The 123 slew misses (on 42 nets and two ports) were read net by net on
the round's own extraction, by a script of our own that lists each
violating net's driver, loads, diodes and pin span (not committed):

* 28 chain segments of about 215 um along a row ran on to a diode about
  430 um away, left on the driver's net by an earlier round where a load
  had been (0.52 to 0.72 ns); three more nets had a diode nearer.
* Four roots that ``repair_leftover_slew`` had set at a driver reached
  their cluster buffers over one net of 731 to 841 um (0.61 to 0.95 ns);
  the worst tt misses are on the worst of them.
* Four chain segments spanned an SRAM's height (432 to 446 um, 0.55 to
  0.62 ns), and a buf_16 drove 759 um (0.51 ns).
* ``scan_out[5]`` and ``scan_out[6]`` were driven by buffers 2,423 and
  1,537 um of path from their pins (0.56 and 0.71 ns).
* The three read-data pins over their load each drove a buf_4 about
  90 um along the row, where legalisation had set it.

A further cause showed in the round's own logs: every mode session's SPEF
read printed more than 1,000 ``STA-1652`` warnings (pin not found). The
38 nets that ``insert_buffer`` had named like a cell (26 ``core_clk`` and
11 ``nand_clk`` port-register delay nets, one bank gate stage) kept only
part of their parasitics, and the final stage's renaming came after the
rounds. The four NAND PHY clock pins hang on one of those nets, so no
round judged them from their wires. The trim round below starts from a
renamed copy; its session read the SPEF with no such warning and counted
the same 123 slew and 3 load misses as sign-off.

Idle power of the second round's layout, from the same ``make signoff``
(``make idle-power`` on the final netlist with its SPEF, tt): 6.958 mW idle
against 48.100 mW under the workload, 14.5% (limit 14%); the clock trees'
roots and free branches 4.797 mW, the 454 every-edge free-branch registers
1.519 mW.
