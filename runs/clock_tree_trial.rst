Clock tree trial
================

We built trees with the stock clock tree synthesis from the two outputs of
each controller on the placed database of place-2 and place-3 and read the
insertion and skew port to flop at ss.

.. list-table::
   :header-rows: 1

   * - variant
     - core_clk insertion / skew (ns)
     - nand_clk insertion / skew (ns)
   * - controllers where the placer left them
     - 6.85 to 9.56 / 2.71
     - 4.87 to 6.15 / 1.27
   * - controllers beside their clock pins
     - 5.25 to 8.09 / 2.84
     - 3.99 to 5.00 / 1.00
   * - target
     - 3.5 / 0.6
     - 3.5 / 0.6

Both domains are far off. In core_clk the tree builder added eight delay
buffers after the root mux to balance the gated and free branches (about
1.7 ns), moved each controller mux to the root of its tree, which left
0.22 pF on the gate output (1.0 ns) on top of the mux2_4's own 1.07 ns,
and used seven levels of clkbuf_16 (about 2.8 ns). ``-balance_levels`` and
``-delay_buffer_derate 0`` changed nothing. The plan's estimate of 1.1 ns
for the gate and mux at ss holds only with a short, strong net between
them.

The fix follows from the causes: keep each mux beside its gate, build the
trunk ourselves from the controller at the domain's centroid on met4 and
met5, and let the tool build only the leaf trees below it, so that no
delay buffers are added for balancing. That is the next clock tree stage;
the floorplan and root placement stay as they are.

Own trunk
---------

``make cts-trial`` now runs our own tree stage on the placed database
(``flow/scripts/cts_trial.tcl`` with the procedures in
``flow/scripts/clock_trunk.tcl``): each controller is moved to its
domain's centroid above its clock pin with the gate beside its mux, a
clkbuf_16 takes the wire from the pin, load-enable gates are copied until
each copy drives at most 24 flops within 150 um and moved to their flops,
and each branch gets a flop trunk and a gate trunk on met4 and met5 RC
that split four ways down to taps, where ``clock_tree_synthesis
-clk_nets`` builds only the leaf trees. Each trial was read from the
previous one's slowest and fastest paths. Figures are at ss with
placement parasitics and the 5% late derate.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - core_clk insertion / skew (ns)
     - nand_clk insertion / skew (ns)
   * - a
     - own trunk, one root buffer of fanout 4
     - 3.86 to 7.28 / 3.42
     - 2.93 to 4.27 / 1.33
   * - b
     - launch buffers beside the mux, injector gate (1,512 flops) copied
     - 3.22 to 6.02 / 2.80
     - 2.86 to 4.08 / 1.22
   * - d
     - separate gate trunk, copies of 24 flops within 150 um
     - 3.46 to 5.34 / 1.88
     - 2.85 to 4.32 / 1.47
   * - g
     - no tree below the gates, gates moved to their flops, gate taps of 16
     - 3.46 to 4.96 / 1.50
     - 2.83 to 3.91 / 1.07

Both domains still miss 3.5 ns and 0.6 ns. The pin buffer (0.58 ns), the
gate (0.39 ns) and the mux2_4 (0.55 ns) alone take about 1.5 ns, against
the plan's 1.1 ns, so the earliest core flop sees about 3.4 ns. The
latest core sinks are the free branch's gates, whose logic (core bank,
FIFO ends, handshakes) is spread over the whole core, so a quadrant node
drives 1,063 um of wire at 0.78 ns of slew. Gate copying takes the gates
from about 364 to 1,957. The next steps are a region that keeps the free
branch's logic near the controller, a stronger mux stage, and a decision
on whether gate copying belongs in the flow, which needs an equivalence
and area check. Clock slew at the typical corner was not read, and the
trial database is not routed.
