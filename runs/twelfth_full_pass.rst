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

Antenna stage
-------------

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

The session stopped during the trim round's repair, about 5 hours after
the pass's start. The clone and its databases were kept, and at 00:50
UTC on 2026-12-31 ``make signoff`` was started again in the same clone
(then at ``88ad44e``, which holds the same layout inputs as ``3cbb830``).
Each stage is a make target on the files before it: ORFS's own targets
from synthesis to ``5_route.odb`` reported nothing to be done (``make
-n``), so the run took the pass on from the trim round's input
(``5_8_trim_input.odb`` and its extraction, written before the stop),
whose repair it ran again from the start. The pass is therefore one
``make signoff`` of one commit's inputs made in two parts; the layout log
of the first part is kept beside the second in ``build/signoff_all``.

Trim round
----------

.. code-block:: text

   Repair in func: 157 new or resized cells, 289 nets to reroute
   After repair in func, before the reroute
   func     slow      0.253     0.284        0      14       0       0
   func     fast      3.523     0.069        0       0       0       0
   Diodes taken off their nets and removed: 247
   Repair in shift: 3 new or resized cells, 14 nets to reroute
   Repair in capture: 0 new or resized cells, 1 nets to reroute
   Open nets: 0 of 151045 routed signal nets
   [INFO ANT-0002] Found 8 net violations.
   Repair routing took 11.5 minutes

An own extraction and func report of the rerouted database
(``5_8_trim.odb``, ``eco_report.tcl`` at three threads beside the
running flow) read:

.. code-block:: text

   Figures of 5_8_trim
   func     slow      0.083     0.282        0      43       0       0
   func     fast      3.531     0.069        0       0       0       0

So this reroute took 0.17 ns from its session's figure (0.58 and 0.33
in the two repair rounds). The trim round's antenna stage needed one
round (58 diodes on 12 nets, then 0 nets over the ratio, 10.8 minutes,
``5_9_antenna.odb`` at 01:21 UTC), with 58 antenna diodes on 51 clock
nets as before. The final stage (fill, final netlist and SPEF, GDS) and
the routed check followed: 0 open nets of 151,045 routed signal nets in
``6_final.odb``.

First sign-off run
------------------

``make signoff`` went on to ``signoff run --record`` on that final layout
(01:27 to 02:43 UTC, six jobs) beside our own scripts. It ended:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   FAIL  crossings    10 of 11 items passed
         fail synchroniser/u_apb_regs.core_request: u_datain_fifo.wr_pointer[5]: matches no crossing that an earlier entry has not taken
   FAIL  electrical   25 of 28 items passed
         fail slew/func/ss_100C_1v60: 43 pins over; worst core_clk_free_level075497/A 0.6902 ns (at most 0.5)
   FAIL  clocks       24 of 27 items passed
         fail slew/func/tt_025C_1v80: 153.34 ps (at most 150), u_core.u_page_cache/g_window[2].u_window/read_position[7]$_DFFE_PP_/CLK; 9 of 20602 pins over
   figures: ... setup_slack_ns=0.088439 hold_slack_ns=0.062704 ...
   SIGNOFF FAIL sapote_nfe (not signed off): 25 passed; failed: crossings, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

(``lock`` is not applicable in a clone outside the project's working
folder, where the locked limits it compares against are not found; CI
runs it on main.) The three failures and their causes, read from
sign-off's reports and own sessions on ``6_final.odb`` with sign-off's
SPEF:

* crossings: synthesis of this RTL kept the data-in FIFO's write-side top
  bit, equal in Gray and binary code, in ``wr_gray[5]``, which the entry's
  ``u_datain_fifo.wr_gray`` already takes, and the list still named
  ``wr_pointer[5]`` from an earlier netlist. The list is mended in
  ``1cde4b2``; ``signoff run --only crossings`` with it on the same
  netlist passed.
