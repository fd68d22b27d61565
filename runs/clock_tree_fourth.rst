Controller flops and port registers on the tree
================================================

Sign-off's clocks check failed on the fourth full pass for two reasons.
Both ``core_clk`` and ``nand_clk`` drove five registers with no tree
between, in every mode:

.. code-block:: text

   tree/func  core_clk, nand_clk: drives 5 registers with no tree between
   port_skew/func/ss_100C_1v60/core_clk  0.51676 ns (at most 0.5),
     u_core.u_host_engine/w_reserved[0]$_SDFF_PN0_/CLK at 3.265, mean 3.781;
     3 of 477 port registers over

The five registers are the pulse generator of each clock controller
(``nfe_occ``: the two ``scan_en`` synchroniser stages, ``scan_en_delayed``,
``pulse_first`` and ``pulse_enable``). They sat on the port net beside the
two gates, since the tree stage builds its trees only below the controller
muxes. The early ``core_clk`` port registers are AXI registers of the host
engine on light branches near the trunk point, which the size trim of the
bottom buffers could not slow enough.

Changes
-------

Both changes are in the tree stage (``flow/scripts/clock_tree.tcl`` and
``clock_trunk.tcl``).

* The five flops of each controller get a ``clkbuf_4`` of their own at
  their centroid. The gates stay on the port net.
* After the size trim, every register on a path to or from the AXI ports
  (``core_clk``) or the PHY ports (``nand_clk``) that arrives more than
  0.25 ns before its domain's mean flop arrival at ss gets a delay cell on
  its leaf net, one for each group of up to four within 60 um. The cell is
  a ``clkbuf_2``. A group that is still early in the next round steps up
  to ``clkdlybuf4s15_1`` and then ``clkdlybuf4s25_1``, and one that has
  become more than 0.25 ns late steps back down. The specification allows
  0.5 ns, and routing widened the spread by about 0.1 ns in the fourth
  pass.

Trials
------

Each trial ran the tree stage on the fourth pass's placed database
(``3_place.odb``, flow ``93485ab``) through ``flow/scripts/cts_trial.tcl``
(ORFS ``run``, four threads), which now also prints the controller flops'
clock drivers and the port registers against the mean. With the earlier
stages' results copied in, ``make cts-trial`` started synthesis again, so
the trials ran the ORFS command that it runs directly. Figures are at ss
with placement parasitics and the 5% late derate. The port register
offsets are late arrivals against the mean of the late arrivals of every
flop of the domain (SRAMs left out), so they read about 5% wider than
sign-off's midpoints. The trial found the same 477 ``core_clk`` port
registers as sign-off.

1. The tree stage as committed before this change.
2. The controller buffer, and delay cells for groups of up to eight within
   100 um. At tt, 22 clock pins behind the larger groups had more than
   150 ps of slew (worst 0.181 ns, a ``clkbuf_2`` with eight flops).
3. Groups of up to four within 60 um. This is the committed version, and
   a last run of the committed scripts printed the same lines.

.. code-block:: text

   Controller flops of core_clk: 5 behind a clkbuf_4
   Controller flops of nand_clk: 5 behind a clkbuf_4
   Port registers of core_clk, round 0: mean 3.586 ns, 13 early and 0 late groups, 18 delay cells, 0 steps
   Port registers of core_clk, round 1: mean 3.587 ns, 0 early and 0 late groups, 18 delay cells, 0 steps
   Port registers of nand_clk, round 0: mean 3.060 ns, 10 early and 0 late groups, 18 delay cells, 0 steps
   Port registers of nand_clk, round 1: mean 3.062 ns, 0 early and 0 late groups, 18 delay cells, 0 steps
   core_clk port registers: 477, mean arrival 3.604 ns, offsets -0.239 to +0.231 ns, 0 beyond 0.35 ns
   nand_clk port registers: 46, mean arrival 3.097 ns, offsets -0.213 to -0.108 ns, 0 beyond 0.35 ns

