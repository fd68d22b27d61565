First full pass
===============

The first full pass took the design from RTL to GDS with ``make finish``
at commit ``e440b5c`` (RTL unchanged since ``5403bc7``), eight threads, and
judged the result with ``signoff run`` one group of checks at a time. We
knew from the route trials that global routing would not clear its
overflow, so this pass routes with the overflow left and bounds every step
that reroutes (``runs/route_trial.rst``). Its purpose was to give every
check a layout to read, not to close.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 3 min
     - 92,826 cells, 45.07% starting utilization
   * - placement with scan stitching
     - 22 min
     - eight chains, 14,407 flops; setup met with ideal clocks
   * - clock trees (own trunks) and repair
     - 2 min
     - setup +0.007 ns, hold +0.150 ns at ss, placement parasitics
   * - global routing, five extra rounds
     - 6 min
     - 91,285 units of overflow, kept
   * - detailed routing, rounds 0 and 1
     - 46 min
     - 896,655 violations, 1,988 antenna nets
   * - fill, extraction, GDS
     - 6 min
     - 248 MB GDS

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            672864        312226           46.40%             8 /  1 / 31625
   met2            714070        309152           43.29%             1 / 10 / 26508
   met3            763039        288550           37.82%             9 /  1 / 16663
   met4            488475        137507           28.15%             1 /  7 / 14981
   met5             90669         21649           23.88%             2 /  1 / 1508
   Total          2729117       1069084           39.17%            21 / 20 / 91285

   [INFO DRT-0199]   Number of violations = 896655.
   [INFO ANT-0002] Found 1988 net violations.

Three things had to change before the pass ran through at all. Global
routing with overflow takes the clock nets' non-default rules off one net
a round, ten iterations each, and with 528 such nets it never ended; the
rules now come off before routing. The stage's own incremental reroutes
(after repair and power recovery) call ``global_route`` without
``-allow_congestion`` and stopped on GRT-0116, so our hook adds the flag
to every call. The incremental reroute after ``repair_design`` had not
ended after 22 minutes, so this pass leaves out the repairs on
global-route parasitics and antenna repair. Detailed routing found 866,000
violations in its first round and spends about 20 minutes a round, so it
stops after round 1.

Clock trees
-----------

``make clock-figures`` on the final database with its SPEF (func and
capture give the same figures):

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` insertion / skew / worst slew
     - ``nand_clk`` insertion / skew / worst slew
   * - ss
     - 7.457 / 2.828 / 1.793 ns
     - 4.728 / 1.599 / 0.617 ns
   * - ff
     - 3.045 / 1.165 / 1.515 ns
     - 1.800 / 0.642 / 0.301 ns

On the tree stage's database, with placement parasitics, the same script
read 5.97 / 2.29 ns for ``core_clk`` at ss. The difference is the routing:
clock wires detour around the SRAMs or cross them with violations. The
latest ``core_clk`` sinks are the data-out FIFO rows in the west strip,
1.7 mm from the controller.

Sign-off by group
-----------------

Each group ran as ``signoff run signoff/sapote_nfe.toml --only GROUP``
on the pass's database, side by side, with the results in
``build/so_part/``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or first failure
   * - lock, design, bench, coverage, size
     - pass
     - 18 of 18 bench items; 92,826 cells
   * - mutants
     - open
     - 25 of 30 (bar 26)
   * - placement, macros, grid, power, ir
     - pass
     - 134.1 mW on the workload, 73.8 mW of it the SRAMs' stated 5 mW each
       and their model; IR drop 0.38% (6.9 mV)
   * - routing
     - fail
     - 78,697 violations, most of them via shorts on via2 to via4
   * - antenna
     - fail
     - 1,988 nets, worst ratio 706 against 400
   * - equiv
     - pass
     - final netlist equal to the synthesised one, with ``scan_en`` at 0
   * - rtl
     - fail
     - 168 registers around the re-encoded write state machine of the
       host engine
   * - structure
     - fail, then pass
     - 11 constant AXI outputs and the unread ``axi_rlast``, by design; they
       are now listed under ``[[allow]]`` and the check passes on the same
       netlist
   * - crossings
     - fail
     - one: the NAND log flag decoded in front of its synchroniser
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     -
   * - slack
     - fail
     - setup -6.04 ns in func at ss, 1,529 endpoints, 1,949 ns in all
   * - clocks
     - fail
     - core_clk port registers 0.66 ns from the mean arrival; 4,747 clock
       pins over 150 ps of slew at tt
   * - electrical
     - fail
     - 11,064 pins over 0.5 ns of slew at ss
   * - gatesim
     - fail, then pass
     - the bench judged outputs at time zero, before the first reset had acted; with that check moved to the fourth clock edge of the first reset, all 24 runs pass on both netlists from three random starts and from all ones
   * - drc, lvs
     - not finished
     - the deck runs on the 248 MB GDS were stopped unfinished after 37 minutes, when the work for this pass ended, so no result was read
   * - goals
     - error in the group run
     - the goals read the bench's figures, which only a run with the bench
       has; they are met there (1000 words and 4 cycles)

Our own scripts on the same pass: ``make scan-shift`` passes (eight chains,
2,433 shift cycles), ``make occ-netlist`` passes (two pulses per capture,
none in shift), ``make clock-figures`` fails with the figures above,
``make floorplan-check`` passes, and each failing case fails as it should.
``make idle-power`` on the final netlist with its SPEF at tt gave 22.758 mW
of standard-cell power in the idle run against 61.500 mW in the workload
run, 37.0% against the limit of 14%, with activity on every pin. The
NAND stream stays parked on a full data-out FIFO after the idle run's
partial page read, and its busy flag keeps the nand_clk gate open.

Diagnosis and next step
-----------------------

The layout fails because the SRAM array blocks met1 to met4 over a third
of the die, and the logic that must talk across it (injector, host engine,
windows, the core ends of the crossings) is spread around it. Wider
channels alone removed a fifth of the overflow. The next pass changes the
floorplan itself: the SRAMs in rows along the north and south edges with a
routing channel outside each row, so that the logic forms one band across
the middle, the host engine and injector beside the AXI pins, and the core
ends of the crossings pulled next to the NAND strip's edge of that band.
That change to the plan gets its own review before it is built.
