The rtl check of the fourth full pass
====================================

The release run of the fourth full pass (``make signoff`` in the clone
under ``/var/cache/sapote-nfe/release5``) failed sign-off's ``rtl`` check,
while ``equiv`` (final netlist against synthesis) and the gate-level runs
passed:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 4213 s
       fail registers: 3263 of 19175 registers' next states differ from the RTL
       fail macros: 8 of 472 macro inputs differ from the RTL (csb0 of each SRAM)
       note: 125 registers of the RTL have no partner: ...g_window[7].u_window.written_count[14], ...
       note: 84 registers of the final netlist have no partner: ...g_window[0].u_window.overrun, ...

Neither the netlist nor the RTL is at fault. Run on its own, with the same
database, RTL and configuration, the check passes. It failed in a release
run that shared the machine with a second sign-off run and our own checks,
and during which the machine ran out of memory.

What the release run shows
--------------------------

The release run's ``points.txt`` lists 3,114 registers as unmatched, 149 as
different and 39 as undecided. The names without a partner look like
synthesis at work. ``tail_commit`` is merged into ``tail_closed`` in every
window (the flop ``tail_commit$_DFFE_PP_`` drives the net ``tail_closed``
in ``1_2_yosys.v``), ``lookup_die`` into ``lookup_plane``, the top bit of
each FIFO's Gray pointer into its binary pointer, and one injector lane bit
into another. Everything that reads such a register is then listed. That
covers the windows' segment lists and positions, the injector's lanes
above bit 32 (which read ``in_die``) and the FIFOs' read sides. The csb0
pins follow from ``tail_closed`` through the window's write enable.

The check normally pairs such merged registers itself. Its folder shows a
second reading of the RTL (``read_slang-optimised``, the RTL run through
Yosys optimisations first) beside the usual one (``read_slang-written``).
The release run started the usual reading at 16:08 and the second one at
16:47. The record run, started again beside it, shows the same gap from
17:02 to 17:41. The release run's counts (19,175 registers and 19,126
clocked) are not those of the usual reading (19,555 and 19,237 below), so
its result comes from the optimised reading, whose merges and names follow
Yosys on the flattened RTL and not our synthesis.

``make signoff`` had started the record run at six cores and the release
run at three, both in the background, beside our own checks (scan, reset,
controller and netlist simulations, the hand-off views and idle power). The
kernel log has the record run's end:

.. code-block:: text

   [114157.499659] Out of memory: Killed process 13033 (python3) total-vm:16102260kB,
   anon-rss:11072576kB, ...
   scripts/signoff_all.sh: line 9: 13033 Killed   signoff run signoff/sapote_nfe.toml --record -j 6

That was at 16:32, while the release run's check was in its usual reading.
The check's folder records no reason for giving up that reading, so we take
the memory shortage as the cause on this evidence, not as shown. Until the
third pass, ``make signoff`` ran one sign-off run in sequence, and the
check passed on the second pass.

Runs on the same databases
--------------------------

We ran the check with ``--only rtl`` from our own tree, which has the same
RTL and ``design.json`` as the clone (same SHA-256 as the release run's
inputs). The configuration copies in ``build/rtlcheck`` point ``[files]``
at the clone's databases and keep the project's macro, modes, patience and
``[[inserted]]`` entry. The last run uses the project's configuration
itself, with ``-D results=`` set to the clone's results folder. Our runs went two at a time at one core each, and other work on
the machine kept the load near 9 of 15 cores.

.. list-table::
   :header-rows: 1

   * - database (release 5 clone)
     - conditions
     - result
     - time (s)
   * - ``6_final.odb``
     - release run, ``-j 3``, beside the record run and our checks
     - FAIL, 3,263 registers and 8 macro inputs differ
     - 4213
   * - ``1_synth.odb`` (``1_2_yosys.v``)
     - alone, ``-j 1``
     - PASS 7 of 7, 19,318 of 19,562 next states proved, 244 points on
       random cycles, no difference in 64 runs of 20,000 cycles
     - 816
   * - ``3_place.odb``
     - alone, ``-j 1``
     - PASS 7 of 7
     - 932
   * - ``6_final.odb``
     - alone, ``-j 1``
     - PASS 7 of 7, 19,311 of 19,555 next states proved, 244 points on
       random cycles, no difference in 64 runs
     - 859
   * - ``6_final.odb``
     - alone, ``-j 1``, ``patience = 1``
     - PASS 7 of 7, as above
     - 850
   * - ``6_final.odb``
     - alone, ``-j 2``, ``signoff/sapote_nfe.toml``
     - every rtl item passes, and the check fails only on the pending row
       ``sapote_nfe:rtl``, under which nothing fails
     - 894

The final database is the file that the release run read (same SHA-256),
and sign-off's own export of it (``layout/final.v``) is byte for byte the
release run's. With a quarter of the time budget the check still finishes
its usual reading, so the budget alone did not stop it in the release run.

Synthesis in this tree (``make synth FLOW_CORES=2``) gives a netlist
identical to the clone's, 106,072 cells, and is not changed. The
floorplan's ``eliminate_dead_logic`` removes 51 flops that nothing reads
once the hierarchy is flattened (the die field in each request FIFO row
and its output, the decoder's ``sequence_number``, eight bits of its log
entry and a stream column bit, the top five bits of ``stream_free`` and
``old_stream_free``, and unused address bits of the APB requests). The
placed and final databases pass without them.

Fix
---

``make signoff`` now runs the record run and then the release run in one
background job, each at six cores, beside our own checks, so only one
sign-off run competes with those checks at a time. The script reads the
record run's exit status from ``build/signoff_all/signoff.status``, and a
missing status counts as a failure.

The pending row ``sapote_nfe:rtl`` is removed, since nothing fails under it
on the current layout.

Not checked
-----------

A full ``make signoff`` with the new schedule was not run, so the check has
not yet been seen to pass inside it, and the peak memory of one sign-off
run beside our checks was not measured. The release run's other checks
were not repeated.
