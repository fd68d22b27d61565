Clock tree balanced by its geometry
===================================

The tree stage of the fifth full pass reached 4.748 ns (``core_clk``) and
4.862 ns (``nand_clk``) at its latest sinks at ss with placement
parasitics, against the specification's 3.5 ns and 0.6 ns of skew. Its
stages are balanced by load, and the far branches collect repeaters and
gate buffers that the near ones do not. These trials build a tree whose
balance comes from its geometry instead, on the fifth full pass's placed
database (``3_place.odb``), from a work tree at ``617f0f9`` with the new
trial scripts in it. Nothing was routed.

Structure
---------

``flow/scripts/clock_geometry.tcl`` builds the trial, and
``flow/scripts/cts_trial.tcl`` runs it when ``NFE_CTS_TRIAL=geometry`` is
set. Without the variable the trial runs the present tree stage
(``clock_tree.tcl``) as before, and any other value stops the run with an
error. Each trial writes ``4_cts_trial_NAME.odb``. The controller inputs,
controller flops, test and APB clock steps are the present stage's.

Each fast domain gets a grid over its flops, with half a percent of them
left out at each side, and three four-way levels, which is as many as bring
a tap cell's half perimeter under 450 um.

.. list-table::
   :header-rows: 1

   * - domain
     - grid (um)
     - centre (um)
     - tap cell (um)
   * - ``core_clk``
     - (832, 515) to (3114, 1606)
     - (1973, 1061)
     - 285 x 136
   * - ``nand_clk``
     - (309, 534) to (1468, 1394)
     - (888, 964)
     - 145 x 108

Every path from a controller mux down to a flop or SRAM pin passes the
same cells: a root ``buf_16`` beside the mux that drives the trunk to the
grid's centre, one ``buf_16`` at each of the three grid levels, placed at
the centre of its grid cell, a tap ``buf_16``, and a leaf driver. The gated
and free branches of a domain share the grid, so they have the same depth.

* Each leaf driver serves one tap cell. On a gated branch every
  load-enable gate is copied for each group of at most 10 of its flops
  within 100 um inside one tap cell, and the copy drives them. A copy takes
  the original's ``CLK``, ``GATE`` and ``SCE`` nets, so the function does
  not change. Flops straight on a branch get a ``clkbuf_4`` for each such
  group, and each SRAM clock pin gets a ``clkbuf_8`` at the pin and a tap
  buffer of its own at the centre of the nearest tap cell.
* A bank gate (the core and NAND banks, the data-out stream, the data-in
  pack) is copied for each group of at most four leaf drivers within 80 um,
  and its copies stand at the tap level in place of a tap buffer, so its
  flops lie as deep as the others. Its own flops get ``clkbuf_4`` leaves.
* On a free branch a load-enable gate is treated like a bank gate. Its
  flops get ``clkbuf_4`` leaves, and the gate is copied for each group of
  at most four of them within 80 um, at the tap level. The clock pin of
  every gate on a free branch switches in each idle cycle, whether the gate
  is open or not.
* A tap cell's leaf drivers are split among tap buffers of at most
  0.12 pF each, estimated, at each part's centroid.
* A grid node drives its four quarters with one buffer while the estimated
  load stays under 0.15 pF, and otherwise with one buffer per quarter.
* Every ``GATE`` and ``SCE`` pin of a fast-domain gate that lies more than
  100 um from its net's driver gets a ``buf_4`` in front of it, one for
  each group of at most eight such pins within 150 um. The copies and the
  moved originals would otherwise hang far out on the enable nets that
  placement buffered for them.
* The tree's nets are marked as clock nets once the grids stand. The
  lowest grid buffer on each path of a free branch is then sized down, as
  the present stage trims its early bottom buffers, with the same ladder
  (``buf_16`` to ``buf_2``), five rounds, a 0.1 ns threshold and a 0.3 ns
  slew limit. The upper levels are left alone.

Trials
------

Each trial ran ``cts_trial.tcl`` through the ORFS ``run`` target at four
threads in ``build/htree/flow``, with ``NFE_CTS_TRIAL=geometry``. The
present stage ran the same way without the variable as the baseline.

1. The structure above, without the rules that trials 4 to 6 added for the
   free gates, the enable pins and the trim. The latest ``core_clk`` sink hung on a node with
   15 tap buffers in one quarter, whose ``buf_16`` took 0.60 ns at 0.49 ns
   of slew. The root trunk took 0.62 ns at 0.57 ns of slew, although its
   1,359 um with four loads should come to 0.26 pF.
2. Two changes from those two stages. A quarter whose loads exceed
   0.15 pF was split among several buffers at the node. We also found why
   the trunk was slow. ``insert_buffer`` and ``dbNet_create`` make signal
   nets, and ``estimate_parasitics`` gives a signal net the signal wire RC
   (met1), so the ``set_wire_rc -clock -layers {met4 met5}`` of the present
   stage reaches none of the tree's nets. The trunk read 0.24 pF of wire
   as a signal net and 0.21 pF once marked as a clock net. The trial
   script now marks every net of both fast trees as a clock net after any
   trial and before the figures are read, and it prints the figures with
   the signal RC first. The load split went too far at the centre. The
   861 um arm from the centre to each quarter is 0.13 pF alone, so every
   quarter was split into single pins, and the ``core_clk`` root drove 18
   buffers at 0.72 ns of slew.
