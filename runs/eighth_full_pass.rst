Eighth full pass
================

The eighth full pass is ``make signoff`` of one commit, ``5564465``, in a
fresh clone under ``/var/cache/sapote-nfe/release15``, started at 04:23
UTC on 2026-12-28 with an empty ``build/``, at the twelve threads that
``mk/flow.mk`` pins. Its RTL is main's (the decoder's own clock gate,
``fc317f3``), and its flow is the seventh pass's with the fix for that
pass's stop at the start of detailed routing (``runs/seventh_full_pass.rst``).
It is the run that release 1.1 is judged by.
