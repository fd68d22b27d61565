Idle power of the fifth full pass
=================================

``make idle-power`` on the fifth pass's final layout (second trim round,
``runs/trim_round.rst``) gave 6.958 mW idle against 48.200 mW under the
workload at tt with the SPEF, 14.4% against the 14% limit. We split that
figure by branch and cell class with OpenSTA's per-instance power on the
same netlist, SPEF and SAIF windows (idle 17,750 to 58,251 ns), and walked
the clock nets of ``6_final.odb`` from each port through buffers, muxes and
gates to give each cell its branch. The sums reproduce the recorded figure
to 1 uW. The scripts of this reading were run in a work folder outside the
repository and are not committed, so its tables stand as read here.

By branch
---------

Both root gates stay shut through the idle window, so the gated branches
draw nothing, and 94% of the idle figure is the two free trunks, the sinks
that they clock on every edge and the load gates on them.

.. list-table::
   :header-rows: 1

   * - branch
     - cells
     - idle (mW)
     - share of idle
   * - ``nand_clk`` free trunk, free mux to the sinks
     - 204
     - 2.939
     - 42.2%
   * - ``core_clk`` free trunk
     - 103
     - 1.814
     - 26.1%
   * - ``nand_clk`` free flops on every edge
     - 331
     - 1.125
     - 16.2%
   * - ``core_clk`` free flops on every edge
     - 113
     - 0.362
     - 5.2%
   * - ``nand_clk`` load gates on the free trunk
     - 128
     - 0.292
     - 4.2%
   * - ``apb_clk`` tree and registers
     - 143
     - 0.205
     - 2.9%
   * - roots, port to controller muxes
     - 20
     - 0.085
     - 1.2%
   * - logic on no clock pin
     - 116,061
     - 0.089
     - 1.3%
   * - gated branches
     - 18,059
     - 0.000
     - 0%

By cell class the clock buffers and inverters take 4.884 mW, the clock
gates 0.345, the flops 1.611 and the rest of the logic 0.098. The
decoder's flops alone take 0.675 mW, four times any other unit's, and the
decoder holds 250 of the 459 sinks on the ``nand_clk`` trunk (196 flops and
54 synthesis gates). Charged an even share of the trunk buffers above them,
its sinks cost 2.32 mW, a third of the idle figure, and 80 trunk buffers
(0.943 mW) serve decoder sinks only.

Both controllers sit at the south edge beside their pins, near (810, 30)
and (1630, 30) um. Every free sink lies 550 to 1,400 um north of them. The
decoder's flops spread over x = 305 to 1,423 um and y = 594 to 1,149 um,
and most of the ``core_clk`` free sinks (FIFO ends, consumed count) sit
with the NAND side, 1,600 to 1,800 um from their controller, while the core
bank reaches x = 2,421 um.

Decoder gate
------------

The decoder's registers now run from a kit gate of their own
(``fc317f3``, specification "Idle enable"), and synthesis leaves the
decoder's own load enables ungated (design review I2). On the flow's
synthesised netlist ``make idle-power`` (ideal clocks, no tree, no SPEF)
gave:

.. list-table::
   :header-rows: 1

   * - netlist
     - idle (mW)
     - workload (mW)
     - idle share
     - decoder at idle (mW)
   * - RTL before, ``a7b350e``
     - 2.188
     - 19.600
     - 11.2%
     - 0.927
   * - decoder gate, nested synthesis gates kept (draft)
     - 1.268
     - 19.500
     - 6.5%
     - 0.004
   * - decoder gate, ``fc317f3``
     - 1.268
     - 22.400
     - 5.7%
     - n/a

The workload figure rises by 2.9 mW at ``fc317f3`` because the decoder's
710 flops that synthesis used to gate now see every edge that the decoder
gate passes, which is most edges under the workload. The synthesised
netlist has no trunk, which is two thirds of the idle figure after layout,
so it shows only the saving at the decoder's own clock pins. From the fifth pass's layout we expect 9.6 to 10.8% once the tree is
built again, depending on how much of the shared trunk goes with the
decoder's sinks. That is an estimate until the next full layout.

Free-branch region
------------------

A region for the free branch's sinks at the band's south edge above each
clock pin (``flow/scripts/free_region.tcl``, ``make region-trial``) was
tried on the fifth pass's floorplan and stopped in global placement, with
either region type:

.. code-block:: text

   [INFO GPL-0015] Region area:                 12666.987 um^2
   [INFO GPL-0017] Fixed instances area:       682442.016 um^2
   [INFO GPL-0019] Utilization:                    -0.426 %
   [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer counted the same 682,442 um2 of fixed area in both regions,
more than either region holds, whether or not the box lay on whole rows
and sites. The review of the idea (design review I3) also found that it
would not shorten the trunk: the tree stage moves each gate copy and leaf
buffer to the middle of its loads, outside the region, and the free branch
shares its trunk point with the gated branch. The region is therefore not
in the flow. Not tried: a separate, short free tree, which would put the
free sinks 1 to 2 ns ahead of the gated ones against the 0.6 ns skew
target.
