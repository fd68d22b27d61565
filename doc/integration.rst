=============================
sapote-nfe integration notes
=============================

sapote-nfe is one flat hard block of 3166.2 x 2117.6 um, and the tester ASIC
places eight of them, one per channel of the controller under test. The NAND
PHY pins are on the west edge, the AXI4 pins on the east edge, and the APB,
clock, reset and scan pins on the south edge. The ports and registers are
specified in the interface document.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 48

   * - Clock
     - Frequency
     - Source
     - Notes
   * - ``core_clk``
     - 80 MHz
     - chip PLL
     - Also clocks the AXI fabric port
   * - ``nand_clk``
     - 83.3 MHz
     - NAND PHY
     - 166 MT/s bus, asynchronous to ``core_clk``
   * - ``apb_clk``
     - 25 MHz
     - chip
     - Asynchronous to both fast clocks
   * - ``scan_clk``
     - 20 MHz
     - tester pins
     - Shift in every domain, and capture in the APB domain

The three functional clocks need no phase relation. Each clock pin sits
on the south edge, in a gap of the south SRAM row, near the middle of its
domain's flops, and the block's own controller gates and muxes it just
inside the logic band above the pin. Both fast domains are
designed to the insertion and skew limits of the specification, port to
flop. The chip balances its tree to each pin against the insertion that
the Liberty view states.

Resets
======

The three resets are active low, asserted asynchronously and released
through synchronisers inside the block, so the chip may release them in any
order and at any time. Each must be held for the minimum length that the
interface document gives, with every clock running. Any of them may be
asserted alone.

``core_rst_n`` must also reset the AXI fabric port that the block is
connected to, so that no burst is left half done when the block is reset in
mid-traffic. The fabric port must also run on ``core_clk``.

In test mode the resets come straight from their pins.

Test and scan
=============

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - func
     - 0
     - 0
     - Normal operation
   * - shift
     - 1
     - 1
     - ``scan_clk`` shifts every chain
   * - capture
     - 1
     - 0
     - Each fall of ``scan_en`` gives one launch and one capture pulse at
       functional rate in the fast domains, and ``scan_clk`` clocks the APB
       domain

``test_mode`` is static during a test. The tester must hold ``scan_clk``
low while ``scan_en`` changes, because ``scan_en`` steers the clock muxes
directly. The eight chains run from
``scan_in[7:0]`` to ``scan_out[7:0]``, balanced within each clock domain.
The SRAMs are not on the chains. The scan ports are timed in shift only.

Power
=====

The block has one supply pair, ``vccd1`` and ``vssd1``. Its grid uses met4
and met5, and it is fed at the ends of its met5 straps on the west and east
edges, where the chip grid must join it. These are the points from which
the block's drop is measured.

The block's own static drop is held within 3% per rail from those points,
with each SRAM taken as 5 mW. Drops add across the hierarchy, so the chip's
drop up to the feed points must fit in what the chip budget leaves after
the block's 3%.

SRAM model
==========

The eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros have only a typical
Liberty view. Timing derates them by 10% at all corners, which is our
assumption, not a characterised figure. Each figure that rests on the
macro's model, including the SRAM read paths, the power grid drop and the
idle power, is an estimate.

Handed-off views
================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Final layout of ``sapote_nfe`` with the SRAMs
   * - LEF
     - Abstract with pins, obstructions and the met5 supply straps
   * - Liberty
     - Timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - Netlist
     - Final routed Verilog netlist with the scan chains
   * - SPEF
     - Extracted parasitics of each corner from the sign-off run, and the
       flow's own extraction
   * - SDC
     - Constraints for func, shift and capture, one file per mode

``make handoff`` writes these views into ``build/handoff`` from the final
database. Each timing model and each mode's SDC is written in an OpenROAD
session of its own.
