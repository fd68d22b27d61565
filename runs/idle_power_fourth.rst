Idle power of the fourth full pass
==================================

The fourth full pass read 17.6% of full load in the idle run, against the
specification's limit of 14% (``make idle-power`` on the final netlist and
SPEF of the release clone, tt):

.. code-block:: text

   idle      17750 to 58251 ns               8.458            0.142       100.0%
   workload  15308 to 726075 ns             48.100           34.400       100.0%
   Idle against full load, standard cells only: 17.6% (limit 14%)
   clock tree: roots and free branches            331     5.624     5.624         66.5%
   free-branch registers, every edge              501     1.673     1.734         19.8%

Cause
-----

With both root gates shut, the idle power is the free trunk and the flops
that it clocks on every edge. We walked the free branches of the final
database from each controller's free mux down to their sinks. The trunk
reached 373 load-enable gates and 491 flops (through leaf buffers), spread
over most of the west half of the die. The ``core_clk`` trunk also ran some
700 um east to the core bank, whose 113 sinks sat at x = 1,950 to 2,430 um
while every other ``core_clk`` free sink lies west of x = 1,520 um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Sinks of the free trunks
     - Count
     - Needed while idle
   * - PHY input registers
     - 46 flops
     - every edge
   * - Decoder
     - 196 flops, 59 gates
     - no, but it must take a command before the root gate opens
   * - Stream and pack gates
     - 23 gates
     - no, they have gates of their own
   * - FIFO ends, consumed count, stream progress
     - 161 flops, 94 gates
     - pointer synchronisers and read-side flags every edge, the rows of
       the event and data-out FIFOs (36 gates) never
   * - Resets, wake logic, handshakes
     - 53 flops, 8 gates
     - every edge
   * - Register banks and command log
     - 35 flops, 189 gates
     - only on a write or a bank event

The register banks and the log change only on a write or a bank event, and
the idle run's APB polls are reads. The rows of the event and data-out
FIFOs are written only by the gated core.

Change
------

* Each register bank sits behind a bank gate. The core bank's opens for a
  write, a flag pulse or reset, and the NAND bank's for a write, a log pop,
  a log entry, an underrun pulse, reset, and one edge after ``ERASE_ACK``
  or the log count changes.
* The rows of the event and data-out FIFOs take the gated ``core_clk``. The
  core pushes only at edges that its branch receives, so the rows see every
  write. The pointers stay on the free branch.
* The binary consumed count behind its synchroniser loads only on a change.

The tree stage needs no change. It copies a gate for each 300 um of its
sinks and builds raised trees for gates with gates behind them, as it does
for the data-out stream's gate.

Figures
-------

The idle-power script needs a netlist and SAIF from a bench run on it, so
we ran it on the synthesised netlist (``make synth FLOW_CORES=3``) before
and after the change, without SPEF.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Idle (mW)
     - Workload (mW)
     - Idle share
   * - fourth full pass, final netlist with SPEF
     - not counted
     - 8.458
     - 48.100
     - 17.6%
   * - synthesis before the change (``b1bbd5b``)
     - 105,563
     - 2.658
     - 20.100
     - 13.2%
   * - synthesis after the change (``db074a7``)
     - 105,618
     - 2.188
     - 19.600
     - 11.2%

Both synthesis figures come from ``scripts/idle_power.sh`` on copies of
``1_2_yosys.v`` in ``build/idle_runs`` (logs ``base_idle_power.log`` and
``after_idle_power.log`` there). The bench passed on both netlists in both
runs. The idle power fell by 0.47 mW and the workload by 0.50 mW:

.. code-block:: text

   idle      17750 to 58251 ns               2.658            0.142       100.0%
   workload  15308 to 726075 ns             20.100           19.200       100.0%
   Idle against full load, standard cells only: 13.2% (limit 14%)

   idle      17750 to 58251 ns               2.188            0.142       100.0%
   workload  15308 to 726075 ns             19.600           18.900       100.0%
   Idle against full load, standard cells only: 11.2% (limit 14%)

The synthesised netlist keeps its module boundaries, so the script's split
by cell class sees only the top module's cells, and we do not use it here.
The netlist has no clock tree either, so its free clock nets are ideal and
only the sinks' own clock pins count. It shows the saving at the
sinks but nothing of the trunk, which is two thirds of the idle power after
layout. We estimated the trunk's share from the fourth pass instead. Each
cell of the free trees got its power in the idle run from the same SAIF and
SPEF as ``make idle-power``, and each buffer's power was charged evenly to
the sinks below it. A buffer whose sinks all move goes away, and a shared
buffer loses at most the moved share. For the 272 sinks that move, this
gives a saving of 1.60 to 2.36 mW at idle, less about 0.04 mW for five
bank gate copies (the two banks span 480 and 770 um). The workload run
loses the same, except the FIFO rows, whose clock power moves to the gated
branch.

.. list-table::
   :header-rows: 1

   * - Estimate for the next full layout
     - Idle (mW)
     - Workload (mW)
     - Idle share
   * - shared buffers unchanged
     - 6.90
     - 46.70
     - 14.8%
   * - shared buffers lose the moved share
     - 6.14
     - 46.12
     - 13.3%

The upper trunk keeps its levels, because it is padded to the gated
branch's insertion, so we expect the result nearer the first line than the
second. The change alone may therefore miss the limit.

Checks on the change
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run ... --only lock,design,bench``
     - PASS, 18 of 18 bench items, ``dataout_words_per_kcycle`` 1000,
       ``status_latency_cycles`` 4
   * - ``signoff run ... --only coverage``
     - PASS, lines 98.6% and branches 97.9% by the design's own bench
   * - ``make xcheck``, ``make gate-checks``
     - XCHECK PASS, PASS gating and reset_random
   * - ``signoff run ... --only mutants``
     - PASS, 2 of 2 items (83.3% of all and 80.0% of control mutants by
       the design's own bench alone). None of the 7 survivors lies in a
       changed module, and the mutant that loads the consumed count in every
       cycle was proved equivalent.

What remains
------------

The decoder is the largest part left. Its 196 every-edge flops and 59
gates draw 1.6 to 2.2 mW of trunk and clock-pin power at idle by the same
estimate. They are per-plane and per-die registers with enables of one to
three flops, which synthesis does not gate. A decoder gate that opens only
when one of them can change would need an audit of every path by which
the decoder's state moves with every chip enable high, and was not made
here.

Not run: a full layout with the change, so neither the trunk's real saving
nor the timing of the bank gates' enables is measured. The bank gates'
enables meet the bank gate's early clock in the same way as the load
gates below them, but nothing has timed them.
