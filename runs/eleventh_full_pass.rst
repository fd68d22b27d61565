Eleventh full pass
==================

The eleventh full pass is ``make signoff`` of one commit, ``4a647d3``, in a
fresh clone under ``/var/cache/sapote-nfe/release18`` with an empty
``build/``, at twelve threads, started at 04:39 UTC on 2026-12-30. It is
the first layout of the repaired RTL (design review P1 to P8, RTL of
``e3424c0``, the bench cases up to ``108fa24``). Against the tenth pass
(``45324e1``) it carries the repairs, the data-in FIFO at 32 words and six
antenna rounds a stage in place of three. The flow's scripts are those of
the tenth pass otherwise.

To detailed routing
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - figure
   * - synthesis
     - 2.3
     - 109,200 cells (105,563 on the tenth pass's RTL)
   * - global placement
     - 10.5
     -
   * - placement repair and detailed placement
     - 11.0
     - 4,426 buffers in 833 nets from ``repair_design``
   * - tree stage
     - 10.9
     - ``worst slack max 0.021``, ``worst slack min 0.150`` (tenth pass 0.222 / 0.150)
   * - global routing and its repair
     - 17.0
     - 0 overflow, repair -0.938 to +0.017 ns, 80 hold buffers, 4 antenna nets

The tree stage's trees, from ``scripts/clock_path.tcl`` on ``4_cts.odb``
with placement parasitics at ss: core_clk 3.474 ns latest and 2.960 ns
earliest (0.514 ns of skew), nand_clk 3.211 and 2.686 ns (0.525 ns).

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          2703117       1024704           37.91%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:04:10
   Antenna diodes on clock nets: 47 on 38 nets, 47 added by this repair
   [INFO ANT-0002] Found 4 net violations.

Unlike the seventh to tenth passes, the stage's estimate after its
antenna repair did not stop with ``EST-0005``, so the incremental global
route in the hook was not needed.

Detailed routing
----------------

Detailed routing took 55.3 minutes (31.6 on the tenth pass) and ended with
0 violations after 11 iterations; ``5_route.odb`` was written at 06:32,
1 hour 52 minutes after the start. Its first four iterations took about 11
minutes each, from 94,340 violations at the first, on a global route at
37.9% usage against 36.0% on the tenth pass.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 94340.
   [INFO DRT-0199]   Number of violations = 49830.
   [INFO DRT-0199]   Number of violations = 46682.
   [INFO DRT-0199]   Number of violations = 9518.
   [INFO DRT-0199]   Number of violations = 1503.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 315 net violations.
   Elapsed time: 55:19.83[h:]min:sec. CPU time: user 34097.57 sys 82.25 (1029%).

Where routing adds clock delay
------------------------------

``scripts/clock_path.tcl`` prints the clock path of the latest and the
earliest register of each fast domain hop by hop, and of registers named
to it. Run on ``5_route.odb`` at ss, once with the flow's extraction
(``5_route_slow.spef``) and once with the tree stage's estimate (clock
wires on met4 and met5), the latest core_clk register of the routed tree
(window 7's ``page_end[4]``) reads 4.035 ns against 3.339 ns, and most of
the 0.70 ns is in the four upper trunk levels:

.. list-table::
   :header-rows: 1

   * - hop (buffer or gate, then its output net)
     - estimate (ns)
     - routed (ns)
     - net's wire capacitance, estimate / routed (pF)
   * - root buffer, fanout 4, from the controller at the south edge to the core's centre
     - 0.459 + 0.033
     - 0.515 + 0.112
     - 0.207 / 0.302
   * - level 0 buffer, fanout 5, one quadrant
     - 0.516 + 0.012
     - 0.632 + 0.051
     - 0.132 / 0.207
   * - level 1 buffer, fanout 5
     - 0.416 + 0.005
     - 0.524 + 0.027
     - 0.065 / 0.138
   * - level 2 buffer, fanout 4
     - 0.359 + 0.004
     - 0.468 + 0.072
     - 0.057 / 0.156
   * - tap buffer (fanout 9), clock gate (fanout 7)
     - 0.298 + 0.001, 0.435 + 0.001
     - 0.383 + 0.003, 0.455 + 0.001
     -

The controller and its mux read the same (0.798 and 0.790 ns). The four
trunk levels give 0.597 ns of the 0.696, and the tap buffer's 0.085 ns
comes from the slower edge that it receives. So the routed trunk nets
carry 1.5 to 2.7 times the wire capacitance that the tree stage assumes,
and the slower edges that this gives each buf_16 make up the difference.
On the earliest core_clk path, which shares the root and a level 0 net,
the tap buffer, clock gate and flop net differ by 0.013 ns in all. The
leaf and gate nets that route on met1 and met2, which earlier records
took for the cause, add almost nothing. Between the latest and earliest
registers the routed skew is 0.656 ns where the tree stage built 0.514.
A tree that meets 3.5 / 0.6 ns after routing has to be sized against the
routed capacitance of its trunk nets, about twice the met4/met5
estimate, not against the estimate.

First repair round
------------------

.. code-block:: text

   Before repair in func
   mode     corner  setup_ns   hold_ns setup_ep    slew     cap  fanout
   func     slow     -0.505     0.437       79    3838       6       0
   func     fast      4.191     0.103        0      28       0       0
   After repair in func, before the reroute
   func     slow      0.450     0.358        0      47       0       0
   func     fast      4.216     0.065        0       8       0       0
   Repair in func: 2137 new or resized cells, 5582 nets to reroute
   Repair in shift: 44 new or resized cells, 103 nets to reroute
   Repair in capture: 9 new or resized cells, 18 nets to reroute

   Nets to route: 5662
   [INFO DRT-0199]   Number of violations = 0.
   Open nets: 0 of 147322 routed signal nets
   [INFO ANT-0002] Found 406 net violations.
   Repair routing took 33.7 minutes

   Figures of 5_4_repair (own extraction)
   mode     corner  setup_ns   hold_ns setup_ep    slew     cap  fanout
   func     slow     -0.253     0.358       12     322       1       0
   func     fast      4.216     0.061        0       3       0       0
   shift    slow      5.035     0.394        0     322       1       0
   shift    fast      9.431     0.073        0       3       0       0
   capture  slow     -0.253     0.313       12     322       1       0
   capture  fast      4.216     0.061        0       3       0       0

The reroute took 0.70 ns from the session's setup figure (0.49 ns on the
tenth pass) and 33.7 minutes against 17.8, for 5,662 nets against about
5,170.

