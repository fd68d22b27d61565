Twelfth full pass
=================

The twelfth full pass is ``make signoff`` of ``54aee67`` in a fresh clone
under ``/var/cache/sapote-nfe/release19`` with an empty ``build/``, at
twelve threads, started at 16:14 UTC on 2026-12-30. It is the first layout
of the RTL with every repair from P1 to P11 (design review). Against the
eleventh pass (``4a647d3``) the RTL adds P9 to P11: the host engine takes
each command in the cycle that the dispatcher applies it and keeps the
multiply as the plane's waiting job (``130e44f``), a window whose fill
starts at or past the page end never hits (``892b928``), and the decoder
keeps the return to DATA mode for each chip enable (``da6e6d1``). The
flow's scripts are those of the eleventh pass.

Where the eleventh pass's setup misses start
--------------------------------------------

An own session on the eleventh pass's trim input (``5_8_trim_input.odb``
with its slow SPEF, func constraints) lists the 48 endpoints within 0.05
ns of a miss. Every one of them starts at the same flop, the core write
end's crossing reset (``u_core_write_end_reset.rst_n``), whose clock
arrives at 3.800 ns, among the latest of the free branch (a ``buf_4`` tap
and a ``clkbuf_4`` leaf, both about 0.45 ns). The endpoints are window
SRAM read selects, window clock-gate copies and host-engine gate copies,
whose clocks arrive from 2.83 to 3.53 ns. The worst path runs from the
flop through ``command_ready`` into the page cache's apply, back into the
host engine and out to window 4's SRAM read select, 35 cells:

.. code-block:: text

   3.800    3.800   clock network delay (propagated)
   0.813    4.613 v u_core_write_end_reset.rst_n$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
   ...
           15.160   data arrival time
   3.178   15.678   clock network delay (propagated)
  -0.375   15.303   clock uncertainty
  -0.452   14.851   library setup time
           -0.309   slack (VIOLATED)

Repair P9 takes ``command_ready`` out of the dispatcher's apply, so this
path is gone from the twelfth pass's RTL. Which paths take its place is
read from this pass's figures below.

Clock trunk nets on met4 and met5 only: not used
------------------------------------------------

The routed trunk nets of the eleventh pass lie mostly on met3 (52% of
their length, against 35% on met4 and 5% on met5, by an own odb script on
``5_route.odb``), where the slow corner's extraction gives them about
0.32 fF/um of coupling-heavy capacitance, twice the met4/met5 figure that
the tree stage assumes. A trial took the eleventh pass's tree-stage
database through global routing with the clock layers set to met4 and
met5 (``set_routing_layers -clock met4-met5`` in the global-route hook).
The router did not converge: after 71 extra iterations in its first call,
about 30 minutes against 4 for the same call with met3 to met5, it was
still removing overflow and had taken the wide rule off two APB clock
nets (``GRT-0273``). Met5 has 91,216 derated tracks against 764,569 on
met3, and the horizontal runs of every trunk net then crowd it near the
grid's centre. The trial was stopped there and the change is not in the
flow; its detailed route and extraction were not reached.

To the tree stage
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - figure
   * - synthesis
     - 2.7
     - 111,682 cells (109,200 on the eleventh pass's RTL)
   * - global placement
     - 10.1
     -
   * - placement repair and detailed placement
     - 12.4
     - 4,465 buffers in 841 nets from ``repair_design``
   * - tree stage
     - 12.2
     - ``worst slack max 0.079``, ``worst slack min 0.150`` (eleventh pass 0.021 / 0.150)

An own session on ``4_cts.odb`` (placement parasitics, clock wires on met4
and met5, ss) finds four endpoints within 0.3 ns of a miss, all clock-gate
copies in the host engine whose enables start at the read buffer's head
(``rbuf_head``) or the event scan, with the capture clock at the gate 0.6
to 0.7 ns before the launch clock at the flop. The crossing-reset paths of
the eleventh pass are no longer among them.

Routing
-------

Global routing and its repair took 23.2 minutes and ended with 0
overflow at 38.48% usage (eleventh pass 37.91%). Its timing repair ended
at -0.067 ns on one host-engine clock-gate enable (``_39269_/GATE``) on
the global-route estimate, with 273 buffers in 876 nets, and six nets
stayed over the antenna ratio. The estimate after the antenna repair
stopped with ``EST-0005`` again, as on the seventh to tenth passes, and
the hook's incremental global route met it (``GRT-0115``, congestion
reported in that incremental call).

