Eighth full pass
================

The eighth full pass is ``make signoff`` of one commit, ``5564465``, in a
fresh clone under ``/var/cache/sapote-nfe/release15``, started at 04:23
UTC on 2026-12-28 with an empty ``build/``, at the twelve threads that
``mk/flow.mk`` pins. Its RTL is main's (the decoder's own clock gate,
``fc317f3``), and its flow is the seventh pass's with the fix for that
pass's stop at the start of detailed routing (``runs/seventh_full_pass.rst``).
It is the run that release 1.1 is judged by.

Synthesis to global routing
---------------------------

Stage times at twelve threads (start of each log to its end):

.. code-block:: text

   synthesis              1.5 min   105,563 cells (synth_stat)
   floorplan              0.7 min
   placement             14.5 min   global 8.2, resizing 4.9, detailed 1.2
   tree stage             8.0 min
   global routing        33.2 min

Up to the database that global routing writes, the pass repeats the
seventh (same RTL and flow, same thread count): the tree stage's trim
lines, ``worst slack max 0.222`` and ``min 0.150``, 5,515 clock-tree nets
held, the same antenna rounds down to 14 nets and 114 last diodes, 34
diodes on 30 clock nets, 6 nets over the ratio. The estimate after the
antenna repair stopped again, and the fix took it:

.. code-block:: text

   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
   estimate_parasitics failed (EST-0005); routes kept: 0; incremental global route
   Routes kept after the incremental global route: 1

Detailed routing, and the stop
------------------------------

Detailed routing started at 05:23 and converged to 0 violations in 63
minutes at twelve threads (106,883 violations after the first iteration,
49,955 after the second, 0 after the fourteenth). The antenna check after
it found 475 nets over the ratio (954 on the sixth pass, where the whole
reroute had undone the global-route stage's repair; 28 on the fifth), and
the stage's own antenna round then stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Took 3797 seconds: detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
   [INFO GRT-0012] Found 475 antenna violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO GRT-0015] Inserted 767 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_free_level270760
   [ERROR GRT-0183] Net u_core.u_page_cache/g_window\[4\].u_window/u_sram/net73389: heap underflow during 3D maze routing.
   Error: detail_route.tcl, 71 GRT-0183

That round is ORFS's (``MAX_REPAIR_ANTENNAS_ITER_DRT``), and it ran without
the global-route hook that takes the clock nets' wide rule off while
``repair_antennas`` routes. A session on this pass's ``5_1_grt.odb`` with
that wrapper in place (5,495 nets taken off the rule) stopped the same way
on a data net after 683 diodes, and again with the global-route stage's
routing layers and layer adjustments set as well:

.. code-block:: text

   [INFO GRT-0012] Found 578 antenna violations.
   [INFO GRT-0012] Found 348 antenna violations.
   [INFO GRT-0015] Inserted 683 diodes.
   [ERROR GRT-0183] Net u_core.u_page_cache/_00712_: heap underflow during 3D maze routing.

So the wide rule is not the cause here, and the cause was not found. Both
sessions repaired on a route read back from the database's guides, as
the detailed-route stage does, where the global-route stage repairs on the
route that it has just made. ``eb0deba`` skips the detailed-route stage's
antenna round (``SKIP_ANTENNA_REPAIR_POST_DRT = 1``): the antennas left
after detailed routing go to the antenna stage, whose rounds run in
sessions of their own. No routed database of this pass was written, and
the ninth pass is ``make signoff`` of ``eb0deba``
(``runs/ninth_full_pass.rst``).
