Second full pass
================

The second full pass is the first one on the edge-row floorplan
(``edge_rows.rst``) and the first whole ``signoff run``. Each attempt ran
``make signoff`` in a fresh clone of the repository under
``/var/cache/sapote-nfe``, eight threads, so that the GDS comes from a
clean checkout.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - end
     - what it showed
   * - 1
     - ``fe69fa8``, then ``3d38174`` (sign-off files only)
     - stopped in detailed routing
     - placement and global routing as in the trial (no overflow); tree
       stage ``core_clk`` 5.40 / 1.60 ns and ``nand_clk`` 3.65 / 0.89 ns
       of insertion and skew at ss on placement parasitics. Stopped to give
       the cores to attempt 2, which carried the idle-power RTL.
   * - 2
     - ``0b87560``, then ``9753b1c``
     - stopped twice
     - The new shift alignment in the tree stage's hook stopped it (the
       flow sources hooks inside a procedure, so its tables were local),
       fixed in ``9753b1c``. Its delay cells then had a 1.48 ns output
       edge at ss (fixed in ``7ef0bf2`` with ``clkbuf_2`` steps), and
       global routing stopped after antenna repair with EST-0005 (no
       global route to estimate from), which attempt 1 had passed with the
       same settings. The hook now routes the design again in that case
       (``aab9d5c``). The RTL of this attempt also had the faults C1 to C5
       of the review table, fixed in ``ed5724b``.
   * - 3
     - ``ed5724b``, then ``aab9d5c`` (the global-route hook, pulled
       before that stage)
     - see below
     - the result below

Attempt 3
---------

The layout took about 1 h 45 min: synthesis and placement 20 minutes,
the tree stage 7, global routing 11, detailed routing 45 and the antenna
rounds after it 25, and the final stage 6.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          2734774        854617           31.25%             0 /  0 /  0
   Shift alignment of nand_clk: 1 delay cells, mean arrival 4.266 ns against 4.331 ns for core_clk
   Shift alignment of apb_clk: 8 delay cells, mean arrival 4.294 ns against 4.331 ns for core_clk
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 14 net violations.

The whole ``signoff run --record`` then took 40 minutes, most of it the
DRC deck:

.. code-block:: text

   SIGNOFF FAIL sapote_nfe (not signed off): 19 passed; failed: rtl, routing, drc, lvs;
   open: crossings, antenna, slack, clocks, electrical

Routing, DRC, LVS and rtl failed only on ``signoff/pending`` rows left from
the first pass, under which nothing failed. The open items:

.. list-table::
   :header-rows: 1

   * - check
     - first full pass
     - second full pass
   * - routing
     - 78,697 violations
     - clean
   * - drc, lvs
     - stopped unfinished
     - pass
   * - antenna
     - 1,988 nets
     - 14 nets, all at SRAM write-data pins on met4
   * - setup, func at ss
     - -6.04 ns
     - +0.080 ns
   * - hold, all modes
     - -3.14 ns (shift)
     - +0.060 ns (capture at ff)
   * - setup, shift and capture at ss
     - -8.21 ns
     - -0.856 and -0.899 ns, on ``core_rst_n`` paths only
   * - core_clk insertion / skew at ss
     - 7.46 / 2.83 ns
     - 5.47 / 1.76 ns
   * - nand_clk insertion / skew at ss
     - 4.73 / 1.60 ns
     - 4.57 / 1.68 ns
   * - slew over 0.5 ns at ss
     - 11,064 pins
     - 5,076 pins
   * - idle power against full load
     - 37.0%
     - 17.2%
   * - IR drop
     - 0.38%
     - 0.32%

The remaining setup misses run from ``core_rst_n`` into the core in test
mode, where the reset comes straight from its pin. The flow repairs only
against its functional SDC, so these paths got no repair. The worst slew
is on the NAND controller's ``pulse_first`` input: the tree stage moves the
controller's named cells into the band above the pin, but the gate that
drives this input has a synthesised name and stayed where the placer left
it, 145 fF of wire away. Both need a repair in the test modes on the routed
database, as a scripted ECO stage, which this pass did not have.

The nand_clk skew grew because the data-out stream now sits behind its own
clock gate, and the flops behind that gate arrive last. The tap padding
balances only the taps, not what lies below a gate.

Crossings failed on one item: the synchroniser entry named four FIFO
read-pointer top bits that synthesis now folds into the Gray registers.
With those names taken out of the configuration, ``signoff run --only
crossings`` on the same database (``-D results=`` the clone's results)
passed every crossing item; its only failure was the stale pending row.
