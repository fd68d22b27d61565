=============================
sapote-nfe integration notes
=============================

sapote-nfe is one flat hard block, ``sapote_nfe``, in sky130hd. The tester
chip places eight of them, one for each channel of the controller under
test. Each instance talks to its own NAND PHY on its west edge and to the
DRAM fabric on its east edge, and is set up over APB on its south edge.
The ports and registers are specified in the interface document, and the
clocking, resets and floorplan in the specification. These notes say what
the chip needs to know to place, power, clock, test and time the block.

Figures that come from a layout are collected in the table of layout
figures at the end, each with the run that made it: the second repair
round on the fifth full pass for the timing and clock figures, the fourth
full pass (the closing run of release 1.0) for the pins and feed points. Everything else here is
a property of the design and does not move with a new run.

Outline and pins
================

The outline is a rectangle of 3153.115 x 2108.85 um with its origin at the
lower left corner. The block's own rows lie inside a margin of about 10 um
on every side (core 10.12, 10.88 to 3142.72, 2097.12 um). The eight SRAMs
stand in two rows along the south and north edges, and all logic lies in a
band between them.

Every signal pin is on the outline, 0.28 um wide on met2 (south edge) or
0.3 um wide on met3 (west and east edges), at a pitch of about 1.36 um.
On the west and east edges the pins follow the port names in alphabetical
order, and on every edge the bits of a bus rise with the coordinate. The
edges are fixed by the specification. The positions along each edge come
from the pin placement script, which aims each group at its logic, so they
can move with a new run. The table of layout figures gives them.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Pins, in order of rising coordinate
   * - west
     - met3
     - ``phy_ale``, ``phy_ce_n[3:0]``, ``phy_cle``, ``phy_dq_in[15:0]``,
       ``phy_dq_out[15:0]``, ``phy_dq_out_valid``, ``phy_rb_n[3:0]``,
       ``phy_rd_req``, ``phy_wr_valid`` (45 pins)
   * - east
     - met3
     - The AR, AW, B, R and W channels in that order, each channel's ports
       alphabetically (``axi_araddr[39:0]`` first, ``axi_wvalid`` last,
       264 pins)
   * - south
     - met2
     - ``nand_clk`` alone; then the APB group ``apb_paddr[11:0]`` to
       ``apb_pwrite`` and ``apb_irq``, followed by ``core_clk``,
       ``apb_clk`` and ``scan_clk``; then the reset and test group
       ``apb_rst_n``, ``core_rst_n``, ``nand_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (107 pins)

The north edge has no pins. The block may be placed in any orientation,
but the PHY must then still be adjacent to the PHY pins, because the PHY
budget of 4.2 ns in and 4.8 ns out assumes it. The AXI budget (6.0 and
6.5 ns) leaves room for the fabric to be far away.

Keep-outs and routing layers
============================

The block routes signals on met1 to met5, and its grid uses met4 and met5.
It therefore leaves no metal layer free above it, and the chip must route
around it. The abstract obstructs li1 to met5 over the whole width and from
the south edge up to 2097.36 um. The top 11.5 um of the outline holds no
shape of the block and is left open in the abstract. The pins lie inside
the obstruction at the outline, as is usual for OpenROAD abstracts, and
the chip router reaches them from outside.

The block needs no halo of its own. Its cells keep the 10 um margin from
the outline, and its own soft placement blockages (the gaps between the
SRAMs and the strips between the SRAM rows and the core edge) are internal.
The chip should leave a routing channel in front of each pin group. The
east group is the widest, 264 pins over about 358 um on met3.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' own
``vccd1`` and ``vssd1`` pins are joined to them inside. The grid has met1
rails, met4 straps of 1.6 um upright at a pitch of 27.14 um, and met5
straps of 1.6 um running east to west at a pitch of 27.2 um. The met5
straps cross the SRAMs and join their rings, and they run out to the west
and east edges. Each strap end is a supply pin, 2 um deep on met5, so
every strap is fed at both ends: ``VDD`` at y = 38.08 um and every 27.2 um
after, ``VSS`` at y = 24.48 um and every 27.2 um after. The chip grid must
reach every one of these feed points on met5, for example with its own
met5 straps on the same pitch running up to the block's edges. The block
draws no current through any other point.

