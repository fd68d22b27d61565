Placement after the RTL timing fixes
====================================

Run place-4 is the CI flow (``make place`` from a clean clone, four
threads) on commit ``8251190``, which registers the AXI address handshakes
and the injector stall and takes the address unit off the path into the
windows. Nothing in the flow changed since place-3.

.. code-block:: text

   clock       check  corner  WNS_ns   TNS_ns   failing_endpoints
   apb_clk     setup  slow      6.719     0.000  0
   apb_clk     hold   fast      0.124     0.000  0
   core_clk    setup  slow      0.780     0.000  0
   core_clk    hold   fast      0.066     0.000  0
   nand_clk    setup  slow      2.140     0.000  0
   nand_clk    hold   fast      0.154     0.000  0
   Design area 3353022 um^2 51% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - place-3 (first RTL)
     - place-4 (``8251190``)
   * - core_clk WNS / TNS (ns)
     - -1.236 / -47.04
     - +0.780 / 0
   * - nand_clk WNS (ns)
     - +1.89
     - +2.14
   * - worst hold (ns)
     - +0.127
     - +0.066
   * - synthesized cells
     - 100,897
     - 92,854

Setup at the slow corner now has margin in every domain at placement,
with ideal clocks and placement parasitics in the functional mode. The
shift and capture modes were read only by the early sign-off run (sdc,
constrained and exceptions pass) and are not yet timed for slack. The
whole CI script, including this placement, took 19 minutes 19 seconds.

Run place-5 is the CI script from a clean clone of ``ca2f08a`` (RTL of
``4cc271c``, with the drain and response fixes), six threads for the flow.
Every CI step passed (11 of 11) in 20 minutes 51 seconds.

.. code-block:: text

   clock       check  corner  WNS_ns   TNS_ns   failing_endpoints
   apb_clk     setup  slow      7.478     0.000  0
   apb_clk     hold   fast      0.120     0.000  0
   core_clk    setup  slow      1.051     0.000  0
   core_clk    hold   fast      0.113     0.000  0
   nand_clk    setup  slow      2.463     0.000  0
   nand_clk    hold   fast      0.154     0.000  0
   Design area 3355130 um^2 51% utilization.

The synthesized count is 92,834 cells.
