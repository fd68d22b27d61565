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
