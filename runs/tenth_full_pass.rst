Tenth full pass
===============

The tenth full pass is ``make signoff`` of one commit, ``45324e1``, in a
fresh clone under ``/var/cache/sapote-nfe/release17`` with an empty
``build/``, at twelve threads, started at 19:16 UTC on 2026-12-28. Against
the ninth pass (``eb0deba``) it carries:

* the reroute's open-net check and retry (``6aeb59b``): every reroute checks
  its input and each route that it makes with ``open_nets.py``, and routes
  the open nets again in a fresh session, up to five attempts;
* no wide rule on the clock nets (``45324e1``), since the incremental routes
  of the repair stage left clock nets under it open and stopped on them
  (``runs/ninth_full_pass.rst``);
* a cell on ``DRT-1231`` moved to the nearest free place within 60 sites
  and three rows (``45324e1``);
* ``make routed-check`` failing on any open net in the final layout.

An earlier start of the same pass at ``6aeb59b`` (with the wide rule),
begun at 18:10, was stopped at its global route when the second round's
rerun on the ninth pass's data showed the rule's cost; nothing of it is
used here.

To detailed routing
-------------------

The pass repeated the eighth and ninth passes up to the tree stage (7.6
minutes, ``worst slack max 0.222``, ``worst slack min 0.150``, the same
figures). Global routing, now with no wide rule, took 9.8 minutes against
33.8 on the ninth pass, which spent most of its time taking the rule off
one clock net per 30 extra iterations:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          2707775        973680           35.96%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:01:28
   repair_timing: WNS -0.573 -> +0.006 ns (global-route parasitics), 70 hold endpoints repaired
   Antenna diodes on clock nets: 36 on 32 nets, 36 added by this repair
   [INFO ANT-0002] Found 5 net violations.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
   Routes kept after the incremental global route: 1

The ``EST-0005`` after the stage's antenna repair was met, as on the
eighth and ninth passes, by the incremental global route.

Detailed routing
----------------

Detailed routing took 31.6 minutes (64.2 to 66.7 on the eighth and ninth
passes with the wide rule) and ended with 0 violations in 13 iterations;
``5_route.odb`` was written at 20:23, 1 hour 7 minutes after the start.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 292 net violations.
   Elapsed time: 31:35.94[h:]min:sec. CPU time: user 19588.68 sys 58.66 (1036%).

First repair round
------------------

.. code-block:: text

   Before repair in func
   mode     corner  setup_ns   hold_ns setup_ep    slew     cap  fanout
   func     slow     -0.679     0.398       55    3468       7       0
   func     fast      4.385     0.086        0      66       0       0
   After repair in func, before the reroute
   func     slow      0.366     0.398        0      39       0       0
   func     fast      4.353     0.086        0       9       0       0
   Repair in func: 1954 new or resized cells, 5081 nets to reroute
   Repair in shift: 34 new or resized cells, 78 nets to reroute
   Repair in capture: 2 new or resized cells, 8 nets to reroute

The reroute took 17.8 minutes (28.8 on the ninth pass) and left no open
net, where the ninth pass's first round had written 437:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Open nets: 0 of 140077 routed signal nets
   [INFO ANT-0002] Found 383 net violations.
   Repair routing took 17.8 minutes

   Figures of 5_4_repair (own extraction)
   mode     corner  setup_ns   hold_ns setup_ep    slew     cap  fanout
   func     slow     -0.122     0.415        3     356       2       0
   func     fast      4.380     0.094        0       0       0       0
   shift    slow      4.931     0.461        0     356       2       0
   shift    fast      9.307     0.106        0       0       0       0
   capture  slow     -0.122     0.259        3     356       2       0
   capture  fast      4.380     0.072        0       0       0       0

The reroute took 0.49 ns from the session's setup figure (0.95 ns on the
ninth pass).

Clock trees after detailed routing, without the wide rule
---------------------------------------------------------

``scripts/clock_figures.sh`` on the pass's ``5_route.odb`` with the flow's
own extraction of it (``5_route_slow.spef`` and ``5_route_fast.spef``), run
from a scratch clone beside the pass at three sessions of one thread:

.. code-block:: text

   corner mode     clock     sinks insertion   skew   slew  result
   slow  func     core_clk  13784     4.145  0.800  0.560  FAIL
   slow  func     nand_clk   5133     3.620  0.693  0.443  FAIL
   fast  func     core_clk  13784     1.403  0.244  0.256  PASS
   fast  func     nand_clk   5133     1.246  0.217  0.216  PASS

With the wide rule the ninth pass's preview had read 3.858 / 0.577 and
3.495 / 0.603 ns at ss at the same point, and the tree stage builds
3.463 / 0.509 and 3.256 / 0.537 ns with placement parasitics. So the rule
was worth 0.29 ns of insertion and 0.22 ns of skew on core_clk and 0.13 /
0.09 ns on nand_clk, and detailed routing now adds 0.68 ns of insertion to
core_clk. The flow cannot carry the rule through its incremental routes
(``runs/ninth_full_pass.rst``), so the clock-tree targets stay open; the
figures after the last stage are read from the final layout.

Second repair round
-------------------