Every delay cell stayed a ``clkbuf_2``. The controller buffer takes the
five flop clock pins off the port net, so both gates switch 0.09 ns
earlier and the whole of each domain moves with them. Insertion fell by
that much, while skew is unchanged.

We read the databases of trials 1 and 3 in sessions of our own at tt
(clock-pin slew, func) and at ss and ff (the controllers' own paths, in
capture, where the pulse generator drives the gates).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - trial 1 (before)
     - trial 3 (after)
   * - controller flops' clock driver
     - the port net, 0.180 ns (``core_clk``), 0.176 ns (``nand_clk``)
     - a ``clkbuf_4``, 0.440 and 0.448 ns
   * - ``core_clk`` insertion / skew, ss
     - 2.674 to 4.357 / 1.683 ns
     - 2.586 to 4.269 / 1.683 ns
   * - ``nand_clk`` insertion / skew, ss
     - 2.632 to 3.484 / 0.851 ns
     - 2.563 to 3.415 / 0.851 ns
   * - ``core_clk`` port registers from the mean, ss
     - -0.442 to +0.232 ns, 15 beyond 0.35 ns
     - -0.239 to +0.231 ns, none beyond
   * - ``nand_clk`` port registers from the mean, ss
     - -0.390 to -0.313 ns, 18 beyond 0.35 ns
     - -0.213 to -0.108 ns, none beyond
   * - worst sink slew, ss
     - 0.220 / 0.229 ns
     - 0.220 / 0.229 ns
   * - clock pins over 150 ps at tt
     - 5 of 19,232 (the ``core_clk`` controller flops, 0.152 ns)
     - none (worst 0.148 ns)
   * - controller gate enables, capture, ss: worst setup / hold slack of
       the four gates
     - +6.028 / +3.067 ns
     - +5.763 / +3.312 ns
   * - controller gate enables, capture, ff: worst hold slack
     - not read
     - +1.151 ns
   * - delay cells added
     - none
     - 36 ``clkbuf_2``, 18 in each domain

The slowest and fastest flops of both domains are the same cells in both
trials, a lane register of the injector behind a raised gate copy
(4.269 ns) and a reset synchroniser of the core bank on a light free
branch (2.586 ns). Their paths differ only by the earlier gates.

Antenna diodes on clock nets
----------------------------

In the fourth pass's final layout, 326 of the 4,127 nets of the
``core_clk`` tree carry 636 diode pins, and 156 ``nand_clk`` nets carry
274. The routing stage (global routing's five antenna rounds and one after
detailed routing) put 456 of the 636 there, and the repair stage's two
rounds the rest. By driver, 453 of the 636 are on nets of load-enable
gates (``sdlclkp_4``), most of them gate copies and raised gates whose
flops or leaf buffers spread over up to 300 um, and 183 on the
distribution's buffer nets. None is on a net of a ``clkbuf_4`` leaf
buffer, whose groups span at most 100 um.

The clock nets are routed on every layer. Summed by guide box, their
global-route guides in the fourth pass ran 362 mm on met1 and 268 mm on
met2 against 286 mm on met3 and 169 mm on met4, although the platform's
routing script, which ORFS sources in the floorplan session, gives clock
nets met3 and up.

``repair_antennas`` has no way to leave nets out. We marked the clock
nets dont-touch on the fourth pass's routed database (``5_2_route.odb``),
and the command stopped at the first such net instead of passing over it:

.. code-block:: text

   [INFO GRT-0012] Found 87 antenna violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_datain_fifo.g_row\[13\].gated_clk

We then ran global routing with the flow's hook and one antenna round on
the fourth pass's tree database (``4_cts.odb``, four threads, without pin
access or timing repair), once as the flow runs it and once with
``set_routing_layers -clock met3-met5`` after the hook. Both gave the same
guides and the same repair, so the setting had no effect on these nets,
and we did not find out why:

