Seventh full pass
=================

The seventh full pass is ``make signoff`` of one commit, ``6a56faa``, in a
fresh clone under ``/var/cache/sapote-nfe/release14``, started at 03:12
UTC on 2026-12-28 with an empty ``build/``. It lays out main's RTL (the
decoder's own clock gate, ``fc317f3``) under main's flow, which differs from
the sixth pass's (``runs/sixth_full_pass.rst``) in three things:

* the grid tree's nodes are trimmed against the domain's latest sink, and
  leaves still over 0.5 ns early get a delay buffer (``5f7d848``);
* the repair stage holds every clock-tree net dont_touch and only reports
  clock-pin slew and the port registers' spread (``f7cb5da``);
* ``EST-0005`` after the global-route stage's antenna repair no longer
  leads to a whole new global route, and every stage runs at twelve
  threads (``6a56faa``, below).

It stopped at the start of detailed routing, 67 minutes in, on a fault of
that ``EST-0005`` change, which ``5564465`` fixes; the eighth pass is
``make signoff`` of that commit in another fresh clone
(``runs/eighth_full_pass.rst``). This pass's stages up to global routing
are recorded here, and its ``5_1_grt.odb`` with the incremental route of
``5564465`` added (below) was routed on as a preview of the eighth pass,
at eight threads, which is not a run of one commit.

EST-0005 after antenna repair
-----------------------------

On the sixth pass the estimate that the global-route stage makes after its
antenna repair stopped:

.. code-block:: text

   [INFO GRT-0015] Inserted 127 diodes.
   Antenna diodes on clock nets: 36 on 32 nets, 36 added by this repair
   [INFO ANT-0002] Found 6 net violations.
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
   estimate_parasitics failed (EST-0005); routing the design again

The hook then routed the whole design again (10 minutes), which undid the
antenna repair: 954 nets were over the ratio after detailed routing,
against 28 on the fifth pass, and the antenna round after detailed routing
had 30,216 violations after its first iteration when that pass stopped.

The cause was first looked for on the sixth pass's ``5_1_grt.odb``, which
the whole reroute had written, and not found there: the estimate passed
after taking the wide rule off a clock net and putting it back, after two
rounds of ``repair_antennas`` with the wide rule off, after putting it back
on 5,495 nets, and after an incremental global route (four sessions, each
estimate about 10 s). The estimate at that point feeds nothing later in
the stage (the metrics reports are skipped, and ORFS's reference SDC is
skipped with more than one clock), so ``6a56faa`` let the stage go on
when the route's guides, written out and counted, covered every net with
two or more pins (139,589 of 139,589 with the estimate forced to fail on
the sixth pass's database; 0 of 138,874 on ``4_cts.odb``).

That was wrong. On this pass the estimate stopped in the same place, the
count passed and the stage wrote its database, and the detailed-route
stage stopped five seconds in:

.. code-block:: text

   [INFO GRT-0015] Inserted 114 diodes.
   Antenna diodes on clock nets: 34 on 30 nets, 34 added by this repair
   [INFO ANT-0002] Found 6 net violations.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
   estimate_parasitics failed (EST-0005)
   Global route guides: 139569 nets of 139569 with two or more pins
   Every net has its global route; parasitics stay at their last estimate
   ...
   Error: detail_route.tcl, 8 Global routing failed, run `make gui_grt` and load .../congestion.rpt in DRC viewer to view congestion

That stage checks ``grt::have_routes`` after loading ``5_1_grt.odb``, and
it read 0 although every such net had guides in the database (counted with
``dbNet getGuides``: 139,569 of 139,569). ``read_guides`` of the stage's own
guide file left it at 0 (``GRT-0008``: the command does not allow an
estimate from a guide file). An incremental global route with nothing else
to route, ``global_route -start_incremental`` then ``-end_incremental``,
took 4 s on that database, set it to 1, let the estimate pass, kept the
antenna repair (6 nets over the ratio, as after the repair) and held after
the database was written and read back. The repair's last round inserts
diodes and routes nothing after them, which fits both this and the
intermittent stop (the fifth pass's repair may have ended on a round
without diodes); that reading was not checked in the tool's source.
``5564465`` puts that incremental route in the hook on ``EST-0005``, seen
on this pass's database:

.. code-block:: text

   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
   estimate_parasitics failed (EST-0005); routes kept: 0; incremental global route
   Routes kept after the incremental global route: 1
   WRAPPER RETURNED, have_routes 1
   [INFO ANT-0002] Found 6 net violations.

The whole reroute stays only as a fallback, followed by antenna repair on
its new route.

Threads
-------

``FLOW_CORES`` in ``mk/flow.mk`` is now 12 for every stage. Detailed
routing took 75 minutes at eight threads on the sixth pass and 51 minutes
at twelve on the fifth; the layout is the only heavy job while it runs.

Synthesis to the tree stage
---------------------------

Synthesis took 1.5 minutes, the floorplan under a minute, placement 14
minutes (global placement 7.3, resizing 5.5, detailed placement 1.3).
The tree stage took 8.0 minutes with its repair:

.. code-block:: text

   core_clk grid: (791, 502) to (3118, 1606) um, 3 levels, centre (1955, 1054) um
   nand_clk grid: (294, 534) to (1482, 1397) um, 3 levels, centre (888, 966) um
   Trim of the core_clk free grid: 63 steps on 22 of 45 nodes
   Trim of the nand_clk free grid: 167 steps on 50 of 82 nodes
   Clock-tree nets held for repair: 5515
   worst slack max 0.222
   worst slack min 0.150

``scripts/clock_figures.sh`` on the stage's ``4_cts.odb`` (placement
parasitics) gave ``CLOCK PASS``, the same figures as the trial of
``5f7d848`` on the sixth pass's placement:

