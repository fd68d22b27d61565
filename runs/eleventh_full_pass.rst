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
