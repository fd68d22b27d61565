Thirteenth full pass
====================

The thirteenth full pass is ``make signoff`` of ``d086ea7`` in a fresh
clone under ``/var/cache/sapote-nfe/release21`` with an empty ``build/``,
at twelve threads, started at 18:41 UTC on 2026-12-31. It is the first
layout of the RTL with the repairs P12 to P14 (design review) on top of
those of the twelfth pass:

* a request that has to wait for its window is parked in a slot of its
  plane, so a read of a plane whose program was cut no longer holds
  another die's program (``dd5dd1e``);
* jobs with a kept page base take an adder beside the multiplier, and
  other planes request no fill burst while the stream plane has room for
  one (``4e4636c``);
* the kept page base follows the window to its next row and survives
  ``FFh`` and programs, with a program's staging base kept apart
  (``878f6a1``).

The flow's scripts are those of the twelfth pass. Later commits on main
change the bench (``cd9e7aa`` adds ``refetch_after_move``), documents,
records and ``scripts/signoff_all.sh`` (the idle-power build and the
release run now wait for the record run), none of which a layout stage
reads, so the sign-off run of this pass is to be made after a pull of
main into the clone.

A first start of the same pass on ``40170a3`` (without P14) reached the
tree stage with ``worst slack max 0.116`` (twelfth pass 0.079) before it
was stopped for P14.

Synthesis
---------

Synthesis took 2 minutes 52 seconds. The top's chip area in the
synthesis report is 3,175,107 um2 against 3,133,392 um2 on the twelfth
pass (+1.3%, SRAMs included).

Placement and the tree stage
----------------------------

Global placement took 12.9 minutes and the tree stage 13.2 minutes. The
tree stage's report (``4_1_cts.log``) reads ``worst slack max 0.228`` and
``worst slack min 0.150`` (twelfth pass 0.079 and 0.150). Global routing
started at about 19:33 UTC and ended its routing with no overflow
(``Total 2698249 1108177 41.07% 0 / 0 / 0``); its repair_design was
running at 19:59 UTC.

Global routing, second part
---------------------------

The clone was brought to main at ``ef4bbbe`` (records, README, bench and
``scripts/signoff_all.sh`` only; ``make -n`` of synthesis to the tree
stage reported nothing to do) and ``make signoff`` was started again at
21:02 UTC, so the global-route stage ran again from ``4_cts.odb``. It took
42.6 minutes (twelfth pass 23.2): routing with no overflow at 41.07%
usage in 7.9 minutes, repair_design 17.6 minutes (913 slew and 15
capacitance violations, 800 cells resized, 386 buffers in 899 nets), and
timing repair 8.9 minutes. The global-route estimate put setup at -1.224
ns on 111 endpoints before timing repair (host-engine clock-gate copies
such as ``_44791__copy4/GATE`` and window 7's ``written_count``) and
-0.097 ns after it (twelfth pass -0.067), with hold met to 0.136 ns
against a 0.15 ns margin. 56 antenna diodes went on 45 clock nets and 12
nets stayed over the ratio. The estimate after the antenna repair stopped
with ``EST-0005`` and the hook's incremental global route met it, as on
earlier passes.

.. code-block:: text

   Total          2698249       1108177           41.07%             0 /  0 /  0
   final |       5 |       0 |            0 |    +0.0% |   0.136 |   0.000 | u_nand_side/decoder/operation_column[11]$_DFFE_PP_/SCD
   Antenna diodes on clock nets: 56 on 45 nets, 56 added by this repair
   [INFO ANT-0002] Found 12 net violations.

Detailed routing took 55.2 minutes and ended with 0 violations. The
first repair round's func session read, on the routed database's own
extraction:

.. code-block:: text

   Before repair in func
   func     slow     -1.189     0.336       89    4095      10       0
   func     fast      4.213     0.100        0      81       0       0
   Repair in func: 2616 new or resized cells, 6610 nets to reroute
   After repair in func, before the reroute
   func     slow      0.453     0.336        0      48       0       0

The routed figure is 0.56 ns worse than the twelfth pass's at the same
point (-0.631 ns), and the round's repair reached a margin like that
pass's (0.458 ns). The paths were not read.

Stopped for P15
---------------

At 23:01 UTC, during the first repair round's reroute, the pass was
stopped by hand. Bench cases written during the pass (``program_wait`` k0
to k3) showed another fault of the family that P12 repairs: a program
whose third segment waited for its window under a ``WREADY`` hold kept
another die's program behind it until its data-in overran (design review
P15). Its repair (``6bbc4fa``) changes the page cache and the windows, so
this pass's layout is not of main's RTL and is not taken further. The
fourteenth pass lays out main's RTL with P15 (see Fourteenth full pass).