.. code-block:: text

   Clock pins over 0.210 ns at the slow corner: 388 on 42 leaf nets, worst 0.250 ns at u_core.u_page_cache/g_window[3].u_window/free_position[7]$_DFFE_PP_/CLK
   Diodes removed far from the pins they no longer serve: 98
   After repair in func, before the reroute
   func     slow      0.186     0.415        0      15       0       0
   func     fast      4.380     0.094        0       0       0       0
   Repair in func: 667 new or resized cells, 1237 nets to reroute
   Repair in shift: 5 new or resized cells, 14 nets to reroute
   Repair in capture: 1 new or resized cells, 2 nets to reroute

   Open nets in the input: 0, wires of 0 destroyed
   Nets to route: 1244
   [INFO DRT-0199]   Number of violations = 0.
   Open nets: 0 of 140590 routed signal nets
   [INFO ANT-0002] Found 346 net violations.
   Repair routing took 11.7 minutes

   Figures of 5_5_repair (own extraction)
   mode     corner  setup_ns   hold_ns setup_ep    slew     cap  fanout
   func     slow      0.001     0.413        0      29       0       0
   func     fast      4.376     0.092        0       0       0       0
   shift    slow      4.398     0.458        0      29       0       0
   shift    fast      9.125     0.104        0       0       0       0
   capture  slow      0.001     0.257        0      29       0       0
   capture  fast      4.376     0.071        0       0       0       0

The round repaired setup to 0.186 ns before its reroute and the reroute
took 0.185 ns of it, so the round ends 1 ps over the limit at ss by the
flow's own extraction, with 29 slew misses left at ss. The antenna stage
started at 21:25, 2 hours 9 minutes after the pass began.

Antenna stage
-------------

Three rounds, each a diode repair at the stage's ratio margin (30%) and a
detailed route in the same session, 25.8 minutes in all:

.. code-block:: text

   [INFO ANT-0002] Found 346 net violations.
   Antenna round 1: 1297 diodes on 631 nets
   [INFO ANT-0002] Found 20 net violations.
   Antenna round 2: 223 diodes on 55 nets
   [INFO ANT-0002] Found 3 net violations.
   Antenna round 3: 72 diodes on 9 nets
   Open nets: 0 of 140590 routed signal nets
   [INFO ANT-0002] Found 2 net violations.
   Antenna diodes on clock nets after the reroute: 55 on 41 nets

The two nets left over the ratio are SRAM nets of windows 7 and 3
(``u_sram/net63873``, ``u_sram/net75382``); the trim round's antenna stage
repairs again.

Trim round and its antenna stage
--------------------------------

.. code-block:: text

   Before repair in func
   func     slow      0.001     0.414        0     111       0       0
   func     fast      4.312     0.097        0       0       0       0
   After repair in func, before the reroute
   func     slow      0.234     0.414        0      18       0       0
   func     fast      4.267     0.097        0       0       0       0
   Clock pins over 0.210 ns at the slow corner: 394 on 43 leaf nets, worst 0.250 ns
   Diodes removed far from the pins they no longer serve: 71
   Repair in func: 97 new or resized cells, 208 nets to reroute

   Antenna round 1: 45 diodes on 16 nets
   [INFO ANT-0002] Found 2 net violations.
   Antenna round 2: 31 diodes on 3 nets
   [INFO ANT-0002] Found 3 net violations.
   Antenna round 3: 31 diodes on 5 nets
   Open nets: 0 of 140638 routed signal nets
   [INFO ANT-0002] Found 1 net violations.
   Repair routing took 20.3 minutes

The net left over the ratio is the input of a buffer that an earlier round
put before window 3's SRAM ``addr1[8]``
(``..._u_macro_addr1_8_buffer74769/A``): partial side-area ratio 1214.56
on met2 against 400. The antenna stages stopped after their three rounds with the count still
falling, so ``mk/flow.mk`` raises ``ANTENNA_STAGE_ROUNDS`` to six after
this pass (a clean check still ends them earlier); this pass ran with
three. The final stage started at 22:29, 3 hours 13 minutes after the
pass began, so the layout of one ``make signoff`` now takes about 3 hours
30 minutes at twelve threads.

Sign-off
--------

The final stage wrote the layout at about 22:37, and ``make signoff`` went
on to the record run and our own scripts. The session ended at about 23:05
while the record run was still in its timing and layout groups, and the
machine's cache was replaced before the next session, so the logs below
are the last ones read and no verdict exists:

.. list-table::
   :header-rows: 1

   * - check
     - result seen
   * - design, size, structure, equivalence, crossings, placement
     - PASS
   * - bench (18 of 18), coverage (98.6% of lines, 97.9% of branches)
     - PASS
   * - LVS (10 of 10)
     - PASS
   * - antenna
     - FAIL, one net (the ``addr1[8]`` buffer input above)
   * - routed nets, with its failing case
     - PASS, 0 open nets
   * - scan shift, clock controller netlist, floorplan
     - PASS
   * - clock figures (own)
     - FAIL, as the extraction above shows
   * - slack, DRC, electrical, power, idle power, hand-off, release bars
     - not read: the session ended first

So the tenth pass is the first ``make signoff`` of main's flow to reach its
end of layout, and its one failure read by the record run is the antenna
net that the raised round count addresses.