* electrical: 9 of the 43 pins are the far ends of the grid tree's two
  core_clk root nets (``core_clk_free_root75489`` and
  ``core_clk_gated_root75445``, buf_16 cells beside the clock pin near (1645, 36)
  driving the level-0 buffers at the grid centre (1969, 1052), 0.35 pF of
  wire each, 0.69 and 0.68 ns); the other 34 are on six signal nets with
  long routed wires (up to 0.22 pF) that the rounds had left, since they
  chain only nets whose driver has 1 ns of slack.
* clocks: the 9 pins are the loads of window 2's read-position clock gate
  ``_4438_`` (sdlclkp_4, 0.048 pF, 0.264 ns at ss); the next register
  clock pins read 144 ps at tt (0.244 ns at ss).

Our own scripts on that layout: routed check, scan shift, reset, pulse
and gate checks, controller pulses on the netlist, floorplan and hand-off
views passed with their failing cases; clock figures failed as listed
(core_clk 3.994 / 0.634 ns, nand_clk 3.523 / 0.627 ns at ss, clock-tree
slew 0.607 ns on the root nets), and the release run and idle power were
stopped unfinished when the slew stage below was started.

Slew rounds
-----------

The three failures were mended on that final layout, not by a new full
pass: the crossing list in ``1cde4b2``, and the slews by a new scripted
stage on the routed database, slew rounds (``1e02dc4``, ``dcc8071``;
``make slew``, round 6 of ``eco_repair.tcl``), which ``make finish`` runs
after the trim round. The clone was brought to ``dcc8071`` and ``make
signoff`` run again; ORFS's stages and the repair, antenna and trim
stages were up to date (``make -n``), so it started at the first slew
round on ``5_9_antenna.odb``. The first slew round's functional session:

.. code-block:: text

   Before repair in func
   func     slow      0.084     0.283        0      43       0       0
   func     fast      3.525     0.069        0       0       0       0
   Clock net core_clk_free_root75489: 1 repeaters to its loads' middle (1970, 1054)
   Clock net core_clk_gated_root75445: 1 repeaters to its loads' middle (1967, 1053)
   Clock gate u_core.u_host_engine/_39356__copy6 copied for 5 of its 10 loads
   Clock gate u_core.u_page_cache/g_window\[2\].u_window/_4438_ copied for 5 of its 9 loads
   Nets over the slew limit on the routed database: 6; 4 given buffer chains (8 buffers), 2 drivers resized, 0 left
   Repair in func: 21 new or resized cells, 49 nets to reroute
   After repair in func, before the reroute
   func     slow      0.106     0.305        0       0       0       0
   func     fast      3.533     0.062        0       0       0       0

Its reroute took 12.0 minutes with 0 open nets, and its antenna stage one
round (1 net over the ratio, 19 diodes on 4 nets, then 0; 10.9
minutes). An own extraction of ``5_13_antenna.odb`` then read setup
+0.093 ns and hold +0.060 ns, but 15 pins over 0.5 ns at ss, all on one
net: a long wire from a buffer to window 2's SRAM data buffer
(``din0_10``), on which the antenna stage had put its diodes (0.57 ns).
The final stage and the record run that had started on that layout were
stopped, and a second slew round (``dcc8071``) chained that net (4
buffers) and took its 14 far diodes off:

.. code-block:: text

   Nets over the slew limit on the routed database: 1; 1 given buffer chains (4 buffers), 0 drivers resized, 0 left
   Repair in func: 4 new or resized cells, 5 nets to reroute
   After repair in func, before the reroute
   func     slow      0.093     0.293        0       0       0       0
   func     fast      3.520     0.060        0       0       0       0

Its reroute took 11.7 minutes with 0 open nets and no net over the
antenna ratio, so its antenna stage made no round (1.7 minutes). An own
extraction of ``5_15_antenna.odb`` read setup +0.093 ns and hold +0.060
ns in func, and no pin over the slew limit at ss.

Final sign-off run
------------------