3. The node split counts only the pins of a quarter (at most 0.08 pF, or
   six ``buf_16`` inputs), since the arm's wire is the same for every part.
   The APB domain's gates also get the present stage's copies and leaf
   buffers, which trials 1 and 2 had left out (one APB gate drove 41
   flops at 0.69 ns).
4. Load-enable gates on a free branch placed like bank gates, at the tap
   level with ``clkbuf_4`` leaves behind them, after the idle power of
   trial 3 was measured (see the section on idle power).
5. A ``buf_4`` in front of each far group of enable pins. The tree stage's
   repair in the work tree now holds every net and cell of the clock trees
   while it repairs, and on trial 3 it stopped at its first
   ``repair_design`` pass (see the section on the post-tree repair).
6. The free grids' early nodes sized down after the second measurement.
   A first run trimmed every level of the free grids at once, and a node
   and its parent were then cut in the same round. Insertion reached
   3.766 ns (``core_clk``) and skew 0.903 and 0.902 ns, so the trim now
   takes only the lowest grid buffer of each path. The tree script now
   marks the nets itself, before the trim, so from trial 6 on the trial's
   first figures are read with the clock RC too, and the signal RC columns
   are left empty. This is the version in the work tree, and its last run
   printed the lines below.

.. list-table::
   :header-rows: 1

   * - trial
     - ``core_clk`` / skew, clock RC
     - ``nand_clk`` / skew, clock RC
     - ``core_clk`` / skew, signal RC
     - ``nand_clk`` / skew, signal RC
   * - 1
     - not read
     - not read
     - 3.058 to 4.010 / 0.952 ns
     - 2.792 to 3.571 / 0.778 ns
   * - 2
     - 2.864 to 3.708 / 0.844 ns
     - 2.598 to 3.269 / 0.671 ns
     - 3.211 to 4.212 / 1.001 ns
     - 2.792 to 3.481 / 0.688 ns
   * - 3
     - 2.748 to 3.481 / 0.732 ns
     - 2.598 to 3.269 / 0.671 ns
     - 3.058 to 3.888 / 0.831 ns
     - 2.792 to 3.481 / 0.688 ns
   * - 4
     - 2.751 to 3.482 / 0.731 ns
     - 2.596 to 3.270 / 0.674 ns
     - 3.061 to 3.888 / 0.827 ns
     - 2.791 to 3.483 / 0.692 ns
   * - 5
     - 2.751 to 3.482 / 0.731 ns
     - 2.596 to 3.270 / 0.674 ns
     - 3.061 to 3.888 / 0.827 ns
     - 2.791 to 3.483 / 0.692 ns
   * - 6
     - 2.738 to 3.482 / 0.744 ns
     - 2.595 to 3.212 / 0.617 ns
     - not read
     - not read

.. code-block:: text

   core_clk_gated: 2135 gate copies, 0 bank gate copies, 339 clkbuf_4 leaves, 16 SRAM pins
   core_clk_free: 290 gate copies, 102 bank gate copies, 71 clkbuf_4 leaves, 0 SRAM pins
   nand_clk_gated: 134 gate copies, 0 bank gate copies, 111 clkbuf_4 leaves, 0 SRAM pins
   nand_clk_free: 686 gate copies, 182 bank gate copies, 529 clkbuf_4 leaves, 0 SRAM pins
   core_clk_gated: root, then 4 / 17 / 73 / 232 buffers from the centre down to the taps
   core_clk_free: root, then 3 / 9 / 19 / 9 buffers from the centre down to the taps
   nand_clk_free: root, then 4 / 14 / 52 / 20 buffers from the centre down to the taps
   Fast tree nets marked as clock nets: 5566
   Enable buffers at the fast-domain gates: 2082 on 666 nets
   Trim of the core_clk free grid: 64 steps on 20 of 40 nodes
   Trim of the nand_clk free grid: 171 steps on 52 of 90 nodes
   Clock tree trial geometry built in 2.3 minutes
   Tree nets marked as clock nets: 5566, of which the tree script had marked 5566
   core_clk: 13784 sinks, insertion 2.738 to 3.482 ns, skew 0.744 ns, worst sink slew 0.228 ns
   nand_clk: 5133 sinks, insertion 2.595 to 3.212 ns, skew 0.617 ns, worst sink slew 0.227 ns

Figures
-------

