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
