Clock trees built to a budget
=============================

The trunks of the second full pass reached 5.47 ns of insertion and
1.76 ns of skew on ``core_clk`` at ss, and 4.57 and 1.68 ns on
``nand_clk``. About 1.5 ns of the latest ``core_clk`` path was padding and
tap buffers, which showed that the tree was not balanced by construction.
This run replaced the trunks with trees that we build whole, from the
controller mux down to the flops, and set an insertion budget for them in
the specification (Clocks and budgets, Clock tree).

Each trial ran the tree stage on the placed database of the current
release through ``flow/scripts/cts_trial.tcl`` (ORFS ``run``, four
threads) and read the slowest and fastest flop of each domain stage by
stage. Trial figures are at ss with placement parasitics, clock wires on
met4 and met5, and the flow SDC's 5% late derate.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 40 14 14 26

   * - trial
     - structure
     - ``core_clk`` insertion / skew (ns)
     - ``nand_clk`` insertion / skew (ns)
     - limiting path
   * - 1
     - controllers left beside their pins with no pin buffer, gates
       copied to 16 flops within 120 um (2,108 copies), ``clkbuf_4`` leaf
       buffers, four-way splits of ``clkbuf_16`` at the part centroids, four
       levels
     - 2.91 to 4.69 / 1.78
     - 2.78 to 3.83 / 1.05
     - root driving 1,613 um (0.62 ns slew), SRAM pins placed at the macro
       centre, nested gates
   * - 2
     - ``buf_16`` nodes, SRAM pins at their real place, one trunk point per
       domain, gates copied only beyond 128 flops or 300 um (479 copies),
       larger gates drive leaf buffers and hang one level higher
     - 2.91 to 4.37 / 1.46
     - 2.52 to 3.94 / 1.42
     - raised gates crowd one node (40 loads, 0.69 ns slew)
   * - 3
     - trunk point at most 1,000 um from the controller, extra levels
       counted per leaf driver
     - 2.68 to 4.16 / 1.48
     - 2.50 to 3.78 / 1.27
     - nodes with 33 and 40 loads
   * - 4
     - load limit of 0.18 pF at every level
     - 4.01 to 11.06 / 7.04
     - 2.45 to 4.05 / 1.60
     - upper levels split into single pins (1,363 buffers), dropped
   * - 5
     - load limit at the bottom only, at most eight raised gates a node
     - 2.68 to 3.99 / 1.31
     - 2.53 to 3.50 / 0.98
     - light branches early, dense core heavy
   * - 6
     - buffers halfway between parent and part, size trim of early bottom
       buffers
     - 2.87 to 4.09 / 1.21
     - 2.52 to 3.52 / 1.00
     - core levels at 0.55 ns slew, nested gates in the NAND free branch
   * - 7
     - trim at every level, heavy upper parts split
     - 2.95 to 4.18 / 1.23
     - 2.64 to 3.66 / 1.02
     - root with eight loads (0.50 ns slew)
   * - 8
     - trial 7 with a bottom limit of 0.12 pF
     - 2.76 to 4.23 / 1.47
     - not read
     - as trial 7
   * - A
     - trial 6 with the trim held to 0.3 ns of slew
     - 2.87 to 4.11 / 1.23
     - 2.52 to 3.52 / 1.00
     - as trial 6, but 5,349 clock pins over 150 ps at tt
   * - B
     - trial A with leaf groups of 12 within 100 um
     - 2.81 to 4.14 / 1.34
     - 2.57 to 3.56 / 0.99
     - as trial A
   * - C
     - trial A with a bottom limit of 0.12 pF and four raised gates a node
     - 2.81 to 4.34 / 1.52
     - 2.52 to 3.67 / 1.15
     - more parts under one parent
   * - D
     - trial A with the ladder down to ``clkbuf_1``, eight rounds
     - 2.88 to 4.10 / 1.22
     - 2.57 to 3.52 / 0.95
     - as trial A
   * - E
     - trial A with leaf groups of 10 (tt slew), four raised gates a node
     - 2.69 to 4.58 / 1.88
     - 2.60 to 3.74 / 1.14
     - a first-level node with 33 loads (1.55 ns slew)
   * - F
     - leaf groups of 10, a separate tree one level shorter for each class
       of raised gates, from the same root
     - 2.75 to 4.07 / 1.32
     - 2.65 to 3.67 / 1.02
     - root with 8 to 12 loads (0.60 ns slew)
   * - G
     - trial F with ``clkbuf_16`` on the first level
     - 2.72 to 4.04 / 1.32
     - 2.62 to 3.68 / 1.07
     - first levels at 0.52 to 0.59 ns slew, 806 clock pins over 150 ps
       at tt
   * - H
     - trial G with every gate whose flops spread beyond 100 um raised,
       and at most eight bottom parts under one node
     - 2.64 to 4.15 / 1.52
     - 2.62 to 3.62 / 1.00
     - see below

