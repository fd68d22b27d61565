Ninth full pass
===============

The ninth full pass is ``make signoff`` of one commit, ``eb0deba``, in a
fresh clone under ``/var/cache/sapote-nfe/release16``, started at 06:47
UTC on 2026-12-28 with an empty ``build/``, at twelve threads. It is the
eighth pass's RTL and flow with the detailed-route stage's antenna round
skipped (``runs/eighth_full_pass.rst``).

Beside it, the eighth pass's ``5_1_grt.odb`` (made at ``5564465``) was
routed on in that pass's clone at ``eb0deba`` from 06:47, as a preview of
the later stages. The preview is not a run of one commit.

Preview: detailed routing
-------------------------

The preview's detailed route, of the same global route at the same thread
count, repeated the eighth pass's (106,883 violations after the first
iteration, 0 at the end) in 64.2 minutes, and with the antenna round
skipped the stage wrote its database:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 475 net violations.
   [INFO ANT-0001] Found 535 pin violations.

The flow's own extraction of that ``5_route.odb`` (renaming first, 1.4
minutes at three threads) and ``scripts/clock_figures.sh`` on it give the
first routed figures of the grid tree, at ss with the slow extraction:

.. code-block:: text

   corner mode  clock     sinks insertion   skew   slew  result
   slow  func   core_clk  13784     3.858  0.577  0.523  FAIL  failed: insertion, slew at core_clk_gated_level070749/A
   slow  func   nand_clk   5133     3.495  0.603  0.423  FAIL  failed: skew
   fast  func   core_clk  13784     1.366  0.229  0.243  PASS
   fast  func   nand_clk   5133     1.220  0.220  0.206  PASS

Against the tree stage (3.463 / 0.509 and 3.256 / 0.537 ns, placement
parasitics) detailed routing added 0.395 ns of insertion to core_clk and
0.239 ns to nand_clk, and 0.07 ns of skew to each. The fifth pass's tree
measured 5.095 / 1.901 and 5.108 / 2.256 ns at the same point. The tree
slew limit (0.5 ns) is missed on one grid net of the core_clk gated tree.
The earliest core_clk sink is now window 7's SRAM clock pin; the latest
are window 2's read-position flops.

Preview: antenna stage and first repair round
---------------------------------------------

Two sessions ran on the preview's ``5_route.odb`` beside the ninth pass's
detailed route, at three and two threads. The first is the antenna stage's
route (``eco_route.tcl`` with three antenna rounds) taken straight after
detailed routing, to see whether its rounds meet ``GRT-0183`` as the
detailed-route stage's did. Its first round did not:

.. code-block:: text

   Nets to route: 0
   [INFO GRT-0012] Found 832 antenna violations.
   [INFO GRT-0015] Inserted 1740 diodes.
   Antenna diodes on clock nets: 66 on 55 nets, 32 added by this repair
   Antenna round 1: 1740 diodes on 832 nets