.. code-block:: text

   Total          2701401       1039601           38.48%             0 /  0 /  0
   Antenna diodes on clock nets: 36 on 33 nets, 36 added by this repair
   [INFO ANT-0002] Found 6 net violations.

Detailed routing took 56.0 minutes and ended with 0 violations after 14
iterations (96,688, 48,142, 45,169, 9,441, 1,133, then under 300 from
the sixth); ``5_route.odb`` was written at 18:17 UTC, 2 hours 3 minutes
after the start. 352 nets were over the antenna ratio, for the antenna
stage.

First repair round
------------------

The flow's extraction of ``5_route.odb`` read setup -0.631 ns at ss (45
endpoints) before the round's repair. An own session on the same
database and SPEF puts every endpoint within 0.1 ns of a miss in the page
cache and host engine, at the clock-gate copies of the windows and of the
host engine and at window SRAM gates. They start at four flops: the core
read end's crossing reset (``u_core_read_end_reset.rst_n``, -0.631 ns), the
dispatcher's state (``dispatch_state[1]``, -0.474 ns), the dispatcher's
request register (``request[85]``, -0.292 ns) and the read buffer's head
(``rbuf_head[67]``, -0.161 ns). Their launch clocks arrive at 3.71 to 3.93
ns and the capture clocks of the gate copies at 2.93 to 3.31 ns, so the
routed tree gives these paths 0.4 to 0.9 ns less than a cycle.

.. code-block:: text

   Before repair in func
   func     slow     -0.631     0.367       45    4076      10       0
   func     fast      4.133     0.112        0      47       2       0
   After repair in func, before the reroute
   func     slow      0.458     0.302        0      35       0       0
   func     fast      4.133     0.090        0       7       0       0
   Repair in func: 2479 new or resized cells, 6117 nets to reroute
   Repair in shift: 76 new or resized cells, 229 nets to reroute

The reroute took 33.5 minutes for 6,327 nets, ended with 0 violations and
0 open nets of 150,558, and left 455 nets over the antenna ratio. Its
extraction read:

.. code-block:: text

   Figures of 5_4_repair
   func     slow     -0.121     0.281        1     193       1       0
   func     fast      4.089     0.068        0       3       0       0
   shift    slow      4.655     0.337        0     193       1       0
   shift    fast      9.230     0.077        0       3       0       0

So the reroute took 0.58 ns from the session's figure, as on the
eleventh pass (0.70), but left one endpoint at -0.121 ns against twelve
at -0.253 ns there.

Second repair round
-------------------

.. code-block:: text

   Clock pins over 0.210 ns at the slow corner: 574 on 66 leaf nets, worst 0.262 ns
   Nets over the slew limit on the routed database: 77; 61 given buffer chains (218 buffers), 11 drivers resized, 5 left
   After repair in func, before the reroute
   func     slow      0.251     0.281        0      14       0       0
   Repair in func: 514 new or resized cells, 956 nets to reroute

   Open nets: 0 of 150939 routed signal nets
   Repair routing took 18.9 minutes
   [INFO ANT-0002] Found 442 net violations.

   Figures of 5_5_repair
   func     slow     -0.079     0.274        1      60       0       0
   func     fast      3.992     0.070        0       0       0       0
   shift    slow      4.062     0.331        0      60       0       0
   shift    fast      9.029     0.078        0       0       0       0
   capture  slow     -0.079     0.274        1      60       0       0
   capture  fast      3.992     0.070        0       0       0       0