.. code-block:: text

   [INFO GRT-0019] Found 6033 clock nets.
   [INFO GRT-0012] Found 2638 antenna violations.
   [INFO GRT-0302] Inserted 2003 jumpers for 1612 nets.
   [INFO GRT-0012] Found 1460 antenna violations.
   [INFO GRT-0015] Inserted 3555 diodes.
   after one round: 3555 diodes, 412 on clock nets

Each round already tries jumpers before diodes, so a separate round of
``repair_antennas -jumper_only`` would add nothing. What is left is to
keep the clock nets' antenna ratios down by their own shape:

* Bound gate copies and raised gates to the leaf reach (100 um), as the
  ``clkbuf_4`` leaves already are. This adds gate copies and idle power,
  which is over its limit already.
* Route clock nets from met3 up by a non-default rule with its own layer
  range, or by setting the range on each net in the hook, once we know
  why the router ignored the global setting.
* Count the diodes on clock nets after every antenna round, in the hook
  and in the repair stage's routing session, so that a run shows them.

Neither ``global_route_hooks.tcl`` nor ``eco_route.tcl`` was changed.

Not done
--------

The tree change was not routed, and the flow's own tree stage (``make cts``) with its
timing repair did not run on the change. Neither was ``signoff`` run, so
the tree check itself was not seen to pass. That a ``clkbuf_4`` between
the port and the pulse generator counts as a tree is our reading of the
check's message. The port register spread after routing is not known. The
delay cells clock the port registers later, which takes hold margin from
paths into them. The timing repair after the tree must cover that, and it
was not measured.
The controller paths were read in capture only.

Clock-net slew
--------------

The SDC sets a transition limit of 0.5 ns on the whole design, so every
pin of the tree is held to it at ss. In the fourth full pass, 40 nets of
the ``core_clk`` tree broke it. We read the repair stage's routed database
(``5_4_repair.odb`` with its own extraction, ``5_4_repair_slow.spef``) in
a session of our own in func at ss, tracing each clock port through
buffers, gate clock inputs and mux data inputs.

.. code-block:: text

   core_clk: 4127 nets, 134 over 0.4 ns, 40 over 0.5 ns
   nand_clk: 1881 nets, 27 over 0.4 ns, 0 over 0.5 ns

Of the 40, 18 are distribution nets and 22 are outputs of load-enable
gates. For each net we also took the routed length by layer from the
final DEF, and its slew with placement parasitics on the pass's own tree
database (``4_cts``) with the tree stage's clock wire RC (met4 and met5).

.. list-table::
   :header-rows: 1
   :widths: 34 16 8 10 14 8 10

   * - net
     - driver
     - loads
     - farthest load (um)
     - routed wire, of it met1 and met2 (um)
     - routed slew (ns)
     - estimate (ns)
   * - ``core_clk_gated_174227``
     - ``clkbuf_16``
     - 4
     - 1,292
     - 2,052 / 560
     - 1.020
     - 0.551
   * - ``core_clk_gated_raised1_074328``
     - ``clkbuf_16``
     - 8
     - 1,077
     - 1,572 / 441
     - 0.808
     - 0.679
   * - ``core_clk_free_raised1_074424``
     - ``clkbuf_16``
     - 6
     - 1,607
     - 1,743 / 346
     - 0.768
     - 0.661
   * - ``u_injector/_37259__copy1_clock``
     - ``sdlclkp_4``
     - 16
     - 128
     - 494 / 63
     - 0.719
     - 0.549
   * - ``u_host_engine/_17160_``
     - ``sdlclkp_4``
     - 16
     - 138
     - 559 / 19
     - 0.656
     - 0.604
   * - ``g_rate[0].u_rate.gated_clk``
     - ``sdlclkp_4``
     - 7
     - 149
     - 460 / 16
     - 0.595
     - 0.407
   * - ``_8394__copy3_clock``
     - ``sdlclkp_4``
     - 3
     - 190
     - 1,102 / 419
     - 1.168
     - 0.289

