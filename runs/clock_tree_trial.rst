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
