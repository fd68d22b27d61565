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
