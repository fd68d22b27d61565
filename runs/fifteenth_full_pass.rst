Fifteenth full pass
===================

The fifteenth full pass is ``make signoff`` of ``a4f1511`` in a fresh
clone under ``/var/cache/sapote-nfe/release23`` with an empty ``build/``,
at twelve threads, started at 08:22 UTC on 2027-01-01. It lays out the
RTL with every repair from P1 to P17 (design review). Against the
fourteenth pass it adds P16 (a waiting segment's program is dropped only
while the slave holds the write channels) and P17 (the stream's read
slot goes ahead of other dies' reads in the decoder, and other planes'
fills wait while a request waits in the core), and the placement density
goes from 0.50 to 0.45.

Global-route trial before the pass
----------------------------------

Before the pass we took ``5144a4c`` (P16, not P17) through synthesis,
placement, the tree stage and global routing in a copy of the tree at
eight threads, with the flow of the fourteenth pass. It was a trial, not
a ``make signoff``. Synthesis gave 3,180,390 um2 with the SRAMs, global
placement took 17.7 minutes and the tree stage 20.7, and the tree
stage's report read ``worst slack max 0.001`` and ``worst slack min
0.150``. Global routing then ran all 30 extra iterations and ended with
overflow, as the fourteenth pass had:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            641583        301975           47.07%             1 /  0 /  3
   met2            714673        336600           47.10%             0 /  1 / 12
   met3            764569        346141           45.27%             2 /  1 / 88
   met4            486032        151923           31.26%             1 /  2 / 63
   met5             91216         29669           32.53%             1 /  0 /  3
   Total          2698073       1166308           43.23%             5 /  4 / 169

Every overflowing edge is one or two tracks over a capacity of 12 to 17.
Of the 41 congestion regions in ``congestion.rpt``, 37 lie between x =
1,500 and 1,900 um and y = 1,100 and 1,450 um, in the middle of the die,
and the nets named there are the page cache's window selects and the
windows' own logic (``window_page_end``, ``window_read_position``,
``window_write_position``, ``g_window[2]`` to ``g_window[7]``). The
thirteenth pass, whose logic differs from this only by P15 and P16,
routed with no overflow at 41.07% usage and the same density, so the
block sits at the edge of that patch's capacity. Its edges are over by 6
to 8%, so the pass places at a density of 0.45, which spreads that logic
by about a tenth. The trial was stopped after global routing, before its
repair, to free the cores for the pass.

Synthesis to global routing
---------------------------

Synthesis gave 3,181,175 um2 with the SRAMs (trial 3,180,390; P17 adds
two flops in the decoder). Global placement took 19.0 minutes, partly
beside our own sign-off function checks at three jobs, and the tree stage
18.9 minutes, whose report reads ``worst slack max 0.086`` and ``worst
slack min 0.150`` (trial at 0.50: +0.001; fourteenth pass -0.011). An own
``signoff run --early`` on the pass's ``3_place.odb`` passed lock,
constrained, exceptions, sdc and placement, and ``flow/check_modes.py``
found nothing in any mode.

Global routing, from about 09:33 UTC, ended with no overflow after 21
extra iterations, in 7.3 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            641116        317217           49.48%             0 /  0 /  0
   met2            714673        330538           46.25%             0 /  0 /  0
   met3            764569        335262           43.85%             0 /  0 /  0
   met4            486032        129198           26.58%             0 /  0 /  0
   met5             91216         25664           28.14%             0 /  0 /  0
   Total          2697606       1137879           42.18%             0 /  0 /  0

Total wirelength fell from 10,966,549 um in the trial to 10,701,113 um,
and met4 usage from 31.26% to 26.58%, since the router no longer detours
round the page cache's patch.

The stage's repairs then took 39 minutes in all (46.2 for the stage,
against well over 95 on the fourteenth pass): repair_design 16.2 minutes
(815 slew and 32 capacitance violations, 698 cells resized, 316 buffers
in 822 nets), and timing repair 6.7 minutes from -0.936 ns on 207
endpoints (fourteenth pass -3.208 ns on 510) to +0.035 ns with none left,
hold at +0.150 ns. The worst endpoints were again window 6's and 7's
``written_count`` behind the data-in route's hold decision, and a window
clock-gate copy's enable:

.. code-block:: text

          0* |  0 |   0 |   0 | 0 |  0 | +0.0% | -0.936 | -16.6 | -59.3 | 207 | u_core.u_page_cache/g_window\[6\].u_window/_4552__copy2/GATE
       final |  8 |  97 |  31 | 1 | 11 | +0.0% |  0.035 |  -9.5 |   0.0 |   0 | u_nand_side/_26215__copy13/GATE

The antenna repair inserted 5,147 diodes in five rounds (3,697, 809,
313, 191 and 137; 40 of them on 35 clock nets) and left 8 nets over the
ratio, and its incremental global routes took seconds each, where the
fourteenth pass's first one had not ended after 64 minutes on its
congested route. Detailed routing started at 10:19 UTC.

Detailed routing
----------------

Detailed routing took 93.1 minutes at twelve threads (twelfth pass 56.0)
and ended with 0 violations after 14 iterations. Its first iterations
were slow: 99,423 violations after the first (most of them met1 shorts),
50,110 after the second, 46,542 after the third (27,483 met1 shorts and
9,697 met1 spacing), then 239, 89 and down to 0 in minutes. The density
of 0.45 raised met1 usage in global routing from 47.07% to 49.48%, which
may be why the first iterations found more to mend than on the twelfth
pass; this was not measured. ``5_route.odb`` was written at about 11:52
UTC, 3 hours 30 minutes in (twelfth pass 2 hours 3 minutes).

The extraction of ``5_route`` took 3.1 minutes, and the first repair
round's func session read, before its repairs:

.. code-block:: text

   Before repair in func
   mode     corner  setup_ns   hold_ns setup_ep    slew     cap  fanout
   func     slow     -0.383     0.204       94    3931      13       0
   func     fast      4.296     0.041        0     135       1       0

So the routed layout misses setup by 0.383 ns on 94 endpoints at ss
(thirteenth pass -1.189 ns, twelfth -0.631 ns before the same round), and
329 nets break the antenna ratio before the antenna stage (twelfth pass
442). The session's timing repair started at -0.591 ns on 490 endpoints
after its repair_design (1,586 cells resized, 671 buffers in 1,092 nets),
with a host-engine clock-gate copy's enable the worst. It ended in 8.1
minutes with setup at +0.432 ns at ss in the session, before the reroute,
and hold at +0.051 ns at ff (twelfth pass +0.458 ns in the same session):

.. code-block:: text

   After repair in func, before the reroute
   mode     corner  setup_ns   hold_ns setup_ep    slew     cap  fanout
   func     slow      0.432     0.247        0      50       0       0
   func     fast      4.301     0.051        0       9       0       0

The shift session followed.

State at the landing
--------------------

The session had to land at about 12:25 UTC, which stops the pass in the first
repair round's shift session, before its reroute; nothing after
``5_route.odb`` is written.
``make signoff`` in the same clone takes it up again from there. The
stages still to run are the rest of the two repair rounds, the antenna
stage, the trim round, the two slew rounds, the final stage, the sign-off
record run and our own scripts, about five more hours at the twelfth
pass's pace. So no layout of main's RTL is finished or signed off.

The clone was brought from ``a4f1511`` to the landing's commit before the
stop. The commits between change the bench (the block's instance without
a parameter override, which sign-off's design check rejects), the bench
script for 10 planes, documents and records, none of which a layout stage
reads, so that a resumed pass's record run reads a bench that passes the
design check.
