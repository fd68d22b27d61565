Tenth full pass
===============

The tenth full pass is ``make signoff`` of one commit, ``45324e1``, in a
fresh clone under ``/var/cache/sapote-nfe/release17`` with an empty
``build/``, at twelve threads, started at 19:16 UTC on 2026-12-28. Against
the ninth pass (``eb0deba``) it carries:

* the reroute's open-net check and retry (``6aeb59b``): every reroute checks
  its input and each route that it makes with ``open_nets.py``, and routes
  the open nets again in a fresh session, up to five attempts;
* no wide rule on the clock nets (``45324e1``), since the incremental routes
  of the repair stage left clock nets under it open and stopped on them
  (``runs/ninth_full_pass.rst``);
* a cell on ``DRT-1231`` moved to the nearest free place within 60 sites
  and three rows (``45324e1``);
* ``make routed-check`` failing on any open net in the final layout.

An earlier start of the same pass at ``6aeb59b`` (with the wide rule),
begun at 18:10, was stopped at its global route when the second round's
rerun on the ninth pass's data showed the rule's cost; nothing of it is
used here.
