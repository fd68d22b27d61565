Sixth full pass
===============

The sixth full pass lays out the RTL with the decoder's own clock gate
(``fc317f3``) under the flow changes made for it: the tree balanced by its
geometry (``runs/clock_tree_geometry.rst``), clock-tree nets routed on met3
to met5 at twice the width and spacing and left alone by every repair, the
renaming step before every extraction, and two repair rounds and one trim
round by default. It ran in a fresh clone under
``/var/cache/sapote-nfe/release13`` at eight threads, from synthesis on.
Synthesis to placement ran at ``ba612db``; the clone was brought forward
to ``1d664ee`` before the tree stage and to ``137976d`` before global
routing, and each step changed only scripts of the stages after it. It is
a trial pass for the flow, not the release run, which must be one ``make
signoff`` of one commit.

Synthesis and placement
-----------------------

Synthesis gave 105,563 cells (105,610 for the fifth pass) with 399 kit
clock gates, one of them in the decoder. Placement took 14 minutes.

.. code-block:: text

   clock       check  corner  WNS_ns   TNS_ns   failing_endpoints
   core_clk    setup  slow      0.904     0.000  0
   nand_clk    setup  slow      2.512     0.000  0
   core_clk    hold   fast      0.125     0.000  0
   Design area 3517711 um^2 54% utilization.

Tree stage
----------

The grid tree took 5.2 minutes with its repair:

.. code-block:: text

   core_clk grid: (791, 502) to (3118, 1606) um, 3 levels, centre (1955, 1054) um
   nand_clk grid: (294, 534) to (1482, 1397) um, 3 levels, centre (888, 966) um
   core_clk_gated: 2180 gate copies, 0 bank gate copies, 330 clkbuf_4 leaves, 16 SRAM pins
   core_clk_free: 335 gate copies, 134 bank gate copies, 68 clkbuf_4 leaves, 0 SRAM pins
   nand_clk_gated: 113 gate copies, 0 bank gate copies, 106 clkbuf_4 leaves, 0 SRAM pins
   nand_clk_free: 633 gate copies, 170 bank gate copies, 445 clkbuf_4 leaves, 0 SRAM pins
   Clock-tree nets held for repair: 5515
   worst slack max 0.222
   worst slack min 0.150

``make clock-figures`` on ``4_cts.odb`` (placement parasitics, clock wires
on met4 and met5):

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` insertion / skew
     - ``nand_clk`` insertion / skew
     - tree slew
   * - ss, sixth pass
     - 3.463 / 0.676 ns
     - 3.256 / 0.715 ns
     - 0.406 ns
   * - ff, sixth pass
     - 1.312 / 0.271 ns
     - 1.196 / 0.239 ns
     - 0.221 ns
   * - ss, fifth pass, same script on its ``4_cts.odb``
     - 4.748 / 1.686 ns
     - 4.862 / 2.109 ns
     - 0.333 ns

Insertion meets 3.5 ns at ss in both domains. Skew misses 0.6 ns by 0.08
and 0.12 ns: the earliest sinks are a core flop on the free branch
(``stream_progress``) and a plane timer's ``active`` flop, whose leaf
stages drive few loads. The fifth pass's tree-stage figures in the
specification's table "Where the trees stand" (4.15 / 1.52 and 3.62 /
1.00 ns) came from an earlier pass; the same script on the fifth pass's own
tree gives the last row, so routing and the ECO stages cost that pass 0.35
ns of insertion at detailed routing, and its final layout measured 4.939 /
1.856 and 4.996 / 2.220 ns.

``make idle-power`` on a netlist of ``4_cts.odb`` with a placement SPEF
(tree nets as clock nets) gave 5.248 mW idle against 50.900 mW under the
workload, 10.3%. The same measure of the load-balanced tree rebuilt on the
fifth pass's placement (RTL before the decoder gate, ``clock_tree_geometry.rst``)
gave 12.9%, and that pass's final layout 14.4%.