The table compares trial 3 with the present stage, both before any
repair. All figures are at ss with placement parasitics and the 5% late
derate, on the same placement. Rows marked "signal RC" read the tree's
nets as the flow's estimate did before the nets were marked. Every other row has them marked as clock nets
with the met4 and met5 RC. Slack is in func, after the tree and before any
repair, since a trial runs no ``repair_design`` or timing repair.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - present tree stage
     - geometry trial 3
   * - ``core_clk`` earliest to latest / skew
     - 2.917 to 4.505 / 1.588 ns
     - 2.748 to 3.481 / 0.732 ns
   * - ``nand_clk`` earliest to latest / skew
     - 2.635 to 4.671 / 2.036 ns
     - 2.598 to 3.269 / 0.671 ns
   * - ``core_clk``, signal RC
     - 3.062 to 4.748 / 1.686 ns
     - 3.058 to 3.888 / 0.831 ns
   * - ``nand_clk``, signal RC
     - 2.753 to 4.863 / 2.110 ns
     - 2.792 to 3.481 / 0.688 ns
   * - worst sink slew, ``core_clk`` / ``nand_clk``
     - 0.256 / 0.263 ns
     - 0.228 / 0.227 ns
   * - worst tree net slew, ``core_clk`` / ``nand_clk``
     - 0.306 / 0.318 ns
     - 0.410 / 0.332 ns (the root trunks)
   * - tree nets over 0.3 / 0.4 / 0.5 ns, ``core_clk``
     - 1 / 0 / 0 of 4,120
     - 5 / 1 / 0 of 3,612
   * - buffers added, ``core_clk`` / ``nand_clk``
     - 3,437 / 1,620
     - 771 / 379
   * - gate copies added, ``core_clk`` / ``nand_clk``
     - 328 + 54 / 53 + 134 (gated + free)
     - 2,135 + 405 / 134 + 1,006 (gated + free)
   * - ``core_clk`` AXI port registers from the mean
     - -0.261 to +0.467 ns, 216 beyond 0.35 ns
     - -0.128 to +0.148 ns, none beyond
   * - ``nand_clk`` PHY port registers from the mean
     - -0.249 to -0.102 ns
     - -0.162 to -0.036 ns
   * - func setup / hold, ss
     - -4.942 / -0.972 ns
     - -16.718 / -0.039 ns
   * - func setup / hold, ff
     - +4.327 / -0.440 ns
     - +4.167 / -0.114 ns
   * - setup endpoints failing at ss / hold at ff
     - 117 / 1,360
     - 1,313 / 33
   * - trial run time (tree, whole run)
     - 4.6 / 6.0 minutes
     - 0.5 / 1.8 minutes

Insertion is now within 3.5 ns in both domains, and skew misses 0.6 ns by
0.13 and 0.07 ns. The latest ``core_clk`` sink is a rate register of the
core bank, below a bank gate copy at the tap level and a rate gate copy.
The earliest is a single flop on the free branch, alone in its part of
the grid.

.. code-block:: text

      1.265 ns  slew 0.387  sky130_fd_sc_hd__buf_16      core_clk_free_root70455/X                fanout    3    1362 um
      1.733 ns  slew 0.255  sky130_fd_sc_hd__buf_16      core_clk_free_level070453/X              fanout    2     845 um
      2.148 ns  slew 0.245  sky130_fd_sc_hd__buf_16      core_clk_free_level170448/X              fanout    6     413 um
      2.556 ns  slew 0.242  sky130_fd_sc_hd__buf_16      core_clk_free_level270430/X              fanout   16     236 um
      3.024 ns  slew 0.164  sky130_fd_sc_hd__sdlclkp_4   u_core_bank/u_bank_gate.u_cell_copy64/GCLK fanout    4      21 um
      3.481 ns  slew 0.186  sky130_fd_sc_hd__sdlclkp_4   u_core_bank/g_rate[19].u_rate.u_gate.u_cell_copy1/GCLK fanout    6      50 um

      1.265 ns  slew 0.387  sky130_fd_sc_hd__buf_16      core_clk_free_root70455/X                fanout    3    1368 um
      1.750 ns  slew 0.277  sky130_fd_sc_hd__buf_16      core_clk_free_level070454/X              fanout    3     838 um
      2.142 ns  slew 0.206  sky130_fd_sc_hd__buf_16      core_clk_free_level170449/X              fanout    4     423 um
      2.385 ns  slew 0.061  sky130_fd_sc_hd__buf_16      core_clk_free_level270434/X              fanout    1      33 um
      2.541 ns  slew 0.041  sky130_fd_sc_hd__buf_16      core_clk_free_tap70412/X                 fanout    1       7 um
      2.748 ns  slew 0.052  sky130_fd_sc_hd__clkbuf_4    core_clk_free_leaf69864/X                fanout    1       4 um

Both paths share the root and pass the same number of cells. They part
below the first level, where the light branch's last three stages drive
one load each and take 0.61 ns, against 1.33 ns for the loaded ones. The
``nand_clk`` pair is the same case (a ``clkbuf_4`` with two flops against
a bank copy and a gate copy of ``u_id_low`` with ten). What is left of the skew is
therefore load, not depth or wire, and it sits in sparse cells of the
grid. The free branches have few sinks, so most of their nodes are light.

The slack rows show what the copies cost before repair. The worst setup
endpoints are the ``GATE`` pins of the copies of the core bank gate, whose
enable net now reaches the gate and its 102 copies unbuffered (arrival
25.6 ns), and the
data-out stream gate's copies in ``nand_clk`` (-8.83 ns). The worst flop
endpoint is a pipeline valid of the injector at -2.19 ns, against -0.64 ns
for the present tree. The flow's ``repair_design`` after the tree would
buffer these nets, and it was not run. Hold is much closer to met, which
follows from the smaller skew.

Idle power
----------

The copies are the cost of this structure. Trial 3 adds 3,680 gate copies
where the present stage adds 569, and 1,411 of them hang on the free
branches, whose clock switches in every idle cycle. We had estimated about
5 mW more at idle from the Liberty energies, and then measured it.

