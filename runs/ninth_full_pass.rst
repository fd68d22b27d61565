Ninth full pass
===============

The ninth full pass is ``make signoff`` of one commit, ``eb0deba``, in a
fresh clone under ``/var/cache/sapote-nfe/release16``, started at 06:47
UTC on 2026-12-28 with an empty ``build/``, at twelve threads. It is the
eighth pass's RTL and flow with the detailed-route stage's antenna round
skipped (``runs/eighth_full_pass.rst``).

Beside it, the eighth pass's ``5_1_grt.odb`` (made at ``5564465``) was
routed on in that pass's clone at ``eb0deba`` from 06:47, as a preview of
the later stages. The preview is not a run of one commit.