(832 nets at the stage's ratio margin of 30%, 475 at the rule itself.)
The second is ``make repair`` at two threads, whose first round's sessions
read the routed database for the first time in every mode:

.. code-block:: text

   Before repair in func
   mode     corner  setup_ns   hold_ns setup_ep    slew     cap  fanout
   func     slow     -0.556     0.378       35    3123      11       0
   func     fast      3.855     0.104        0      21       0       0
   Clock-tree nets held: 5515
   Registers on clock port nets: 0
   core_clk port registers: 310, mean arrival 3.573 ns, from -0.205 to 0.111; 0 earlier than 0.35 ns ahead
   nand_clk port registers: 25, mean arrival 3.150 ns, from -0.222 to 0.082; 0 earlier than 0.35 ns ahead
   After repair in func, before the reroute
   func     slow      0.469     0.376        0      37       0       0
   func     fast      3.848     0.104        0        8       0       0
   Repair in func: 1921 new or resized cells, 5080 nets to reroute
   Repair in shift: 37 new or resized cells, 90 nets to reroute
   Repair in capture: 0 new or resized cells, 0 nets to reroute

The port registers lie within 0.23 ns of their mean at ss (sign-off's
window is 0.5 ns), by the repair stage's own report, which undercounts
(README). The 3,123 slew misses at ss before repair compare with 741 on
the fifth pass's routed database.

The pass to its first repair round
----------------------------------

The ninth pass repeated the eighth up to its detailed route: tree stage
8.5 minutes, global routing 33.8 (the same ``EST-0005`` and incremental
route, 6 nets over the antenna ratio after the stage), detailed routing
66.7 minutes to 0 violations in 13 iterations, and 475 nets over the ratio
after it. With the stage's antenna round skipped it wrote ``5_route.odb``
at 08:56, 2 hours 9 minutes after the start, and went on to the renaming,
the extraction and the first repair round.

First repair round
------------------

The round's sessions changed what the preview's did (1,921 cells and
5,080 nets in func, 37 and 90 in shift, none in capture), and its reroute
took 28.8 minutes to 0 violations, at twelve threads. Its own extraction
then read, in every mode at ss and ff:

.. code-block:: text

   Figures of 5_4_repair
   mode     corner  setup_ns   hold_ns setup_ep    slew     cap  fanout
   func     slow     -0.485     0.032       37     298       2       0
   func     fast      3.790    -0.030        0       3       0       0
   shift    slow      4.805     0.066        0     298       2       0
   shift    fast      9.274    -0.019        0       3       0       0
   capture  slow     -0.485     0.032       37     298       2       0
   capture  fast      3.790    -0.030        0       3       0       0
   [INFO ANT-0002] Found 495 net violations.
   Antenna diodes on clock nets after the reroute: 34 on 30 nets

The func session had read +0.469 ns before its reroute, so the reroute
took 0.95 ns from setup, against 0.28 to 0.43 ns on the fourth pass. The
worst path (a session on ``5_4_repair.odb`` with its extraction) ends at
the enable of a clock-gate copy:

.. code-block:: text

   Startpoint: u_core_write_end_reset.rst_n$_DFF_P_ (clocked by core_clk)
   Endpoint: u_core.u_host_engine/_35676__copy10 (rising clock gating-check end-point clocked by core_clk)
      3.022   clock network delay (propagated), launch
      ... 36 stages through the page cache and the host engine ...
      0.355   13.326 ^ wire73011/X (sky130_fd_sc_hd__buf_6)
      0.392   13.718 ^ load_slew73010/X (sky130_fd_sc_hd__buf_4)
      0.362   14.080 ^ wire73009/X (sky130_fd_sc_hd__buf_6)
      0.369   14.449 ^ u_core_u_host_engine_head_write_1__enable71314/X (sky130_fd_sc_hd__buf_4)
     14.450   data arrival time
      2.133   clock network delay (propagated), capture at the gate's CLK
     -0.293   library setup time
     -0.485   slack (VIOLATED)

The gate copies stand one stage above their flops in the grid tree, so
their clock arrives 0.89 ns before the launching flop's, and the enable's
own fan-out chain to the copies (four buffers, 1.48 ns) comes on top of a
long path. The same endpoint was the worst at the global-route stage's
repair. The second round repairs setup to 0.25 ns from this extraction.

Second repair round, and where this record stops
-------------------------------------------------

The second round's sessions, with the rules for routed databases, read:

.. code-block:: text

   Clock pins over 0.210 ns at the slow corner: 420 on 45 leaf nets, worst 0.241 ns at u_core.u_page_cache/g_window[3].u_window/free_position[6]$_DFFE_PP_/CLK
   Diodes removed far from the pins they no longer serve: 56
   After repair in func, before the reroute
   func     slow      0.252     0.199        0      12       0       0
   func     fast      3.818     0.051        0       0       0       0
   Repair in func: 690 new or resized cells, 1276 nets to reroute
   Repair in shift: 3 new or resized cells, 8 nets to reroute
   Repair in capture: 0 new or resized cells, 0 nets to reroute

Clock pins are only counted there, since the clock nets are held; 0.241 ns
at ss is above the 0.21 ns that the stage takes as its stand-in for
sign-off's 150 ps at tt, so sign-off's clock-pin slew item may fail on
these 45 leaf nets.

The second round's reroute stops with DRT-0206
-----------------------------------------------

The round's reroute (1,283 nets to route, two clock nets' wide rule taken
off by the global router for overflow) ended at 10:08, before the session
did, in its fourth detailed-routing iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5690.
   [INFO DRT-0195] Start 3rd optimization iteration.
       Completing 100% with 291 violations.
   Error: core_clk_free_level170775 1 pin not visited #guides = 62
   Error: core_clk_gated_tap70582 10 pin not visited #guides = 77
   ... 302 nets, 296 of them clock nets ...
   [ERROR DRT-0206] checkConnectivity error.
   Error: eco_route.tcl, 169 DRT-0206