A session on each tree database renamed every net that shares a cell's
name (730 in trial 3, 38 in the present tree), as the flow does before it
writes a netlist, since Verilator stopped on those names on the first
attempt. It then wrote the netlist with ``write_verilog -remove_cells
[find_physical_only_masters]`` and a SPEF with ``estimate_parasitics
-placement -spef_file``, in which the tree nets carry the met4 and met5
clock RC. ``scripts/idle_power.sh NETLIST SPEF`` ran on each pair with
``POWER_JOBS=2``. Both databases are before repair, and the parasitics are
the placement estimate, not an extraction. The release's 6.959 mW (14.4%)
came from the routed layout and its extracted SPEF, so the figures below
are lower than it and only compare the trees with each other. Every run
annotated 100% of the pins from the SAIF. Trial 6 differs from trial 5 only
in the cells of 58 free grid buffers, with the same instances and nets, so
its figures come from OpenSTA's power script (``idle_power.tcl``) on its
own netlist and SPEF with trial 5's idle and workload SAIFs, and the bench
was not run on it again.

.. list-table::
   :header-rows: 1

   * - tt, mW
     - present tree stage
     - trial 3
     - trial 4
     - trial 5
     - trial 6
   * - idle, standard cells
     - 4.798
     - 8.538
     - 7.418
     - 7.418
     - 6.468
   * - workload, standard cells
     - 37.100
     - 52.200
     - 51.100
     - 51.300
     - 50.300
   * - idle against workload (limit 14%)
     - 12.9%
     - 16.4%
     - 14.5%
     - 14.5%
     - 12.9%
   * - idle, roots and free branches
     - 2.678 (55.8%)
     - 5.004 (58.6%)
     - 4.226 (57.0%)
     - 4.226 (57.0%)
     - 3.276 (50.7%)
   * - idle, load-enable gates and below
     - 0.331 (6.9%)
     - 1.743 (20.4%)
     - 1.400 (18.9%)
     - 1.400 (18.9%)
     - 1.400 (21.6%)
   * - idle, free-branch flops on every edge
     - 1.523 (31.7%)
     - 1.522 (17.8%)
     - 1.522 (20.5%)
     - 1.522 (20.5%)
     - 1.522 (23.5%)
   * - workload, gated branches
     - 10.965
     - 22.047
     - 22.047
     - 22.008
     - 22.008

The roots and free branches, with their flops and gates, take 94.7% of the idle
figure on the present tree and 97.0% on trial 3. Trial 3 draws 3.74 mW more
at idle. A second session read each netlist with its idle SAIF and summed
``sta::instance_power`` over the cells below each free mux, by stage.

.. list-table::
   :header-rows: 1

   * - idle, mW
     - ``core_clk`` present
     - ``core_clk`` trial 3
     - ``core_clk`` trial 4
     - ``nand_clk`` present
     - ``nand_clk`` trial 3
     - ``nand_clk`` trial 4
   * - grid (root, three levels, taps) or trunk
     - 0.840
     - 1.102
     - 1.023
     - 1.227
     - 3.308
     - 2.610
   * - gate copies
     - 0.013
     - 0.304
     - 0.274
     - 0.158
     - 1.282
     - 0.966
   * - gate originals, leaf buffers, mux
     - 0.183
     - 0.184
     - 0.186
     - 0.572
     - 0.549
     - 0.552
   * - flops
     - 0.368
     - 0.368
     - 0.368
     - 1.133
     - 1.132
     - 1.132
   * - all
     - 1.405
     - 1.958
     - 1.851
     - 3.089
     - 6.273
     - 5.260

Two things cost the power. The 1,006 free copies of ``nand_clk`` drew
1.28 mW in trial 3, nearly all of it internal power at the clock pins of
closed gates, and their pin load adds to the grid. The grid's ``buf_16``
nodes draw about 18 uW each in internal power alone, and in ``nand_clk``
the 59 tap buffers that fed the free gate copies took 1.63 mW. The present stage's free trunk reaches the gates with
``clkbuf_16`` repeaters and then stops, and its gates drive leaf buffers
that are idle.

Note that the workload figure rises too, by 15 mW, because the gated grids
(2,135 copies and over 300 ``buf_16`` in ``core_clk``) now switch at full
load.
The ratio therefore flatters the geometry tree, and trial 3 misses the
limit even so.

Lean free branches
------------------

The measurement pointed at the free copies and the tap buffers above them.
Trial 4 therefore stops copying the load-enable gates that hang straight on
a free branch. Each such gate now stands at the tap level like a bank gate,
with ``clkbuf_4`` leaves behind it, and it is copied only for each group of
at most four leaves within 80 um. This took the ``nand_clk`` free taps from
59 to 20 and the free copies from 1,006 to 868 (182 of them copies of bank
gates). Idle fell by 1.12 mW to 7.418 mW, and the
ratio to 14.5%, still over the limit. Insertion and skew did not move,
because the latest sinks in both domains lie below bank gates, which the
change leaves as they were.

The other change we had in mind, a free grid limited to the box of its own
sinks, was not made. In the release layout the ``nand_clk`` free sinks
already spanned about the width of this grid (x from 350 to 1,430 um
against 309 to 1,468 um). The switching part of the ``core_clk`` free
grid, wires and pins, is 0.32 mW in trial 4, so a smaller box could save
about a tenth of a milliwatt there. Most of what is left is the internal
power of the ``buf_16`` nodes, so trial 6 sized down the early free nodes
instead.

