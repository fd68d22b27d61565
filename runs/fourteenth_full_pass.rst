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
