Sixth full pass
===============

The sixth full pass lays out the RTL with the decoder's own clock gate
(``fc317f3``) under the flow changes made for it: the tree balanced by its
geometry (``runs/clock_tree_geometry.rst``), clock-tree nets marked as
clock nets with met3 to met5 as their layers and a rule of twice the width
and spacing on met3 and met4, left alone by every repair, the
renaming step before every extraction, and two repair rounds and one trim
round by default. It ran in a fresh clone under
``/var/cache/sapote-nfe/release13`` at eight threads, from synthesis on.
Synthesis to placement ran at ``ba612db``; the clone was brought forward
to ``1d664ee`` before the tree stage and to ``137976d`` before global
routing, and each step changed only scripts of the stages after it. It is
a trial pass for the flow, not the release run, which must be one ``make
signoff`` of one commit.

Synthesis and placement
-----------------------

Synthesis gave 105,563 cells (105,610 for the fifth pass) with 399 kit
clock gates, one of them in the decoder. Placement took 14 minutes.

.. code-block:: text

   clock       check  corner  WNS_ns   TNS_ns   failing_endpoints
   core_clk    setup  slow      0.904     0.000  0
   nand_clk    setup  slow      2.512     0.000  0
   core_clk    hold   fast      0.125     0.000  0
   Design area 3517711 um^2 54% utilization.

Tree stage
----------

The grid tree took 5.2 minutes with its repair:

.. code-block:: text

   core_clk grid: (791, 502) to (3118, 1606) um, 3 levels, centre (1955, 1054) um
   nand_clk grid: (294, 534) to (1482, 1397) um, 3 levels, centre (888, 966) um
   core_clk_gated: 2180 gate copies, 0 bank gate copies, 330 clkbuf_4 leaves, 16 SRAM pins
   core_clk_free: 335 gate copies, 134 bank gate copies, 68 clkbuf_4 leaves, 0 SRAM pins
   nand_clk_gated: 113 gate copies, 0 bank gate copies, 106 clkbuf_4 leaves, 0 SRAM pins
   nand_clk_free: 633 gate copies, 170 bank gate copies, 445 clkbuf_4 leaves, 0 SRAM pins
   Clock-tree nets held for repair: 5515
   worst slack max 0.222
   worst slack min 0.150