.. list-table::
   :header-rows: 1

   * - ss, clock RC
     - trial 3
     - trial 4
     - trial 6
   * - ``core_clk`` insertion / skew
     - 2.748 to 3.481 / 0.732 ns
     - 2.751 to 3.482 / 0.731 ns
     - 2.738 to 3.482 / 0.744 ns
   * - ``nand_clk`` insertion / skew
     - 2.598 to 3.269 / 0.671 ns
     - 2.596 to 3.270 / 0.674 ns
     - 2.595 to 3.212 / 0.617 ns
   * - free gate copies, ``core_clk`` / ``nand_clk``
     - 405 / 1,006
     - 392 / 868
     - 392 / 868
   * - free taps, ``core_clk`` / ``nand_clk``
     - 14 / 59
     - 9 / 20
     - 9 / 20

Trial 6 then sized down the early free nodes. The trim took 58 of the
130 free grid buffers down (29 of them to ``buf_2``), idle fell by
0.95 mW to 6.468 mW, and the ratio came to 12.9%. The ``nand_clk`` skew
fell to 0.617 ns. Its latest sink was an ID register of the NAND bank at
3.270 ns and is now a decoder register at 3.212 ns, and we did not trace
why the ID register came earlier (the trimmed nodes load their parents
less). The ``core_clk`` skew rose by 13 ps. Its earliest sink sits below a
tap with one load, where a ``buf_2`` is about as fast as a ``buf_16``.

.. code-block:: text

      2.368 ns  slew 0.045  sky130_fd_sc_hd__buf_16      core_clk_free_level270903/X              fanout    1      29 um
      2.530 ns  slew 0.044  sky130_fd_sc_hd__buf_2       core_clk_free_tap70891/X                 fanout    1       2 um
      2.738 ns  slew 0.052  sky130_fd_sc_hd__clkbuf_4    core_clk_free_leaf69907/X                fanout    1       4 um

Post-tree repair
----------------

The tree stage's repair (``clock_tree_repair.tcl``) ran in the trial's own
session after the figures above, as the flow's ``POST_CTS_TCL`` does after
the tree, with ``NFE_CTS_TRIAL_REPAIR`` set. The work tree's version of the
script now holds every net and cell of the clock trees while it repairs.
On trial 3 it stopped at its first ``repair_design`` pass.

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_nand_side/_24068_/SCE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_nand_side/net66643

That net is a buffered net with 18 gate ``SCE`` pins, five flop ``SCE``
pins and a ``buf_4`` on it, whose gates the tree had moved to their flops
or copied there. The present tree passes the same script. Trials 3 and 4
were then repaired with the script as it stood at ``617f0f9``, which holds
nothing, and trial 5 added the enable buffers described under Structure
and was repaired with the work tree's script. All slack is in func with
placement parasitics after the repair, and no TNS is left in any column.

.. list-table::
   :header-rows: 1

   * - after repair
     - present tree, work-tree script
     - trial 3, ``617f0f9`` script
     - trial 4, ``617f0f9`` script
     - trial 5, work-tree script
     - trial 6, work-tree script
   * - setup / hold, ss
     - +0.117 / +0.483 ns
     - +0.088 / +0.474 ns
     - +0.088 / +0.474 ns
     - +0.041 / +0.474 ns
     - +0.041 / +0.478 ns
   * - setup / hold, ff
     - +4.327 / +0.147 ns
     - +4.344 / +0.148 ns
     - +4.344 / +0.148 ns
     - +4.355 / +0.148 ns
     - +4.354 / +0.148 ns
   * - buffers from ``repair_design``
     - 444
     - 1,058
     - 1,033
     - 681
     - 681
   * - hold buffers
     - 3,352
     - 997
     - 1,018
     - 1,019
     - 1,078
   * - cells added by the repair, all
     - 3,809
     - 2,064
     - 2,060
     - 1,709
     - 1,768
   * - ``core_clk`` / ``nand_clk`` skew after repair
     - 1.588 / 2.035 ns
     - not read
     - 0.734 / 0.672 ns
     - 0.734 / 0.672 ns
     - 0.744 / 0.614 ns
   * - repair run time
     - 4.3 minutes
     - 3.2 minutes
     - 3.6 minutes
     - 3.4 minutes
     - 3.4 minutes

Trials 5 and 6 also carry their 2,082 enable buffers from the tree stage.
The repair leaves positive func slack at both corners on every tree, and
the geometry tree needs less than a third of the present tree's hold
buffers. The thin setup margin at ss sits on the ``GATE`` pins of the host
engine's gate copies. The worst of trials 5 and 6 is
``u_core.u_host_engine/_35890__copy6/GATE`` at +0.041 ns. This is the
early-clock hazard of the load-enable gates, now spread over many copies,
and routing will take some of it.

Tree stage hook
---------------