The distribution nets are first-level ``clkbuf_16`` at the trunk point and
``buf_16`` bottom buffers of the raised classes, whose arms run 600 to
1,600 um to a star of four to thirteen loads. Their cause is wire length,
made worse by the layers: a fifth to a third of their routed wire lies on
met1 and met2, whose resistance per micron is about six times that of met4. The
gate outputs have short wires but 0.1 pF of load on a cell that drives like
a ``clkbuf_4`` (0.41 ns of output slew at 0.087 pF at ss). Their cause is
drive against load count and reach. The ``_8394__copy3`` net and two others
were routed on detours of three to four times their span, which no margin
on the estimate covers.

Over all nets of both trees with more than 0.25 ns after routing, the routed
slew was 1.15 to 1.27 times the estimate at the median for each driver
type, and about 1.5 times at most apart from the detours. The tree stage
therefore builds every clock net to 0.3 ns with placement parasitics,
which should give about 0.4 ns after routing.

Change
~~~~~~

Both steps are in the tree stage, after the distribution is built and
before the size trim (``gate_buffers`` and ``split_stages`` in
``clock_trunk.tcl``).

* Every load-enable gate whose loads see more than 0.3 ns gets a
  ``clkbuf_16`` beside it that takes all of its loads.
* Every distribution stage, root included, whose loads see more than
  0.3 ns gets one more ``clkbuf_16`` stage, a round at a time. Loads
  spread over more than 400 um, or within 200 um of the driver, are halved
  first. The new buffer goes 200 um short of its group's centroid on the
  way from the driver, or halfway if that is nearer, and halfway for a
  single load.
* The size trim and the port registers' delay cells now check the slew at
  the loads of the cell they change against the same 0.3 ns.

We weighed gate copies against a buffer behind the gate. A copy bounded to
about 100 um would give each gate six to eight leaves and keep the paths a
little faster, but its clock input switches on every edge where it hangs on
a free branch (163 of ``core_clk``'s gates and 210 of ``nand_clk``'s do),
and it loads the enable nets, which are among the known risks, and the
distribution. A buffer behind a gate switches only while the gate is open,
so it adds nothing to idle power. It costs about 0.1 ns on the gate's
paths, since the gate now drives one input (0.36 ns) and the buffer
0.1 pF (0.39 ns), against 0.63 ns for the loaded gate (Liberty delays at
ss with 0.22 ns of input slew). The stage split
was chosen over a fixed extra level, which would have added a stage to
every path of the free branches.

Trials
~~~~~~

Each trial ran the tree stage on the fourth pass's placed database
(``3_place.odb``) through ``flow/scripts/cts_trial.tcl`` (ORFS ``run``,
four threads, about five minutes), which now also prints the clock nets
of each port by kind with their worst slew and the counts over 0.3, 0.4
and 0.5 ns. Figures are at ss with placement parasitics, the tree stage's
clock wire RC and the 5% late derate.

1. The tree stage as committed before this change.
2. Gate buffers, and each split group's buffer halfway from the driver.
   The split needed four rounds and built chains of up to four repeaters
   with one load each, because halving the distance left the whole star
   on the new buffer. ``core_clk`` went to 2.764 to 4.726 ns (skew 1.962),
   ``nand_clk`` to 2.745 to 3.800 ns (1.055).
3. The buffer 200 um short of its group's centroid. This is the committed
   version, and a last run of the committed scripts printed the same
   lines.