Trial H is what the flow now builds. The controller part of every path
matches the budget: the port, gate and mux take 0.86 to 0.90 ns against
1.15 ns before, because the controller no longer moves away from its pin
and the pin buffer is gone. The misses are in the distribution and at the
leaves.

The latest ``core_clk`` flop (a read register of window 0, at the far west
end) hangs on a raised gate. Its path goes through the root (988 um), a
first-level ``clkbuf_16`` with eight loads over 850 um and a bottom buffer
with eight loads over 1,247 um. Those take 0.52, 0.83 and 0.82 ns, with
0.63 and 0.57 ns of slew, against 0.40 to 0.42 ns in the budget. The core
sinks span the whole band, so the first levels must carry about 2 mm beyond
the trunk point, and the median split gives the sparse west parts long
wires.

.. code-block:: text

      0.895 ns  slew 0.117  sky130_fd_sc_hd__mux2_4      u_core_occ.u_gated_mux.u_cell/X    fanout    1      11 um
      1.413 ns  slew 0.437  sky130_fd_sc_hd__buf_16      core_clk_gated_root/X              fanout    8     988 um
      2.241 ns  slew 0.634  sky130_fd_sc_hd__clkbuf_16   core_clk_gated_raised1_0/X         fanout    8     850 um
      3.059 ns  slew 0.566  sky130_fd_sc_hd__buf_16      core_clk_gated_raised1_0_0/X       fanout    8    1247 um
      3.749 ns  slew 0.291  sky130_fd_sc_hd__sdlclkp_4   ..._sram/_12__copy0/GCLK           fanout    4      71 um
      4.151 ns  slew 0.124  sky130_fd_sc_hd__clkbuf_4    ..._sram/..._12__copy0_leaf0/X     fanout    4

The earliest flops hang on light nodes near the trunk point, whose stages
take 0.2 to 0.3 ns. The size trim brings their bottom buffers down to
``buf_2`` but takes up only about 0.2 ns.

.. code-block:: text

      1.405 ns  slew 0.438  sky130_fd_sc_hd__buf_16      core_clk_free_root/X               fanout    8    1009 um
      1.938 ns  slew 0.216  sky130_fd_sc_hd__clkbuf_16   core_clk_free_3/X                  fanout    4     244 um
      2.192 ns  slew 0.067  sky130_fd_sc_hd__buf_16      core_clk_free_3_2/X                fanout    3      39 um
      2.407 ns  slew 0.087  sky130_fd_sc_hd__buf_2       core_clk_free_3_2_2/X              fanout    1      40 um
      2.637 ns  slew 0.052  sky130_fd_sc_hd__clkbuf_4    core_clk_free_leaf36/X             fanout    1       4 um

In ``nand_clk`` the latest flops sit behind a data-in FIFO gate that drives
leaf buffers. A gate stage takes 0.5 to 0.65 ns against about 0.35 ns for
the buffer it replaces, so a raised gate comes out late even with its
shorter tree. What would close the gap is a distribution whose stages stay
near 0.12 pF and 0.25 ns of slew however sparse the region (an H-tree of
fixed geometry over the band, with the leaf drivers joined to its nearest
tap, rather than median splits), a raised class that counts a gate as about
one and a half buffer stages, and a sizing pass that also slows the upper
levels of light branches.

Other findings
--------------