``flow/scripts/clock_tree_geometry.tcl`` lets the flow's own tree stage
build this tree. It sources ``clock_geometry.tcl``, which ends as
``clock_tree.tcl`` does, by setting ``CTS_ARGS`` for the APB tree and
reading the cell padding, so ORFS's ``clock_tree_synthesis`` call and
``POST_CTS_TCL`` follow as before. The default stays ``clock_tree.tcl``.
The stage ran as ORFS's ``cts.tcl`` through the ``run`` target, with
``FLOW_VARIANT=geometry`` in ``build/htree/flow`` (copies of the fifth
pass's ``3_place.odb`` and ``3_place.sdc``) and ``PRE_CTS_TCL`` set to the
new file on the command line. With trial 6 and the work tree's repair it
wrote ``4_1_cts.odb`` and ``4_cts.sdc`` and printed

.. code-block:: text

   Fast tree nets marked as clock nets: 5566
   Enable buffers at the fast-domain gates: 2082 on 666 nets
   Trim of the core_clk free grid: 64 steps on 20 of 40 nodes
   Trim of the nand_clk free grid: 171 steps on 52 of 90 nodes
   Took 114 seconds: source /work/main/flow/scripts/clock_tree_geometry.tcl
   Clock-tree nets held for repair: 5605
   [INFO RSZ-0038] Inserted 681 buffers in 415 nets.
   [INFO RSZ-0032] Inserted 1078 hold buffers.
   worst slack max 0.079
   worst slack min 0.150

The slack lines are in the flow's constraints, which leave scan enable
free, so they differ from the func rows above. Earlier stage runs of
trial 4 with the ``617f0f9`` repair script (0.098 and 0.150 ns) and of
trial 5 with the work tree's (0.079 and 0.150 ns) also finished. In those
two the new file marked the nets itself, which ``clock_geometry.tcl`` now
does. The stage's tree and repair came to about five minutes.

Not done
--------

* Nothing was routed. The clock RC rows assume met4 and met5, and whether
  the router keeps the marked nets there was not checked. The signal type
  may also be why ``set_routing_layers -clock`` had no effect on the tree's
  nets in the fourth full pass, which was not tested. Routing raised the
  signal-RC estimate by 1.2 to 1.5 times in that pass, and the ratio does
  not carry over to the clock RC rows. The ``core_clk`` root trunks (0.41
  and 0.39 ns) break the stage's 0.3 ns rule, which was set for the
  signal-RC estimate, so their margin to 0.5 ns after routing is not
  known.
* The idle figures rest on placement parasitics before repair. The present
  tree reads 12.9% here against the release's 14.4% after routing, so
  trial 6's 12.9% leaves no known margin for routing. The repaired
  databases were not measured, and trial 6 was not simulated on its own
  netlist.
* ``signoff`` was not run, and the tt clock-pin slew was not read.
* No equivalence tool ran on the trial databases. In a session of our own
  on the present and trial 3 databases and on ``3_place.odb``, every one of the 3,680
  copies (569 in the present tree) has its original's cell and its
  ``GATE`` and ``SCE`` nets, and each of the 19,039 clock pins reaches its
  port through the same muxes and gates as on the placed database, with
  copies counted as their originals. That check was not repeated for the
  gates placed like bank gates (trial 4) or for the enable buffers
  (trial 5).
* The ``core_clk`` skew is still 0.144 ns over the specification's 0.6 ns
  and the ``nand_clk`` skew 0.017 ns over it. The earliest ``core_clk``
  sinks sit below one-load taps, which no trim can slow, and a delay cell
  on those leaves was not tried.

Early sinks
-----------

The sixth full pass's tree stage met insertion at ss but missed the
specification's 0.6 ns of skew by 0.076 ns (``core_clk``) and 0.115 ns
(``nand_clk``). We rebuilt its tree on that pass's own placement
(``3_place.odb``, copied to ``build/skew/flow``) with ``cts_trial.tcl`` at
four threads and ``NFE_CTS_TRIAL=geometry``. ``NFE_CTS_TRIAL_NAME`` now
names the trial's database (``4_cts_trial_NAME.odb``), so that ``make
clock-figures`` keeps each trial's figures apart. All figures below are at
ss with placement parasitics unless a corner is named. The first trial,
without changes, gave the pass's own figures within 3 ps.

Cause
~~~~~

A session of our own read every sink's arrival in func at ss and grouped
the sinks that lie more than 0.3 ns ahead of the domain's mean by branch
and leaf driver. No sink lies more than 0.3 ns behind the mean, so the
skew is set by a thin early tail.

.. list-table::
   :header-rows: 1

   * - domain
     - sinks
     - mean
     - earliest / latest
     - more than 0.3 ns early (free / gated branch)
   * - ``core_clk``
     - 13,784
     - 3.291 ns
     - 2.787 / 3.463 ns
     - 59 (51 / 8)
   * - ``nand_clk``
     - 5,133
     - 3.013 ns
     - 2.541 / 3.253 ns
     - 75 (20 / 55)

Nearly every early group hangs below a tap or grid node that drives one
or two children. The ``core_clk`` pair, traced stage by stage (input and
output arrival, stage delay):

.. code-block:: text

   stream_progress$_SDFF_PN0_/CLK
     1.264 ->   1.742 (0.478)  sky130_fd_sc_hd__buf_16      fanout    3 core_clk_free_level070793/X
     1.751 ->   2.141 (0.390)  sky130_fd_sc_hd__buf_16      fanout    4 core_clk_free_level170783/X
     2.146 ->   2.399 (0.254)  sky130_fd_sc_hd__buf_16      fanout    1 core_clk_free_level270764/X
     2.400 ->   2.577 (0.177)  sky130_fd_sc_hd__buf_2       fanout    1 core_clk_free_tap70751/X
     2.577 ->   2.787 (0.210)  sky130_fd_sc_hd__clkbuf_4    fanout    1 core_clk_free_leaf69841/X
   u_core.u_host_engine/tail_address[101]$_DFFE_PP_/CLK
     1.294 ->   1.824 (0.530)  sky130_fd_sc_hd__buf_16      fanout    6 core_clk_gated_level070748/X
     1.836 ->   2.260 (0.424)  sky130_fd_sc_hd__buf_16      fanout    5 core_clk_gated_level170737/X
     2.266 ->   2.636 (0.370)  sky130_fd_sc_hd__buf_16      fanout    4 core_clk_gated_level270691/X
     2.639 ->   2.989 (0.350)  sky130_fd_sc_hd__buf_16      fanout   18 core_clk_gated_tap70617/X
     2.992 ->   3.463 (0.471)  sky130_fd_sc_hd__sdlclkp_4   fanout    7 u_core.u_host_engine/_35667_/GCLK

Both pass the same number of cells. The last three stages take 0.64 ns
on the light path and 1.19 ns on the loaded one. Part of that is the leaf
itself, since in ``core_clk`` a ``clkbuf_4`` with one or two flops took
0.27 ns on average and a gate copy with six or more 0.42 ns. The free
grid's tap had already been trimmed to ``buf_2``, but its parent had not,
because that trim only takes the lowest buffer of each path. The
``nand_clk`` early tail lies mostly on the gated branch, whose grid is
sparse (113 gate copies and 106 leaves over the whole domain). Its
earliest sink, a plane timer's ``active`` flop, hangs below a level-1 and
a level-2 ``buf_16`` with one child each, and no trim reached the gated
grids at all. The latest
``nand_clk`` sink is a command log register below a bank gate copy and a
row gate copy, 0.44 ns each.

Changes
~~~~~~~

Two changes in ``clock_geometry.tcl`` follow the free-grid trim.

1. Every grid node of both branches of a domain runs through the same
   trim again, with the same ladder, five rounds and the 0.3 ns slew
   limit, but with a threshold of 0.4 ns. Since all nodes take part, the
   trim's target is the domain's latest sink, and only nodes whose sinks
   lead it by more than 0.4 ns step down. The latest sinks do not move.
2. Leaves that still lead the domain's latest sink by more than 0.5 ns
   become ``clkdlybuf4s15_2``, and a cell whose flops would see more than
   0.22 ns of slew is taken back.

Change 1 alone left the earliest sinks below ``buf_2`` taps with one leaf,
whose parents also drive bank gate copies and therefore cannot step. In
a session of our own a threshold of 0.45 ns gave the same earliest sinks
as 0.4 ns. In that session we also sized the tap and the leaf above the
earliest ``nand_clk`` sink (``u_nand_wake.group_awake[0]``, two flops):

.. list-table::
   :header-rows: 1

   * - tap / leaf
     - ``clkbuf_1``
     - ``clkbuf_2``
     - ``clkbuf_4``
     - ``clkbuf_8``
     - ``clkbuf_16``
   * - ``buf_2``
     - 2.574 ns
     - 2.579 ns
     - 2.617 ns
     - 2.615 ns
     - 2.649 ns
   * - ``buf_1``
     - 2.570 ns
     - 2.577 ns
     - 2.615 ns
     - 2.637 ns
     - 2.719 ns

Smaller leaves make the sink earlier, and the most that sizing gave was
0.10 ns, with a ``clkbuf_16`` on two flops of the free branch. A
``clkdlybuf4s15_2`` moved the same sink by 0.149 ns, to 2.766 ns, so
change 2 uses it. The trial printed

.. code-block:: text

   Trim of the core_clk grids against the latest sink: 82 steps on 402 nodes
   Trim of the nand_clk grids against the latest sink: 43 steps on 134 nodes
   Early core_clk leaves slowed: 3 of 398
   Early nand_clk leaves slowed: 8 of 551
   core_clk: 13784 sinks, insertion 2.954 to 3.463 ns, skew 0.509 ns, worst sink slew 0.229 ns
   nand_clk: 5133 sinks, insertion 2.719 to 3.253 ns, skew 0.534 ns, worst sink slew 0.225 ns

Three delay cells stand on the ``core_clk`` tree (one gated, two free) and
eight on the ``nand_clk`` tree (one gated, seven free). Their flops include
the wake flops, crossing and reset synchronisers, four PHY port registers
(``phy_dq_out[2]``, ``phy_dq_out[4]``, ``dq_in[15]`` and ``ce_n[3]``) and
the plane timer's ``active`` flop. The worst register clock pin at tt is
0.145 ns with and without the delay cells, and the flops of the delay
cells read at most 0.118 ns.

Two earlier runs of change 2 used ``clkdlybuf4s15_1``. With a 0.25 ns slew
limit it slowed nine leaves, and the flops of a five-flop ``core_clk``
leaf read 0.150 ns at tt. With 0.22 ns it slowed eight and left the
heavier leaves, among them the six-flop leaf of ``u_nand_wake.hold_count``,
at their old arrival, so the skew came to 0.573 and 0.587 ns. The
stronger ``clkdlybuf4s15_2`` passes the slew limit on those leaves too. A
run that offered ``clkdlybuf4s15_1`` as a second step after it took no
such step, and the script has only the one cell.

Results
~~~~~~~

From ``make clock-figures`` on each trial's database. The column with
``clkdlybuf4s15_1`` is the second earlier run of change 2 described above.
The repair rows come from the trial's own repair
(``NFE_CTS_TRIAL_REPAIR=1``), in func with placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - no change
     - change 1
     - changes 1 and 2, ``clkdlybuf4s15_1``
     - changes 1 and 2
     - changes 1 and 2, repaired
   * - ``core_clk`` insertion / skew, ss
     - 3.463 / 0.676 ns
     - 3.463 / 0.592 ns
     - 3.463 / 0.573 ns
     - 3.463 / 0.509 ns
     - 3.463 / 0.509 ns
   * - ``nand_clk`` insertion / skew, ss
     - 3.253 / 0.712 ns
     - 3.253 / 0.636 ns
     - 3.253 / 0.587 ns
     - 3.253 / 0.534 ns
     - 3.256 / 0.537 ns
   * - ``core_clk`` insertion / skew, ff
     - 1.312 / 0.271 ns
     - 1.312 / 0.238 ns
     - 1.312 / 0.221 ns
     - 1.312 / 0.211 ns
     - 1.312 / 0.211 ns
   * - ``nand_clk`` insertion / skew, ff
     - 1.195 / 0.239 ns
     - 1.195 / 0.219 ns
     - 1.195 / 0.201 ns
     - 1.195 / 0.200 ns
     - 1.196 / 0.201 ns
   * - tree slew ``core_clk`` / ``nand_clk``, ss
     - 0.406 / 0.333 ns
     - 0.406 / 0.333 ns
     - 0.406 / 0.333 ns
     - 0.406 / 0.333 ns
     - 0.406 / 0.333 ns
   * - tree slew ``core_clk`` / ``nand_clk``, ff
     - 0.221 / 0.181 ns
     - 0.221 / 0.181 ns
     - 0.221 / 0.181 ns
     - 0.221 / 0.181 ns
     - 0.221 / 0.181 ns
   * - sinks more than 0.3 ns early, ``core_clk`` / ``nand_clk``
     - 59 / 75
     - not read
     - 17 / 6
     - 6 / 0
     - not read
   * - func setup / hold after repair, ss
     - +0.221 / +0.401 ns
     - not repaired
     - +0.221 / +0.401 ns
     - not repaired
     - +0.221 / +0.401 ns
   * - func setup / hold after repair, ff
     - +4.371 / +0.148 ns
     - not repaired
     - +4.371 / +0.148 ns
     - not repaired
     - +4.371 / +0.148 ns

``make clock-figures`` gave ``CLOCK PASS`` for both runs with change 2,
before and after the repair, and ``CLOCK FAIL`` on skew for the other
two. The repair gave the same slack with and without the changes (the
worst setup endpoint is a ``GATE`` pin of a host engine gate copy, as
before) and added 1,624 cells in each. It printed the following, and
its two slack lines are those of the sixth pass's tree stage:

.. code-block:: text

   [INFO RSZ-0038] Inserted 676 buffers in 401 nets.
   [INFO RSZ-0032] Inserted 939 hold buffers.
   worst slack max 0.222
   worst slack min 0.150

Port registers
~~~~~~~~~~~~~~

The present tree stage holds each port register near its domain's mean
(``align_port_registers``), and the grid tree does not. A session of our
own read the registers on port paths at ss, tt and ff. It takes them as
``repair_pins.tcl`` finds them (timing paths from every input except the
resets, the scan inputs and ``test_mode``, and to every output), together
with the structural fanin and fanout of the AXI, PHY and APB ports. The
second search added every output register, the ``phy_dq_out`` registers
among them. The path search misses them because a path's pins run from
its endpoint back, so the first pin of an output path is the port and not
the launching register. Each register's arrival is the midpoint of its
early and late arrival, against the mean of every flop of its domain, as
sign-off's clocks check counts it. There are 477 ``core_clk`` and 46
``nand_clk`` port registers.

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk``, no change
     - ``core_clk``, changes 1 and 2
     - ``nand_clk``, no change
     - ``nand_clk``, changes 1 and 2
   * - ss
     - -0.167 to +0.133 ns
     - -0.164 to +0.136 ns
     - -0.373 to +0.012 ns
     - -0.241 to +0.018 ns
   * - tt
     - -0.075 to +0.079 ns
     - -0.073 to +0.081 ns
     - -0.190 to +0.033 ns
     - -0.112 to +0.038 ns
   * - ff
     - -0.045 to +0.056 ns
     - -0.044 to +0.058 ns
     - -0.125 to +0.033 ns
     - -0.074 to +0.036 ns

With the changes, every port register lies within 0.25 ns of its mean at
every corner, inside sign-off's window of 3% of the period or 500 ps for
a design with macros and inside the 300 ps that holds without them. The
alignment step was therefore not added to the grid tree. Before the
changes the two ``phy_dq_out`` registers at -0.373 ns, whose leaf is now a
delay cell, were inside 500 ps but past 3% of the ``nand_clk`` period
(0.36 ns).

Not checked
~~~~~~~~~~~

* Nothing was routed. The skew margins after the repair are 91 ps
  (``core_clk``) and 63 ps (``nand_clk``), and insertion keeps the pass's
  37 ps. In the fifth pass routing and the ECO stages added 0.35 ns of
  insertion and spread the skew, and how much of either margin survives
  routing is not known.
* The flow's tree stage (``clock_tree_geometry.tcl`` through ORFS's
  ``cts.tcl``) was not run with the changes, only the trial, which sources
  the same ``clock_geometry.tcl``.
* Idle power was not measured. Change 1 takes 125 size steps on grid
  buffers of both branches, and change 2 puts nine of its eleven delay
  cells on the free branches, which switch at idle.
* ``signoff`` was not run. The port-register window and the tt clock-pin
  slew above are our own readings with placement parasitics.
* The trim thresholds (0.4 and 0.5 ns) are read in the tree session, whose
  latest sinks come to 3.431 and 3.209 ns, about 0.03 to 0.04 ns earlier
  than ``make clock-figures`` reads them.