.. code-block:: text

   Load-enable gates with a clkbuf_16 behind them: 178
   Stage split round 0: 38 stages over 0.30 ns, 58 buffers added so far
   Stage split round 1: 8 stages over 0.30 ns, 70 buffers added so far
   Stage split round 2: 0 stages over 0.30 ns, 70 buffers added so far
   Clock nets of core_clk: 4350, over 0.3 / 0.4 / 0.5 ns: 18 / 0 / 0
   Clock nets of nand_clk: 1943, over 0.3 / 0.4 / 0.5 ns: 3 / 0 / 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, ss, placement parasitics
     - trial 1 (before)
     - trial 3 (after)
   * - ``core_clk`` insertion / skew
     - 2.586 to 4.269 / 1.683 ns
     - 2.766 to 4.547 / 1.781 ns
   * - ``nand_clk`` insertion / skew
     - 2.563 to 3.415 / 0.851 ns
     - 2.751 to 3.800 / 1.050 ns
   * - ``core_clk`` nets over 0.3 / 0.4 / 0.5 ns
     - 178 / 38 / 16 of 4,146
     - 18 / 0 / 0 of 4,350
   * - ``nand_clk`` nets over 0.3 / 0.4 / 0.5 ns
     - 42 / 2 / 0 of 1,900
     - 3 / 0 / 0 of 1,943
   * - ``apb_clk`` nets over 0.3 ns
     - 1 of 25 (a gate, 0.309 ns)
     - none of 26
   * - ``core_clk`` worst distribution net
     - 0.679 ns (``clkbuf_16``, 8 loads, 1,077 um)
     - 0.330 ns (a trimmed ``buf_4``, 10 gates)
   * - ``core_clk`` worst gate output
     - 0.602 ns (``sdlclkp_4``, 16 leaf buffers)
     - 0.308 ns (``sdlclkp_4``, 9 leaf buffers)
   * - ``core_clk`` worst leaf net
     - 0.209 ns
     - 0.209 ns
   * - ``nand_clk`` worst distribution net
     - 0.477 ns (the free root, 12 loads, 926 um)
     - 0.311 ns (a trimmed ``buf_4``, 11 gates)
   * - ``nand_clk`` worst gate output
     - 0.379 ns
     - 0.302 ns
   * - ``nand_clk`` worst leaf net
     - 0.229 ns
     - 0.266 ns (a port register's ``clkdlybuf4s15_1``)
   * - port registers from the mean, ``core_clk`` / ``nand_clk``
     - -0.239 to +0.231 / -0.213 to -0.108 ns
     - -0.254 to +0.292 / -0.276 to -0.053 ns
   * - cells added
     - none
     - 178 ``clkbuf_16`` behind gates, 70 ``clkbuf_16`` stages

The controller nets stay at 0.16 to 0.20 ns. The ``scan_clk`` nets up to
the controller muxes are not changed, and their worst is the port buffer
(``clkbuf_16``, three loads over 848 um) at 0.305 ns. The nets left over
0.3 ns are gate outputs and trimmed bottom buffers at 0.30 to 0.33 ns.
They were probably checked before detailed placement moved the new cells
into rows, but we did not trace it.

Every branch's trunk got a repeater, which adds about 0.2 ns to every path
of the domain. The latest ``core_clk`` sink is now the window 0 SRAM at the
west end, behind five repeaters including the trunk's, and the latest ``nand_clk`` flop a data-in
FIFO register behind a gate buffer. Insertion rose by 0.28 and 0.39 ns and
skew by 0.10 and 0.20 ns. Both were over their targets already.

The free branches gained 16 ``clkbuf_16`` (10 in ``core_clk``, 6 in
``nand_clk``), which switch at idle. From the tt Liberty, one switches
about 0.19 pJ a cycle with its input, or 15 uW at 80 MHz, so the 16 add
about 0.25 mW to the fourth pass's 8.458 mW idle (17.6% of 48.100 mW).
This is an estimate, and idle power was not measured.

Not run
~~~~~~~

Nothing was routed, so the routed slew of the new tree is not known, and
the margin of 0.3 ns against 0.5 ns rests on the fourth pass's ratio. It
does not cover detours like that of ``_8394__copy3``, and the clock nets
still route on met1 and met2. The flow's own tree stage (``make cts``,
with ``repair_design`` and timing repair) did not run on the change, nor
did ``signoff``. Hold after the extra stages, the tt clock-pin slew (the
14 ``nand_clk`` delay cells that stepped up to ``clkdlybuf4s15_1`` among
them) and the antenna diodes were not read. The long gate nets now hang on
the gate buffers, so their diodes will likely move there rather than go
away.