.. code-block:: text

   corner mode     clock     sinks insertion   skew   slew  result
   slow  func     core_clk   13784     3.463  0.509  0.406  PASS
   slow  func     nand_clk    5133     3.256  0.537  0.333  PASS
   fast  func     core_clk   13784     1.312  0.211  0.221  PASS
   fast  func     nand_clk    5133     1.196  0.201  0.181  PASS

Global routing
--------------

The stage took 36.4 minutes at twelve threads (44 on the sixth pass at
eight, with its 10-minute whole reroute). The first global route took 14
minutes and left no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            651285        293850           45.12%             0 /  0 /  0
   met2            714673        306124           42.83%             0 /  0 /  0
   met3            764569        286717           37.50%             0 /  0 /  0
   met4            486032        115592           23.78%             0 /  0 /  0
   met5             91216         21084           23.11%             0 /  0 /  0
   Total          2707775       1023367           37.79%             0 /  0 /  0
   [INFO GRT-0014] Routed nets: 139181

The incremental routes after ``repair_design``, ``repair_timing`` and power
recovery each ended with ``GRT-0115`` (finished with congestion), which
the hook allows so that the checks report it. Antenna repair ran five
rounds (jumpers, then diodes), down to 14 nets before its last diodes:

.. code-block:: text

   [INFO GRT-0012] Found 18 antenna violations.
   [INFO GRT-0012] Found 14 antenna violations.
   [INFO GRT-0015] Inserted 114 diodes.
   Antenna diodes on clock nets: 34 on 30 nets, 34 added by this repair
   [INFO ANT-0002] Found 6 net violations.

The preview
-----------

The stage's ``5_1_grt.odb`` with the incremental route added (written by
the session that found the fix) went on to ``make route`` in this clone at
eight threads from 04:25: pin access 3.9 minutes, then 102,124, 50,752 and
47,767 violations after the first three iterations (19.4, about 15 and 15
minutes). It was stopped at 05:35 in its fourth iteration, when the eighth
pass's detailed routing began at twelve threads, so that the two did not
share the cores; it made no routed database.