``signoff run --record`` on the final layout (``make signoff`` at
``dcc8071``, 04:41 to 06:09 UTC, six jobs) ended:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  clocks       27 of 27 items passed
   PASS  crossings    11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  rtl          5 of 6 items passed
         fail registers: 2006 of 20632 registers' next states differ from the RTL: u_core.u_host_engine.u_injector.lanes[0][100], ... and 2001 more
   figures: ... cell_area_um2=1.4698e+06 ... setup_slack_ns=0.092898 hold_slack_ns=0.058019 ...
   SIGNOFF FAIL sapote_nfe (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup is +0.093 ns at ss (func and capture, window 6's clock-gate enable
from the core read end's crossing reset) and hold +0.058 ns at ff; the
worst register clock pin reads 142.71 ps at tt; IR drop 0.33% on each
rail; routing, DRC, LVS and antennas pass. The RTL comparison's compare
points (``rtl/points.txt``): 1,468 registers differ, 538 unmatched, 117
undecided. In the first record run, on a final netlist from the same
synthesised netlist, the same check passed 7 of 7 items (20,696 of 20,963
registers proved, 267 compare points on 64 random runs of 20,000
cycles), and in both runs the final netlist was proved equal to the
synthesised one (``equiv``). The slew rounds add buffers, two clock-gate
copies with their inputs shared and diodes only. ``signoff run --only rtl`` alone, afterwards on the same clone and final layout, passed 7 of 7 items (20,696 of 20,963 registers proved, 0 differences in 64 random runs of 20,000 cycles), so the failure did not repeat with the same inputs; in the failing run the RTL side held 20,632 registers against 20,963. The
cause is not found.

Our own scripts in the same ``make signoff`` passed (routed check, scan
shift, reset, pulse and gate checks, controller pulses on the netlist,
floorplan, hand-off views, each with its failing case) except clock
figures (core_clk 4.115 / 0.649 ns, nand_clk 3.524 / 0.627 ns at ss,
clock-tree slew 0.442 ns); the repeaters on the core_clk roots added
0.12 ns to its insertion. Idle power had built its netlist bench (1,924
s) and was simulating, and the release run had just started, when the
session had to land; both were stopped.

Second record run
-----------------

``signoff run signoff/sapote_nfe.toml --record -j 6`` was run again in the
same clone on the same final layout (``dcc8071``, 6_final.odb unchanged by
hash), from 14:29 to 16:02 UTC on 2026-12-31, with nothing else of the
flow running beside it (three bench simulations of at most four threads
ran on the machine; free memory stayed above 20 GiB):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 206 s
   PASS  slack        60 of 60 items passed, 4246 s
   PASS  clocks       27 of 27 items passed, 5108 s
   PASS  rtl          7 of 7 items passed, 5190 s
   figures: ... cell_area_um2=1.4698e+06 ... setup_slack_ns=0.092898 hold_slack_ns=0.058019 ...
   SIGNOFF PASS sapote_nfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures in ``runs/signoff.csv`` are those of the failing run, digit for
digit. The failing run had the idle-power step's netlist build running
beside it, as the run before the ninth pass had when the same check
failed on a netlist that it passed alone; that is the one difference that
we know of between the two runs, and it is not shown to be the cause.
The twelfth pass's final layout is signed off by this run, for the RTL of
``54aee67``.

Idle power
----------

``make idle-power POWER_JOBS=2`` in the same clone on the final layout
(16:03 to 17:05 UTC; netlist bench built in 2,284 s, runs in 1,565 s):

.. code-block:: text

   idle      17750 to 58251 ns               9.578            0.142       100.0%
   workload  15308 to 726075 ns             69.600           34.400       100.0%
   Idle against full load, standard cells only: 13.8% (limit 14%)
   clock tree: roots and free branches            222     6.295     6.295         65.7%
   POWER PASS

The free trunks are two thirds of the idle figure, as on the fifth pass
(14.4%); the decoder's own gate took the rest under the limit.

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
