First placement
===============

The first placements ran on the netlist of the first synthesis, through
the committed floorplan: core 3145.9 x 2094.4 um (6.589 mm2) at 45.09%
starting utilization, three SRAM columns with 100 um channels, rows
alternating R0 and MX, pins by interface and a met4/met5 grid. Global
placement took 10 minutes and the whole stage 12.6 to 14.3 minutes on six
threads.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk WNS / TNS
     - nand_clk WNS
     - apb_clk WNS
     - hold
   * - place-1
     - first placement
     - -0.710 / -17.29 (62 endpoints)
     - +2.62
     - +5.11
     - >= +0.13
   * - place-2
     - pin spacing fixed, scan_clk pin moved
     - -1.198 / -45.28 (130)
     - +1.96
     - +7.12
     - >= +0.13
   * - place-3
     - controllers beside their pins
     - -1.236 / -47.04 (154)
     - +1.89
     - +7.16
     - >= +0.127

Utilization after placement was 51%, with 125,071 instances and 56,745
taps. About 28,400 of the instances are buffers, most of them added for
the design-wide 0.5 ns transition limit.

Both core_clk misses come from the RTL. ``axi_arready``, with its 6.0 ns
input delay, passes about 25 levels of logic in the host engine before it
reaches the per-plane in-flight counters (about 80 endpoints), which breaks
the rule that only a little logic stands behind an input port. A second
path runs from the address unit's state through the host engine and the
page cache into the windows' request position (slack -0.41 ns). Both are
RTL fixes, and the placed slack is not yet within 5% of the period.