Second repair round
-------------------

.. code-block:: text

   Clock pins over 0.210 ns at the slow corner: 483 on 54 leaf nets, worst 0.253 ns
   Nets over the slew limit on the routed database: 121; 84 given buffer chains (286 buffers), 22 drivers resized, 15 left
   Diodes removed far from the pins they no longer serve: 79
   After repair in func, before the reroute
   func     slow      0.253     0.358        0      15       0       0
   func     fast      4.213     0.061        0       0       0       0
   Repair in func: 632 new or resized cells, 1191 nets to reroute

   Nets to route: 1204
   Open nets: 0 of 147783 routed signal nets
   [INFO ANT-0002] Found 387 net violations.
   Repair routing took 23.6 minutes

   Figures of 5_5_repair (own extraction)
   mode     corner  setup_ns   hold_ns setup_ep    slew     cap  fanout
   func     slow     -0.280     0.360       29      77       0       0
   func     fast      4.217     0.062        0       0       0       0
   shift    slow      5.006     0.396        0      77       0       0
   shift    fast      9.421     0.074        0       0       0       0
   capture  slow     -0.280     0.324       29      77       0       0
   capture  fast      4.217     0.062        0       0       0       0

Here the reroute took 0.53 ns, where on the tenth pass the second round
ended 1 ps over the limit. An own session on ``5_5_repair.odb`` with its
slow SPEF puts the 29 endpoints in the page cache: window SRAM read
selects and window clock-gate enables. The worst starts at the core write
end's crossing reset, runs through the host engine and the page cache to
window 4's SRAM (about 35 cells, 11.35 ns), and meets a capture clock
0.60 ns earlier than its launch clock (3.168 against 3.771 ns):

.. code-block:: text

   Startpoint: u_core_write_end_reset.rst_n$_DFF_P_ (core_clk)
   Endpoint: u_core.u_page_cache/g_window[4].u_window/u_sram/read_select_n$_SDFF_PN1_
                            3.771    3.771   clock network delay (propagated)
                                    15.121   data arrival time
                            3.168   15.668   clock network delay (propagated)
                                    -0.280   slack (VIOLATED)

So this pass's setup misses come from the same routed clock delay that
misses the insertion and skew targets: a tree built against its routed
trunk capacitance would give these paths back most of the 0.6 ns.

Antenna stage
-------------

Six rounds, each a diode repair and a detailed route in one session, 70.5
minutes in all, ended with no net over the ratio:

.. code-block:: text

   [INFO ANT-0002] Found 387 net violations.
   Antenna round 1: 1418 diodes on 730 nets
   Antenna round 2: 265 diodes on 58 nets     (17 nets before it)
   Antenna round 3: 66 diodes on 15 nets      (3)
   Antenna round 4: 25 diodes on 5 nets       (2)
   Antenna round 5: 22 diodes on 2 nets       (1)
   Antenna round 6: 20 diodes on 3 nets       (2)
   [INFO ANT-0002] Found 0 net violations.
   Antenna diodes on clock nets after the reroute: 61 on 50 nets

Trim round, and where the pass stands
-------------------------------------

The trim round's extraction of the antenna stage's database read setup
-0.309 ns at ss (36 endpoints) and hold +0.067 ns at ff before its repair:

.. code-block:: text

   Before repair in func
   func     slow     -0.309     0.369       36     229       0       0
   func     fast      4.144     0.067        0       0       0       0

The trim round's repair was running at 11:51 UTC, 7 hours 12 minutes
after the start, when the session had to stop, so the final stage, the
record run, the release run and our own scripts were not reached and no
verdict of the sign-off command exists for this layout. The clone and its
databases up to the antenna stage are kept under
``/var/cache/sapote-nfe/release18``. The layout of one ``make signoff`` now
takes over 7 hours at twelve threads: detailed routing (55 minutes), the
first reroute (34), the second (24) and the antenna stage (71) all took
about twice as long as on the tenth pass.

Not run on this pass: the final stage, the sign-off command, the clock
figures, idle power, scan shift, hand-off views and the routed-net check
on a final layout.