The specification allows a static drop of 3% per rail (54 mV at 1.8 V).
Drops add across the hierarchy, so the limit is shared between the block
and the chip. We give the block 0.5% (9 mV), measured from its feed points
with each SRAM taken as 5 mW, and the chip keeps 2.5% (45 mV) for its own
grid up to the feed points. The block's drop is an estimate because the
SRAM current is. Sign-off holds the block to the whole 3% alone, so the
0.5% share is read from its drop figure.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 12 52

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Domain
   * - ``core_clk``
     - chip PLL
     - 12.5 ns
     - 0.375 ns
     - Windows, SRAMs, host engine, injector, core bank, and the AXI
       port registers
   * - ``nand_clk``
     - NAND PHY
     - 12.0 ns
     - 0.36 ns
     - PHY registers, decoder, plane timers, NAND bank
   * - ``apb_clk``
     - chip
     - 40 ns
     - 1.2 ns
     - APB slave and its ends of the register handshakes
   * - ``scan_clk``
     - tester pins
     - 50 ns
     - 1.5 ns
     - Every flop in shift, the APB domain in capture

The three functional clocks are asynchronous to each other, and hold
uncertainty is 50 ps for every clock. Inside the block each fast clock
passes its clock controller (a clock gate and a clock mux for each of its
two branches) and then its own trunk and leaf trees. ``apb_clk`` passes
only a clock mux, which selects ``scan_clk`` in test mode.

The chip's tree ends at each clock pin, and the block's insertion runs from
the pin to its registers. The timing models carry that insertion as clock
tree arcs (least and greatest arrival at any register), so the chip can
balance against it. The least ``core_clk`` and ``nand_clk`` figures belong
to the controllers' own pulse-generator flops beside the pins, and every
functional register is clocked later. The port budgets count from the mean
arrival at the block's registers. The chip must therefore deliver each
clock to the block's pin earlier than to its own registers on the same
interface by that mean arrival. The mean arrival scales differently from
the chip's tree across corners, so the balance must be checked at ss and at
ff with the models. ``nand_clk`` comes from the PHY, so the same holds for
the PHY's own registers. The insertion figures are in the table of layout
figures.

Resets
======

The three resets are active low. Each is asserted asynchronously and
released through a two-stage synchroniser in its own domain, so the chip
may release them in any order. Each must be held for at least 32
``apb_clk`` cycles (1.28 us) with every clock running. A reset asserted
with its clock stopped clears only the AXI valid and ready outputs at once.
The rest of the domain waits for its clock.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Reset alone
     - Its own domain
     - The other domains
   * - ``core_rst_n``
     - Core domain and the AXI interface. ``axi_arvalid``,
       ``axi_awvalid``, ``axi_wvalid``, ``axi_rready`` and ``axi_bready``
       fall without waiting for a clock edge.
     - A plane waiting for the core finishes with FAIL (program) or an
       underrun (read). New reads and programs fail the same way while the
       core is in reset.
   * - ``nand_rst_n``
     - Decoder, plane timers, command log and NAND bank. ``phy_rb_n`` is 0
       on every chip enable and PHY cycles are ignored.
     - Every window aborts. Read beats still in flight are dropped, and a
       write burst under way ends its beats with ``WSTRB`` = 0.
   * - ``apb_rst_n``
     - APB slave. ``apb_pready``, ``apb_prdata``, ``apb_pslverr`` and
       ``apb_irq`` are 0.
     - The banks keep their values. Accesses to a bank within 4
       ``apb_clk`` cycles of its reset ending may give PSLVERR.

The AXI fabric port that the block drives must be reset together with
``core_rst_n``, so that no burst is left half done, and it must run on
``core_clk``. In test mode the resets come straight from their pins, and
the tester must hold them inactive through every capture.

Modes and test
==============

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``core_clk``, ``nand_clk`` and ``apb_clk``. The tester holds
       ``scan_clk`` and ``scan_in`` low.
   * - shift
     - 1
     - 1
     - ``scan_clk`` at every flop. ``core_clk`` and ``nand_clk`` keep
       running, because they clock the controllers. ``apb_clk`` is held low.
   * - capture
     - 1
     - 0
     - Two pulses of ``core_clk`` and ``nand_clk`` through the
       controllers, and ``scan_clk`` in the APB domain. ``apb_clk`` is
       held low.

``test_mode`` is static during a test. There are eight chains from
``scan_in[7:0]`` to ``scan_out[7:0]``, each within one clock domain. The
SRAMs are not on the chains, and the flops around them are. Each scan port
is timed in shift only. Outside shift a ``scan_out`` pin shows the flop at
the end of its chain and must be ignored.

A test runs as follows.

#. With ``test_mode`` at 1 and the fast clocks running at their functional
   rate, set ``scan_en`` to 1 while ``scan_clk`` is low.
#. Shift by pulsing ``scan_clk`` once for each flop of the longest chain
   (see the table of layout figures), at most 20 MHz.