* The tree builder moved the APB mux 500 um up to the root of its tree and
  left the buffers on its two inputs at the pins, which gave 0.84 ns of
  slew at its ``scan_clk`` input at ss. The repair hook now moves those
  buffers beside the mux, and the slew there fell to 0.42 ns.
* The next state of ``pulse_first`` in the NAND controller (a ``nor2_1``)
  was placed 1,365 um from its flop. With the controller left beside its
  pin it had 6.69 ns of slew at ss, and ``repair_design`` left that net
  alone. The tree stage now puts a ``buf_4``
  beside every controller input whose driver lies more than 200 um away,
  with repeaters every 150 um.
* Leaf groups of 16 flops gave 5,349 clock pins over 150 ps at tt, and
  groups of 10 gave 806.

Tree stage
----------

The stage ran end to end in the flow on a copy of the placed database
(ORFS ``do-4_1_cts`` and ``do-4_cts``, four threads, six minutes), with
``repair_design`` and timing repair after the tree, and wrote
``4_cts.odb``. It was run six times as the trials went on, and every run
completed. The figures below are from the last, which built trial H. Its
own lines:

.. code-block:: text

   Controller inputs buffered: 8
   Load-enable gates: 479 copies added
   Load-enable gates with leaf buffers behind them: 669
   core_clk_gated: 3 levels below the root, 137 buffers, trunk point (1882, 769) um
   nand_clk_free: 3 levels below the root, 115 buffers, trunk point (1000, 843) um
   [INFO RSZ-0034] Found 349 slew violations.
   [INFO RSZ-0032] Inserted 2747 hold buffers.
   worst slack max 0.523
   worst slack min 0.150

We read both databases with ``scripts/clock_figures.sh`` (one session a
corner and mode, placement parasitics, since neither is routed) and the
clock-pin slew at tt with a session of our own in func. The port register
spread is our own reading of the registers next to the AXI and PHY ports in
func at ss, not the sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release tree stage
     - this tree stage
   * - ``core_clk`` insertion / skew, ss
     - 5.28 / 1.64 ns
     - 4.15 / 1.52 ns
   * - ``nand_clk`` insertion / skew, ss
     - 4.49 / 1.58 ns
     - 3.62 / 1.00 ns
   * - ``core_clk`` insertion / skew, ff
     - 2.14 / 0.73 ns
     - 1.67 / 0.63 ns
   * - ``nand_clk`` insertion / skew, ff
     - 1.72 / 0.61 ns
     - 1.40 / 0.39 ns
   * - worst tree slew, ss, func
     - 0.58 ns
     - 0.67 ns (a first-level ``core_clk`` node)
   * - worst ``scan_clk`` slew, ss, shift
     - 0.84 ns (APB mux input)
     - 0.67 ns (the same ``core_clk`` node)
   * - clock pins over 150 ps at tt
     - 3,884 of 14,452, worst 0.41 ns
     - 10, worst 0.152 ns
   * - AXI port registers from their mean, ss
     - -0.55 to +0.56 ns (171 registers)
     - -0.39 to +0.12 ns
   * - NAND ``pulse_first`` data slew, ss
     - 4.32 ns
     - 0.04 ns
   * - setup / hold slack after repair
     - +0.007 / +0.150 ns
     - +0.523 / +0.150 ns
   * - hold buffers
     - 1,408
     - 2,747

Insertion fell by about 1.1 ns in ``core_clk`` and 0.9 ns in ``nand_clk``,
the AXI port registers now lie within 0.5 ns of their mean, and the tt
clock-pin slew is nearly met. Neither domain meets 3.5 ns or
0.6 ns at ss, ``core_clk`` misses skew at ff by 33 ps, and the tree slew
limit of 0.5 ns at ss is still broken at the heavy first-level nodes.

Not done
--------

The clock nets have no non-default rule yet (create_ndr and assign_ndr).
Two tool faults are known with such rules after the tree (GRT-0183 and
ODB-0445), and only a routed run would show whether they occur here. The
databases were read only with placement parasitics, and nothing was routed.
Idle power with 479 gate copies and 669 raised gates was not measured, and
neither was the cause of the doubled hold buffer count. A placement region
that keeps the free branch's logic near the root was not tried, and
``signoff`` was not run.
