Third full pass
===============

The third full pass is the closing run of this release. It ran
``make signoff`` in a fresh clone of the repository under
``/var/cache/sapote-nfe/release4`` at commit ``f9ab1b2``, with twelve
threads for the flow (``FLOW_CORES=12``) and an empty ``HOME``. Before the
layout ended, the clone was brought forward to ``a5dd603``, which changes
only the testbench, a failing bench variant under ``tests/cases``, the
design review and the pending list, so the sign-off step and our own
checks ran with the testbench that catches the mutants. The layout's
inputs (RTL, constraints, flow settings and scripts) are those of
``f9ab1b2`` and are unchanged in every later commit.

What changed since the second pass
----------------------------------

* The outline is given to the flow in microns (``DIE_AREA``, ``CORE_AREA``)
  instead of a utilization, and stays at 6,649,450 um2.
* The RTL stages program data in DRAM and copies it to the row after the
  confirm (design review S1, G1 to G5, M1 to M5), and a die is busy from the
  cycle after its command. The flow's synthesis grew from 92,934 to 105,910
  cells, and the starting utilization from 45.09% to 47.16%.
* The clock trees are our own balanced trees from each controller mux to
  the flops (``clock_tree_third.rst``).
* The repair stage runs on the routed database in func, shift and capture
  (``repair_stage.rst``), and the test modes hold the resets inactive.
* Test inputs, SRAM read-data pins and far-driven SRAM inputs get buffers
  beside their pins before global routing, and one antenna round follows
  detailed routing instead of two, since the repair stage repairs again.

Layout
------

The layout took about 2 h 35 min of flow time at twelve threads: synthesis
2 minutes (105,910 cells), placement 15, the tree stage 7, global routing
16 (no overflow, 10 antenna nets after its repair), detailed routing 36
to 0 violations and one antenna round 17, the repair stage 62 (its
routing session 52), and the final stage 12.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          2721503        960686           35.30%             0 /  0 /  0
   worst slack max 0.534      (after the tree, placement parasitics)
   worst slack min 0.150
   [INFO GRT-0012] Found 1003 antenna violations.     (after detailed routing)
   [INFO ANT-0002] Found 86 net violations.           (after one round)

The repair stage's own figures, from a fresh extraction after its reroute:

.. code-block:: text

   mode     corner  setup_ns   hold_ns setup_ep    slew     cap  fanout
   func     slow      0.075     0.331        0     784       1       0
   func     fast      4.374     0.066        0      16       0       0
   shift    slow      5.725     0.319        0     784       1       0
   shift    fast      9.577     0.064        0      16       0       0
   capture  slow      0.075     0.254        0     784       1       0
   capture  fast      4.374     0.059        0      16       0       0

Before the stage, func at ss had -0.040 ns of setup on 2 endpoints and
3,791 slew misses by the stage's count, and capture -0.148 ns. The
reroute left 90 antenna nets, and its two rounds 32 and then 5.

The first attempt of this pass stopped in the final report with PSM-0069:
the stage's own sessions had not set the platform's unusable cells, and
repair had placed ``sky130_fd_sc_hd__probec_p_8``, whose met5 probe pad
is not joined to the grid. ``501f1f8`` sets them, and the stage and
everything after it were rebuilt from the same routed database, whose
inputs had not changed. The first attempt's logs are kept in the clone's
``build/attempt1``.

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - third pass
   * - cells in synthesis
     - 92,934
     - 105,910
   * - starting utilization
     - 45.09%
     - 47.16%
   * - ``core_clk`` insertion and skew, ss
     - 5.47 and 1.76 ns
     - 4.38 and 1.65 ns
   * - ``nand_clk`` insertion and skew, ss
     - 4.57 and 1.68 ns
     - 3.63 and 1.07 ns
   * - worst setup, shift and capture at ss
     - -0.856 and -0.899 ns (sign-off)
     - +5.725 and +0.075 ns (repair stage)
   * - antenna nets
     - 14
     - 5


Sign-off
--------

The whole ``signoff run --record`` and the run with the release bars were
started on the final GDS side by side with our own checks. When the
README's commit was made, the record run had finished these checks:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  antenna      0 of 1 items passed (5 nets)
   PASS  crossings    11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed

The crossings configuration corrected after the second pass passes here.
Mutants, gatesim, routing, power, IR drop, DRC, LVS, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, goals and record
had not finished, nor had the release run.


Own checks
----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift and its case
     - PASS: eight chains on the final netlist, resets held inactive
       through shift and capture; the reset pulse in shift is reported
   * - four-state reset check and its case
     - FAIL in the run: Icarus could not compile the staging RTL. With the
       RTL elaborated by Yosys first, both pass on the same RTL in the
       repository (XCHECK PASS; the case reports 200 samples)
   * - controller pulses in RTL and on the netlist, with cases
     - PASS (2 pulses per capture on both outputs of both fast domains, 0
       functional edges in shift)
   * - root clock gate checks and their case
     - PASS
   * - clock figures
     - FAIL: ``core_clk`` 4.38 / 1.65 ns, ``nand_clk`` 3.63 / 1.07 ns at
       ss; ``core_clk`` 1.68 / 0.64 ns and ``nand_clk`` 1.38 / 0.42 ns at
       ff; tree slew 0.73 ns
   * - floorplan check
     - PASS on the pass's placement (the clone's ``3_place.def``), run by
       hand beside the sequence, whose own step had not come up
   * - idle power
     - FAIL: 17.3% (8.278 mW idle against 47.900 mW, tt), run by hand on
       the pass's final netlist with the sequence's command; the free
       branches' trees 5.521 mW and the ungated free-branch registers
       1.673 mW of the idle figure
   * - hand-off views and their case
     - FAIL: the GDS's bounding box is 0.065 um wider than the outline,
       and the shift SDC check found 323 drivers without parasitics in the
       hand-off SPEF. A count on the final database shows 323 signal nets
       with no wires, all driven by cells that the repair stage added
       (for example ``hold79497``, a ``dlygate4sd3_1`` of the shift
       session, and the SRAM read-data buffers of the func session). The
       stage's routing session did not route them, and its router reported
       no violation


Not run or not judged
---------------------

* The sign-off checks listed above as not finished, and the release run.
* The repair stage left 323 nets unrouted (above), so this layout cannot
  pass routing or LVS, and its timing figures estimate those nets.
* No clock-tree trial was routed before this pass; the tree's figures at
  the tree stage came from placement parasitics.