#. With ``scan_clk`` low, set ``scan_en`` to 0. Each controller
   synchronises the fall to its own clock and then passes exactly two
   pulses, a launch and a capture at functional rate, on both of its
   branches. They come at about the fourth and fifth edge of the fast
   clock after the fall. For the APB domain, give one ``scan_clk`` pulse.
#. Hold ``scan_en`` low for at least 200 ns, as the netlist pulse check
   does, then raise it with ``scan_clk`` low and shift the result out.

``scan_clk`` must be low whenever ``scan_en`` changes, because ``scan_en``
steers the controllers' clock muxes directly. Both gates are closed at
that time, so the switch gives no glitch. No pulse reaches the flops in
shift from the fast clocks.

Port budgets and timing models
==============================

Each port is registered at the block's edge, and no path runs from an
input to an output. The external delays below are the specification's
budgets, counted from the mean clock arrival at the port registers. Inputs
and outputs have a minimum delay of 0 ns. In shift every data port is
timed on ``scan_clk`` with 16 ns each way.

.. list-table::
   :header-rows: 1
   :widths: 26 14 15 15 15 15

   * - Interface
     - Clock
     - Input delay
     - Input path in the block
     - Output delay
     - Output path in the block
   * - NAND PHY, west
     - ``nand_clk``
     - 4.2 ns
     - 7.44 ns
     - 4.8 ns
     - 6.84 ns
   * - AXI4, east
     - ``core_clk``
     - 6.0 ns
     - 6.13 ns
     - 6.5 ns
     - 5.63 ns
   * - APB, south
     - ``apb_clk``
     - 16 ns
     - 22.8 ns
     - 16 ns
     - 22.8 ns
   * - Scan, south
     - ``scan_clk``
     - 16 ns
     - 32.5 ns
     - 16 ns
     - 32.5 ns

The Liberty models are written from the routed layout with its extracted
parasitics, one OpenROAD session for each mode and corner, so that no
corner leaks into another. They contain setup and hold arcs at the inputs
and clock-to-output arcs at the outputs, each relative to the clock pin,
plus the clock tree arcs. The SDC that they are written from is the block's
own for that mode, read with the tree in place and written out flat, less
``set_driving_cell``, so the chip's own drivers set the input slews. The
models already contain the block's derates (5% on cells and nets, 10% on
the SRAMs), so the chip must not derate the block instance again.
``VDD`` and ``VSS`` appear in the models as inputs without arcs.

The hand-off SDC of each mode is the block's own view of its ports. For
each interface it names, as the reference of the port delays, the register
whose clock arrival is nearest the mean at every corner. The two views
describe one boundary from its two sides. The SDC gives what the outside may
take of each period (the external delays above, counted from the mean
arrival), and the block was closed against it. The model gives what the
block takes, counted from its clock pin. So a chip path that is timed with
the model already includes the block's part, and its slack is the whole
answer. A chip path whose own part fits in the external delay, with the
clock delivered as described under Clocks, leaves the block at least its
sign-off slack.

Note that a reference register is a single flop, and sign-off picks it
afresh at each corner, while the hand-off SDC keeps the one nearest the mean
across all three. Where the port registers spread around the mean, hold at
a port with a minimum delay of 0 ns then reads differently in the two. The
table of layout figures gives the worst hold that the hand-off SDCs show on
the netlist. Such a port relies on the chip's own minimum delay up to the
pin.

Estimates from the SRAM model
=============================

The ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros have only a typical
Liberty view, and every figure that rests on it is an estimate:

* the SRAM read path, which has half a cycle from the falling edge, and
  the setup of its address and data pins, at every corner;
* the clock insertion and skew of ``core_clk``, whose tree the SRAM clock
  pins load through the typical model;
* the static drop of the grid, with each SRAM taken as 5 mW;
* every power figure that includes the SRAMs.

The idle-power figure leaves the SRAMs out and does not rest on their
model.

Hand-off views
==============