The one endpoint left (an own session on ``5_5_repair.odb`` with its slow
SPEF finds no other within 0.05 ns) is window 6's clock-gate enable from
the core read end's crossing reset, launch clock 3.695 ns and capture
clock 3.192 ns. The reroute took 0.33 ns from the session's figure, against
0.53 on the eleventh pass's second round. The clock pins over 0.21 ns at ss
(574 on 66 leaf nets) are only counted by the round, so sign-off's
clock-pin slew item at tt is at risk, as on the ninth and eleventh passes.

Where the pass stands
---------------------

The antenna stage, from about 20:00 UTC on ``5_5_repair.odb``, took 68.2
minutes and ended with no net over the ratio after four rounds
(``5_7_antenna.odb`` at 21:09):

.. code-block:: text

   [INFO ANT-0002] Found 442 net violations.
   Antenna round 1: 1466 diodes on 754 nets
   [INFO ANT-0002] Found 26 net violations.
   Antenna round 2: 340 diodes on 77 nets
   [INFO ANT-0002] Found 8 net violations.
   Antenna round 3: 112 diodes on 14 nets
   [INFO ANT-0002] Found 2 net violations.
   Antenna round 4: 36 diodes on 4 nets
   [INFO ANT-0002] Found 0 net violations.
   Antenna diodes on clock nets after the reroute: 58 on 51 nets

The trim round's extraction of that database read, before its repair:

.. code-block:: text

   Before repair in func
   func     slow     -0.064     0.284        1     187       0       0
   func     fast      4.004     0.069        0       0       0       0

The trim round's repair was running when the session had to stop, about
5 hours after the pass's start, so the final stage, the record run, the
release run and our own scripts were not reached and no verdict of the
sign-off command exists yet. The clone and its databases are kept under
``/var/cache/sapote-nfe/release19``; ``make signoff`` in that clone takes
the pass on from ``5_7_antenna.odb``, since every stage is a make target
on the files before it.

Why the repair rounds lose slack in their reroutes
--------------------------------------------------

On the eleventh pass each repair round's reroute took 0.5 to 0.7 ns from
the setup figure that its own session had reached. Own sessions at ss on
the eleventh pass's databases compare the worst path of its second round
before the reroute (``5_5_repair_capture.odb``, the first round's slow
SPEF with placement estimates for the 1,204 nets without wires, as the
round's session reads them) and after it (``5_5_repair.odb`` with its own
slow SPEF). The clock and 30 of the 35 stages read the same. The loss,
0.56 ns (+0.279 to -0.280), is on the nets of three cells that the round
resized, whose wire capacitance came back 1.8 to 1.9 times their
estimate, and on the stages that their slower edges reach:

.. list-table::
   :header-rows: 1

   * - driver (resized in the round)
     - net capacitance, estimate / routed (pF)
     - stage delay, before / after (ns)
   * - ``place48381`` (buf_6), the net into ``_09041_``
     - 0.078 / 0.142
     - 0.329 / 0.463
   * - ``_09041_`` (inv_16)
     - 0.080 / 0.155
     - 0.166 / 0.273
   * - ``wire79325`` (clkbuf_16)
     - 0.126 / 0.231
     - 0.356 / 0.404, then +0.129 and +0.034 on the next two buffers

A sample of every 25th routed signal net of ``5_5_repair.odb`` (5,656
nets) holds 1.29 times the placement estimate in the slow extraction (1.10
at the median of the smallest nets, 1.3 to 1.4 for nets of 0.02 pF and
more), and the 1,194 nets that the second round rerouted hold 1.34 times
it, with a tenth of them over 1.85 in the range of 0.02 to 0.05 pF. The
estimate takes the platform's met1 capacitance (0.172 fF/um), whereas the
slow extraction uses the maximum-RC rules with coupling. From ``3cbb830``
the repair sessions therefore scale the estimate's wire capacitance at ss
by 1.35 (``flow/scripts/eco_repair.tcl``); the fast corner keeps the
platform's figure so that hold is not judged on longer wires. This pass
took that change at 17:06 UTC, while it was in global routing and before
any stage that reads the script, by a pull of ``3cbb830`` (and the record commit after it, ``88ad44e``) into its clone.
Between ``54aee67`` and ``3cbb830`` only that script, the run records and
the README differ, so the layout is the one that ``make signoff`` of
``3cbb830`` gives.