So the ninth pass stopped there, and its antenna stage, trim round, final
stage and sign-off runs never ran. The stop is the router's: five of the
nets, read net by net from the first round's result and from the second
round's input, had the same wire, guides, pins and cell locations in both,
so nothing in the round's sessions had touched them. Three sessions on the
round's input, in the pass's clone at twelve threads, with later commits'
scripts (not part of the pass):

.. list-table::
   :header-rows: 1

   * - trial
     - nets to route
     - result
   * - the clock nets' wide rule taken off before the reroute
     - 1,283
     - DRT-0206 in the fourth iteration again, 300 nets (296 clock nets);
       so the wide rule is not the cause
   * - the 308 nets named by both stops given no wire, so that they are
       routed anew with the round's nets
     - 1,591
     - DRT-0206 in the fourth iteration on one clock net,
       ``u_nand_bank.u_bank_gate.u_cell_copy85_clock``
   * - that net's wire also destroyed, with the reroute script of
       ``8f3b2ea``
     - 1,592
     - DRT-0206 in the fifth iteration (1,019 violations after the
       fourth) on one other clock net, ``core_clk_gated_level270689_net``;
       the script read that net from its log, destroyed its wire and wrote
       the retry database, as intended
   * - the retry database of the trial before, as ``8f3b2ea`` wrote it
     - 2
     - that database already held the stopped route's wires (the router
       writes its unfinished route before it stops), so the session
       started at 3,083 violations, stayed there (3,064, 3,058) and
       stopped with DRT-0206 on 61 nets (59 clock nets) in the fourth
       iteration
   * - the round's input with all 371 nets named by the stops above given
       no wire, with the reroute script of ``0bb9e51``
     - 1,654
     - DRT-0206 in the fourth iteration (3,690 violations after the
       third) on two other clock nets, ``core_clk_gated_tap70493_net``
       and ``u_core.u_page_cache/_10380__copy7_clock``; the script added
       them to the list (373 nets) and copied the input for the next
       attempt, as intended, which was not run

``8f3b2ea`` first made this the flow's answer: on DRT-0206 the reroute
read the open nets from its log (the router prints them only there),
destroyed their wires and wrote the session's database for a fresh
session. That database holds the unfinished route, as the fourth trial
showed, so from ``0bb9e51`` the retry starts from the session's input
instead, with every net left open by an earlier attempt in
``<stem>_open_nets.txt`` given no wire, up to three attempts, as the
stage already did on DRT-1231. The cause inside the router is not found, and
the trials show one or two new open nets in each session, always clock
nets and always in the fourth or fifth iteration, so three attempts may
not be enough. Each fresh session costs about 25 minutes at
this size, 8 of them in global routing, which takes the wide rule off the
rerouted clock nets for overflow one net a round (ten rounds of 30 extra
iterations each, against two in the stopped reroute).

The preview's antenna stage (three rounds straight after detailed routing,
at three threads) had left 28 nets over the ratio after its first round,
and its second round (385 diodes on 76 nets) was routing (3,138
violations), with no ``GRT-0183``.

The cause: clock nets left open by the first round's reroute
-------------------------------------------------------------

``flow/scripts/open_nets.py`` (from ``6aeb59b``) decodes every routed signal
net's wire into rectangles and joins them with the pins' shapes; a net is
open when its pins do not all end in one group. On the ninth pass's
databases, at one thread, 42 to 46 seconds each:

