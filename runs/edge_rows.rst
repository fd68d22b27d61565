SRAM rows along the edges
=========================

The first full pass could not route its three-column SRAM array
(``first_full_pass.rst``). This run tried the new floorplan on the same
RTL (freeze ``7ad366c``): the SRAMs in two rows along the south and north
core edges, read ports facing one logic band across the middle, and the
south pins in the row's gaps. The flow was that of commit ``6fd0314``,
with eight threads, in ``build/fp2``. Synthesis now keeps state machines
as written.

Placement and global routing
----------------------------

Placement took 24 minutes and left the logic in one blob in the middle of
the band, with the read registers along the SRAMs' read edges. Timing with
ideal clocks and placement parasitics:

.. code-block:: text

   clock       check  corner  WNS_ns   TNS_ns   failing_endpoints
   apb_clk     setup  slow      7.654     0.000  0
   core_clk    setup  slow      1.379     0.000  0
   core_clk    hold   fast      0.137     0.000  0
   nand_clk    setup  slow      3.203     0.000  0
   Design area 3328368 um^2 51% utilization.

Global routing ended with no overflow, against 91,285 units before:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            674432        254591           37.75%             0 /  0 /  0
   met2            714367        239017           33.46%             0 /  0 /  0
   met3            764103        247107           32.34%             0 /  0 /  0
   met4            488871         91472           18.71%             0 /  0 /  0
   met5             91526         20773           22.70%             0 /  0 /  0
   Total          2733299        852960           31.21%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7889736 um

So the stage's own repairs on global-route parasitics and antenna repair
are back in the flow. Repair took setup from -0.692 ns to +0.011 ns (ten
endpoints, all in the host engine and injector), and antenna repair
inserted 292 diodes and left 20 nets over the ratio.

Detailed routing
----------------

Detailed routing converged in ten rounds and about 50 minutes. Most of the
violations of the early rounds were met1 shorts and spacing in the dense
middle of the blob.

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - violations
     - 72,750
     - 39,695
     - 37,651
     - 7,167
     - 1,008
     - 198
     - 55
     - 20
     - 20
     - 0

Antenna repair after detailed routing found 368 nets and started another
round of routing (10,079 violations, then 63 after five rounds). The run
was stopped there, to give the cores to the full run from a clean
checkout, so its final antenna count was not read.

Clock trees
-----------

The same placed database took three tree variants. The controller now
sits in the band straight above its pin, the trunks repeat every 900 um
instead of 350 um, and the early taps are padded with buffers up to the
latest tap's arrival. ``scripts/clock_figures.sh`` on each tree stage's
database, func at ss, placement parasitics:

.. list-table::
   :header-rows: 1

   * - variant
     - ``core_clk`` insertion / skew
     - ``nand_clk`` insertion / skew
   * - first full pass (centroid controllers, 350 um)
     - 5.97 / 2.29 ns
     - 4.35 / 1.51 ns
   * - fp2: controller above the pin, padded taps
     - 5.95 / 1.48 ns
     - 4.12 / 0.96 ns
   * - fp3: as fp2, mux2_8 in the controllers, no second port buffer
     - 5.58 / 1.48 ns
     - 3.73 / 0.94 ns
   * - fp4: as fp3, taps of 40 flops instead of 100
     - 5.37 / 1.32 ns
     - 3.99 / 0.94 ns

The flow keeps fp3. On the latest ``core_clk`` path, a window 0 register
beside the west SRAM, the controller takes 1.15 ns (port buffer, gate,
mux), the trunk 1.5 ns over about 2.3 mm from the pin, the padding and the
tap buffer 1.5 ns, and the local tree's three levels 1.0 ns. The pin sat in
the gap east of the middle (the sinks' centroid is east, where the host
engine is), so the clock pins now aim at the middle of their sinks' x
range, which saves about 0.7 mm on that path. The tap padding overshoots
where a tap spreads over a large area: its last padding buffer drove
0.18 pF of wire. The review's estimate of what a tree from the south edge
can reach is about 3.1 mm of trunk at 0.48 ns a millimetre, so with the
controller and a two-level local tree the target of 3.5 ns has almost no
room left.