``make handoff`` writes every view from the final database of the run into
``build/handoff``, reads each one back once, and stops with a non-zero
exit if a read-back fails. ``make handoff-case`` damages a copy of the
abstract, a timing model and an SDC, and passes only if each read-back
rejects its damaged view.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - File
     - Contents
     - Read back by
   * - ``sapote_nfe.gds``
     - Layout with the SRAMs merged
     - KLayout: one top cell, no empty cell, every SRAM of the netlist
       placed, inside the abstract's size
   * - ``sapote_nfe.lef``
     - Abstract: pins, obstructions, supply pins at the met5 feed points
     - OpenROAD: every netlist port as a pin on its edge, feed points on
       both edges, obstructions on met1 to met5
   * - ``sapote_nfe_MODE_CORNER.lib``
     - Timing model of func, shift or capture at ss_100C_1v60,
       tt_025C_1v80 or ff_n40C_1v95
     - OpenSTA: each model as one cell in a wrapper, every port a pin,
       insertion of every clock that reaches registers in that mode
   * - ``sapote_nfe.v``, ``sapote_nfe_pg.v``
     - Final netlist without and with supply pins (taps kept in the
       second, fill left out of both)
     - Icarus: both netlists through reset, then reads of ``VERSION``,
       ``PAGE_STRIDE`` and ``T_R``
   * - ``sapote_nfe_CORNER.spef``
     - Parasitics of each corner, from the PDK's OpenRCX rules (max, nom,
       min)
     - OpenSTA: read on the netlist with no warning, every net with a
       load annotated
   * - ``sapote_nfe_MODE.sdc``
     - Constraints of func, shift and capture
     - OpenSTA: each reads on the netlist with no warning, and its clocks
       exist
   * - ``MANIFEST``
     - The commit, the run and a checksum of every file
     -

Layout figures
==============

These figures change with every run. Each names the run that made it.
"Trim 2" is the second trim round on the fifth full pass, the layout
that sign-off passed (its run record and the runs table), and "hand-off,
trim 2" is ``make handoff`` on its final database. "4th pass" is the fourth full pass, the closing run of
release 1.0, and "hand-off, 4th pass" ``make handoff`` on its final
database; the pins and feed points were not read again on the later
layout, whose floorplan and pin placement scripts are the same.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Figure
     - Value
     - Run
   * - West pins (``phy_*``), y span
     - 1027.1 to 1087.0 um
     - hand-off, 4th pass
   * - East pins (``axi_*``), y span
     - 874.8 to 1232.5 um
     - hand-off, 4th pass
   * - South pins: ``nand_clk``, x
     - 808.0 um
     - hand-off, 4th pass
   * - South pins: ``apb_clk`` to ``scan_clk``, x span
     - 1515.5 to 1633.7 um (``apb_clk`` 1515.5, APB data 1517.8 to
       1628.2, ``core_clk`` 1631.8, ``scan_clk`` 1633.7)
     - hand-off, 4th pass
   * - South pins: reset and test group, x span
     - 2352.7 to 2380.3 um
     - hand-off, 4th pass
   * - Feed points on each of the west and east edges
     - 76 ``VDD``, 77 ``VSS``
     - hand-off, 4th pass
   * - Static drop from the feed points (estimate)
     - 0.31% ``VDD`` (5.65 mV), 0.31% ``VSS`` (5.53 mV)
     - trim 2, sign-off ir
   * - ``core_clk`` insertion, func, least to greatest
     - ss 0.238 to 4.671, tt 0.133 to 2.539, ff 0.089 to 1.662 ns
     - hand-off, trim 2
   * - ``nand_clk`` insertion, func, least to greatest
     - ss 0.236 to 4.704, tt 0.132 to 2.544, ff 0.089 to 1.674 ns
     - hand-off, trim 2
   * - ``apb_clk`` insertion, func, least to greatest
     - ss 1.851 to 2.384, tt 1.020 to 1.272, ff 0.682 to 0.832 ns
     - hand-off, trim 2
   * - ``scan_clk`` insertion, shift, least to greatest
     - ss 3.368 to 5.610, tt 1.833 to 3.074, ff 1.205 to 2.031 ns
     - hand-off, trim 2
   * - ``scan_clk`` insertion, capture, least to greatest
     - ss 4.183 to 4.716, tt 2.277 to 2.528, ff 1.504 to 1.655 ns
     - hand-off, trim 2
   * - Insertion and skew port to flop, ss (specification: 3.5 and 0.6 ns)
     - ``core_clk`` 4.939 and 1.856 ns, ``nand_clk`` 4.996 and 2.220 ns
       (ff: 1.907 and 0.762 ns, 1.878 and 0.846 ns)
     - trim 2, ``make clock-figures``
   * - Worst setup, func and capture at ss
     - +0.236 ns
     - trim 2, sign-off slack
   * - Setup and hold in every mode and corner
     - met (60 of 60 items), worst hold +0.056 ns at ff
     - trim 2, sign-off slack
   * - Worst slack with the hand-off SDCs on the hand-off netlist and SPEF
     - func at ss: setup +0.239, hold +0.259 ns; shift at tt: setup
       +8.188, hold +0.138 ns; capture at ff: setup +4.295, hold +0.020 ns
     - hand-off, trim 2
   * - Longest scan chain
     - 2,770 flops (2,882 shift cycles in the netlist check)
     - trim 2, ``make scan-shift``