.. code-block:: text

   5_4_repair_capture.odb (first round's reroute input)    Open nets: 0 of 135016 routed signal nets
   5_4_repair.odb (first round's reroute result)           Open nets: 437 of 140156 routed signal nets
   5_5_repair_capture.odb (second round's reroute input)   Open nets: 437 of 139418 routed signal nets
   fifth pass's 6_final.odb (signed off, LVS PASS)         Open nets: 0 of 141703 routed signal nets

All 437 are clock nets under the wide rule. The first round's reroute ended
with 0 violations and no ``DRT-0206``, yet wrote them open; of the 296 nets
that the second round's reroute named when it stopped, 290 are among them,
and so are all the nets that the trials above named one or two at a time
(the trials with the named nets unrouted named only nets of this list). The
five nets that the earlier comparison found unchanged between the first
round's result and the second round's input were already open in both. One
of them, ``_8367__copy4_clock``, read op by op from the wire: before the
first round's reroute a wide met3 segment ran from x = 1105.38 to
1121.25 um at y = 1160.42 um to the via down to the clock gate's output;
after it, the router had rerouted the western part and kept the rest, but
the kept part was written as a single point at x = 1110.90 um, so the via
at 1121.25 um and two pins were cut off from the third (``1 pin not
visited``). The same 437 nets read as connected before that reroute.

The six other nets that the ninth pass named (the "new" ones above) were
whole in the input: the router itself left them open during the second
round's reroute, as the rerun below shows. So the detailed router, in an
incremental route, leaves some clock nets open, reports some of them in a
later iteration with ``DRT-0206`` and writes others open without a word.

From ``6aeb59b`` the reroute script checks its input and each route that it
makes with ``open_nets.py``, destroys the wires of the open nets and routes
them again in a fresh session (``mk/flow.mk``, up to five attempts), and
``make routed-check`` requires no open net in the final layout;
``make routed-check-case`` moves one cell by 20 um in memory and requires
the check to name its nets (on the fifth pass's layout it named the three
nets of ``_4050_``).

Rerun of the second round's reroute with ``6aeb59b``'s scripts
--------------------------------------------------------------

In the pass's clone, at twelve threads, with the scripts of ``6aeb59b``
copied in (not part of the pass):

.. code-block:: text

   Open nets: 437 of 139418 routed signal nets
   Open nets in the input: 437, wires of 437 destroyed
   Nets to route: 1720
   [INFO GRT-0303] Global routing runtime = 00:09:18
   [INFO DRT-0199]   Number of violations = 15602.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 3938.
   [INFO DRT-0199]   Number of violations = 3531.
   Error: u_nand_bank.u_bank_gate.u_cell_copy17_clock 3 pin not visited #guides = 24
   ... 6 nets, the same six as in the ninth pass's stop ...
   [ERROR DRT-0206] checkConnectivity error.

The script then started again from the input with those six nets unrouted
as well (``5_5_repair_route_retry1``):

.. code-block:: text

   Nets left open by earlier attempts: 6, wires of 6 destroyed
   Open nets in the input: 437, wires of 437 destroyed
   Nets to route: 1726
   [INFO GRT-0303] Global routing runtime = 00:09:43
   [INFO DRT-0199]   Number of violations = 16006.   (0th iteration)
   ... 228, 33, 6, 4, 4 ...
   [INFO DRT-0199]   Number of violations = 0.
   Open nets: 65 of 140701 routed signal nets
   Nets left open by the route: 65, wires of 65 destroyed

So the route reached 0 violations with no ``DRT-0206`` and still wrote 65
clock nets open (63 of them named after a clock, all under the wide rule),
as the first round's reroute had written 437. The next attempt routed those
65 (and the six again, which ``45324e1`` no longer does) from that route's
result:

.. code-block:: text

   Open nets in the input: 0, wires of 0 destroyed
   Nets to route: 71
   [INFO GRT-0303] Global routing runtime = 00:00:33
   [INFO DRT-0199]   Number of violations = 4067.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 3096.
   detailed_route stopped with DRT-1231 on u_core.u_host_engine/_35718__copy13/CLK
   Error: ... and its row has no free site beside the cell

Seventy-one nets to route began from 4,067 violations, most of them on
met3, which is what a fresh session of the router reads in a database that
its last session wrote with 0. The fifth pass, whose clock nets had no wide
rule, began its reroutes from a few hundred (its second round: 765 nets to
route, 5,280 violations after the 0th iteration and 1,214 after the first,
99 of them met3 spacing), and its final layout has no open net. The clock
gate's clock pin is one of the four that pin access finds no point for; its
net had to be routed anew because it was one of the open ones, and the row
held no free site within 60 sites of the gate.

Decision: the wide rule is taken out of the flow from ``45324e1``
(``global_route_hooks.tcl``): the clock nets are still marked clock nets,
and those that reach no register or gate pin keep met3 to met5. The open-net
check and its retry stay. A cell on ``DRT-1231`` now moves to the nearest
free place of its width within 60 sites and three rows; on this database
``_35718__copy13`` moved 8.16 um, three rows up, and ``check_placement``
found nothing. The tenth pass (``runs/tenth_full_pass.rst``) is the first
without the rule; what the rule's removal costs the clock trees is read
there.