``make clock-figures`` on ``4_cts.odb`` (placement parasitics, clock wires
on met4 and met5):

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` insertion / skew
     - ``nand_clk`` insertion / skew
     - tree slew
   * - ss, sixth pass
     - 3.463 / 0.676 ns
     - 3.256 / 0.715 ns
     - 0.406 ns
   * - ff, sixth pass
     - 1.312 / 0.271 ns
     - 1.196 / 0.239 ns
     - 0.221 ns
   * - ss, fifth pass, same script on its ``4_cts.odb``
     - 4.748 / 1.686 ns
     - 4.862 / 2.109 ns
     - 0.333 ns

Insertion meets 3.5 ns at ss in both domains. Skew misses 0.6 ns by 0.08
and 0.12 ns: the earliest sinks are a core flop on the free branch
(``stream_progress``) and a plane timer's ``active`` flop, whose leaf
stages drive few loads. The fifth pass's tree-stage figures in the
specification's table "Where the trees stand" (4.15 / 1.52 and 3.62 /
1.00 ns) came from an earlier pass; the same script on the fifth pass's own
tree gives the last row, so routing and the ECO stages cost that pass 0.35
ns of insertion at detailed routing, and its final layout measured 4.939 /
1.856 and 4.996 / 2.220 ns.

``make idle-power`` on a netlist of ``4_cts.odb`` with a placement SPEF
(tree nets as clock nets) gave 5.248 mW idle against 50.900 mW under the
workload, 10.3%. The same measure of the load-balanced tree rebuilt on the
fifth pass's placement (RTL before the decoder gate, ``clock_tree_geometry.rst``)
gave 12.9%, and that pass's final layout 14.4%.

Mutants at the release bar
--------------------------

Sign-off runs a release only as a whole (``--only`` is refused with
``--release``), so the mutant check at the release bar was run as
``signoff run --release`` with its own folder on the RTL and bench of
``fc317f3``, without a layout. Every layout check failed for want of its
files, and the RTL checks gave:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 241 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  mutants      2 of 2 items passed, 846 s
         note: survivor 23 (all): rtl/nfe_crossing_reset.sv:41: u_core_write_end_reset.crossing_reset stuck at 0
         note: survivor 26 (all): rtl/nfe_sync.sv:23: bit 0 of a constant inverted in 'stage[i - 1]', ...

The design's own bench caught 28 of 30 (93.3%, at least 85%), against 25
of 30 in the fifth pass's release run. The new port-level cases catch the
hold-open counter bit (FFh's R/B# time from a closed gate in the gating
run), the plane timer's reset (the same case after erases cut by a NAND
reset) and the free mux's scan clock input (scan_en pulses that no
controller samples, in the misc run). The two survivors change nothing
that a port can show, by a reading of the RTL: the first shortens the
core's crossing reset by two cycles while the FIFO write ends stay in
reset, and the second makes the NAND write end's reset synchroniser one
stage shorter, which the interface document's window for a read after a
reset allows either way. The control draw, which does not bind at a
release, caught 75%; its survivors include one that widens the decoder
gate's enable, which no bench case can see (design review I4).

Global routing
--------------

The first attempt stopped after 44 minutes in the stage's antenna repair:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_core_bank/g_rate\[0\].u_rate.gated_clk
   [ERROR GRT-0183] Net core_clk_gated_level270651: heap underflow during 3D maze routing.

The repair's incremental reroutes take the wide rule off one clock net a
round and then failed on another. The wide rule now comes off the clock
nets while ``repair_antennas`` runs and goes back on for detailed routing
(``1bf55ee``), and the stage was run again from the tree. It took 44
minutes: pin access 4, the first global route 17 (no overflow on any
layer, usage 37.8%), ``repair_design`` 7 and ``repair_timing`` 2, five
rounds of antenna repair with 3,986 diodes, and then 10 more for a second
whole global route, because the estimate after the antenna repair stopped
with ``EST-0005`` and the hook routes the design again in that case.

.. code-block:: text

   Clock nets: 5515, 5495 of them under nfe_clock
   Antenna diodes on clock nets: 36 on 32 nets, 36 added by this repair

Clock-net guides by layer, lengths beyond one gcell per guide (the fifth
pass's ``5_1_grt.odb`` read the same way):

.. list-table::
   :header-rows: 1

   * - pass
     - clock nets
     - diodes on them
     - met1
     - met2
     - met3
     - met4
     - met5
   * - fifth
     - 6,106
     - 439
     - 124 mm
     - 134 mm
     - 180 mm
     - 125 mm
     - 10 mm
   * - sixth
     - 5,515
     - 36
     - 152 mm
     - 123 mm
     - 90 mm
     - 73 mm
     - 10 mm

So ``set_routing_layers -clock met3-met5`` did not keep the clock nets off
met1 and met2. The router applies the clock layers only to clock nets that
reach no register or clock-gate clock pin, which it decides from the timing
graph (read with ``isNonLeafClock`` in a trial on the fifth pass's tree),
so every leaf net and every net into a clock gate is routed like a signal.
Declaring those pins signal pins during routing changed nothing and was
dropped. The diodes on clock nets fell from 439 to 36 at this stage, but
the estimate after the antenna repair stopped with ``EST-0005`` here as in
two trials, and the hook's whole reroute after it undid most of that
repair: about 1,100 nets were over the antenna ratio on the trials' final
guides, against 6 on the fifth pass. The antenna round after detailed
routing and the antenna stage repair what is left. The cause of
``EST-0005`` was not found; it did not happen on the fifth pass, which had
no wide rule.

Detailed routing
----------------

Detailed routing started at 01:03 from the stage's ``5_1_grt.odb`` and
converged more slowly than on the fifth pass in its first iterations:

.. list-table::
   :header-rows: 1

   * - iteration
     - fifth pass
     - sixth pass
   * - 0
     - 83,253
     - 97,627
   * - 1
     - 43,304
     - 47,614
   * - 2
     - 41,404
     - 45,236

   * - 3
     - 7,530
     - 9,762
   * - 4
     - 1,302
     - 1,817
   * - 5
     - 316
     - 241
   * - last
     - 0
     - 0 (after 13 iterations)

Iterations 0 to 2 took 20, 15 and 13 minutes at eight threads, and the
whole detailed route 75 minutes to 0 violations. The antenna check after
it then found 954 nets over the ratio, against 28 on the fifth pass,
because the global-route stage's whole reroute after ``EST-0005`` had
undone its antenna repair, and the stage's one antenna round began.

The antenna round's repair and detailed route were still running (30,216
violations after its first iteration) when the session that ran this pass
ended, so the pass stops here. No routed database of the grid tree was
written, extracted or timed, and the repair stage, antenna stage and trim
round of the new defaults did not run. Stage times at eight threads:
synthesis 2 minutes, floorplan 1, placement 14, tree stage 5, global
routing 44 (of which 10 for the whole reroute after ``EST-0005``),
detailed routing 75 before the antenna round.

Not run on this pass: extraction, clock figures after routing, idle power
after routing, every repair round, the sign-off command and our own
scripts after placement. The grid-tree changes of ``5f7d848`` (grid trim
and delay leaves) came after this pass's tree stage and are not in it.

