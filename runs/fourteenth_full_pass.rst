Fourteenth full pass
====================

The fourteenth full pass is ``make signoff`` of ``84f242a`` in a fresh
clone under ``/var/cache/sapote-nfe/release22`` with an empty ``build/``,
at twelve threads, started at 23:01 UTC on 2026-12-31. It lays out the
RTL with every repair from P1 to P15 (design review). Against the
thirteenth pass it adds P15 (``6bbc4fa``): a program whose third segment
waits for its window is failed and its words dropped once a later
program waits behind it and the data-in FIFO holds 16 words, or once its
own words fill that FIFO. The flow's scripts are those of the twelfth
and thirteenth passes.

Synthesis to the tree stage
---------------------------

Synthesis took 2.7 minutes. The top's chip area in the synthesis report
is 3,179,609 um2 (thirteenth pass 3,175,107, +0.14%), 117,572 cells with
the SRAMs. Global placement took 12.8 minutes, the placement repair 12.2
and detailed placement 2.5. The tree stage took 13.4 minutes, and its
report reads ``worst slack max -0.011`` and ``worst slack min 0.150``
(thirteenth pass +0.228 and 0.150, twelfth +0.079): its timing repair
started at -0.326 ns on 22 endpoints and left one host-engine clock-gate
copy (``_44186__copy4/GATE``) at -0.011 ns. P15 does not touch the host
engine; the gate's enable is of the family that has been the worst at
this stage since the eleventh pass. Global routing started at 23:59 UTC.

The thirteenth pass's routed database (own session on its ``5_route.odb``
with its slow SPEF, func constraints) puts its worst endpoint, window 7's
``written_count[9]`` at -1.189 ns, behind two long routed nets from the
page cache's dispatcher to the window (0.548 and 0.532 pF, 1.38 and 1.91
ns in the gates that they load), and the next ones at host-engine clock
gate copies whose enables start at ``event_scan`` (-0.83 ns). The first
repair round buffers such nets, as it did there (+0.453 ns before the
reroute).

Global routing
--------------

Global routing took far longer than on the thirteenth pass, and ended
with overflow. The routing with 30 extra iterations ended at 43.04% usage
(thirteenth 41.07%) with 193 overflowing edges (thirteenth 0), 83 of
them on met3 and 66 on met4. repair_design then took 37.0 minutes (17.6
on the thirteenth): 1,103 slew and 56 capacitance violations, 976 cells
resized, 695 buffers in 1,120 nets. The global-route estimate put setup
at -3.208 ns on 510 endpoints before timing repair (window 6's
``written_count[7]``, behind the data-in route's hold decision), and
timing repair took 57.8 minutes to reach -0.197 ns with 4 endpoints left
(thirteenth -0.097 ns after 8.9 minutes), spending most of its
iterations between -0.21 and -0.35 ns on the host-engine clock-gate copy
``_44186__copy4/GATE``:

.. code-block:: text

   Total          2698403       1161382           43.04%             3 /  6 / 193
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.208 |     -422.9 |     -277.1 |    510 | u_core.u_page_cache/g_window\[6\].u_window/written_count\[7\]$_SDFFE_PP0P_/D
    final |      60 |     289 |      135 |      3 |    33 |    +0.0% |   -0.197 |      -10.7 |       -0.3 |      4 | u_core.u_page_cache/g_window\[6\].u_window/written_count\[7\]$_SDFFE_PP0P_/D

The data-in route's hold decision (``din_hold`` in the page cache) is
formed from the dispatcher's state, the request FIFO's head and the
written count of the data-in word's window, and its result goes back to
every window's write enable and ``written_count`` in the same cycle. P15
puts one more select level in front of it (``din_dropping``), and the
windows sit along the die's south and north edges, so the path crosses
the die twice. It was already the thirteenth pass's worst routed path
(-1.189 ns). The clone was brought to main at ``b3a2bf9`` during this
stage (documents, records and the sign-off bench list only, which no
layout stage reads), so that the record run reads the bench with
``program_wait``.

State at the landing
--------------------

After the timing repair, the antenna repair inserted 4,120 diodes, and
its incremental global route was still running, on one thread, 64
minutes later when the session had to land. The landing stops the pass in
global routing, so ``5_1_grt.odb`` is not written. ``make signoff`` in the
same clone takes it up again from the tree stage's database. An own
``signoff run --early`` on this pass's ``3_place.odb`` (the step that CI
runs on its own placement) passed lock, placement, exceptions,
constrained and sdc.
