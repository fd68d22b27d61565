Setup convergence over the repair rounds
========================================

The repair stage of the layout in ``/var/cache/sapote-nfe/pass5`` (commit
``dd56872``) ran three rounds. Each round's functional session closed setup
at ss by its own figure, and each reroute took it back below zero:

.. list-table::
   :header-rows: 1

   * - round
     - session figure, func ss (ns)
     - after the reroute, extracted (ns)
     - failing endpoints
   * - one (``5_4_repair``)
     - +0.044
     - -0.566
     - 12
   * - two (``5_5_repair``)
     - +0.072
     - -0.208
     - 4
   * - three (``5_6_repair``)
     - +0.154
     - -0.273
     - 4

We read every round's database with its own slow-corner SPEF and the
functional SDC, in OpenROAD sessions of our own at three threads on copies
of the databases. Nothing in the clone was written and no flow step was run
again. The logs are ``setup_probe_r1``, ``_r2``, ``_r3``, ``_grt``,
``_grt_estimate`` and ``_density`` in the logs folder of our build tree. All
figures below come from those sessions unless a line says otherwise.

Which paths fail
----------------

The window 7 write path that the fourth full pass's sign-off reported
(``u_injector/stage_plane[5][0]`` to ``din0[31]`` of window 7's SRAM) is the
worst path of round one here too, at -0.566 ns. Round two fixed it, and it
stays at +3.010 ns after round two and +2.981 ns after round three. Cells
near window 7's write pins are not involved in the later misses.

Every failing endpoint of rounds two and three starts at
``u_core.u_page_cache/request[86]`` and ends at a window's clock gate
enable or its read select flop:

.. code-block:: text

   round two
   u_core.u_page_cache/g_window[5].u_window/_4773_/GATE          -0.208 (VIOLATED)
   u_core.u_page_cache/g_window[6].u_window/_4773_/GATE          -0.188 (VIOLATED)
   u_core.u_page_cache/g_window[5].u_window/u_sram/_13_/GATE     -0.102 (VIOLATED)
   u_core.u_page_cache/g_window[6].u_window/u_sram/read_select_n -0.083 (VIOLATED)
   round three
   u_core.u_page_cache/g_window[6].u_window/_4773_/GATE          -0.273 (VIOLATED)
   u_core.u_page_cache/g_window[6].u_window/u_sram/_13_/GATE     -0.166 (VIOLATED)
   u_core.u_page_cache/g_window[6].u_window/u_sram/read_select_n -0.144 (VIOLATED)
   u_core.u_page_cache/g_window[0].u_window/_4767_/GATE          -0.055 (VIOLATED)

This is one cone. The request register fans out through ``command_valid``
into the host engine, comes back as ``drain_read_tag[3]``, and is decoded
into ``drain_onehot`` and ``window_read[n]`` ahead of each window's clock
gate. It runs from x = 1270 um to 2450 um and back to 1550 um, around
y = 1150 to 1280 um, so its long nets cross the middle of the logic band
twice. The gate's clock arrives at 2.55 ns against 4.53 ns at the launching
flop, which leaves 9.87 ns from the launching clock edge to the gate's required time.

The same paths, by round (ns, setup slack at ss):

.. list-table::
   :header-rows: 1

   * - path from ``request[86]``
     - round one
     - round two
     - round three
   * - to window 6 ``_4773_/GATE``
     - -0.547
     - -0.188
     - -0.273
   * - to window 5 ``_4773_/GATE``
     - -0.359
     - -0.208
     - +0.002
   * - to window 0 ``_4767_/GATE``
     - +0.115
     - +0.064
     - -0.055

Each round fixes the endpoint that was worst and another one on the same
cone falls back.

Where the delay goes
--------------------

For the worst path of round three we timed the same pins twice, once with
the extraction and once with placement estimates on every net, which is
how a repair session sizes a net that it has just changed:

.. code-block:: text

   extraction:           slack -0.273, launch clock 4.530, gate clock 2.546
   placement estimates:  slack +1.222, launch clock 4.302, gate clock 2.458
   data path difference on the common pins: 1.340 ns

Almost all of that difference sits on five long nets, each routed well past
its pins' half perimeter:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - half perimeter (um)
     - routed (um)
     - ratio
     - cap estimated / extracted (pF)
   * - ``g_window[6].u_window/net79496`` (``rebuffer79505``, clkbuf_16)
     - 337
     - 1,160
     - 3.44
     - 0.078 / 0.279
   * - ``u_page_cache/net79497`` (``rebuffer79506``, buf_16)
     - 417
     - 724
     - 1.74
     - 0.079 / 0.176
   * - ``u_page_cache/net59074`` (``place59075``, buf_16)
     - 346
     - 601
     - 1.74
     - 0.102 / 0.176
   * - ``u_page_cache/net49173`` (``place49174``, clkbuf_16)
     - 574
     - 952
     - 1.66
     - 0.109 / 0.240
   * - ``u_page_cache/net41723`` (``place41724``, buf_16)
     - 594
     - 731
     - 1.23
     - 0.118 / 0.181

The gap is the same in every round. With estimates on every net the cone's
worst path reads +0.841, +0.915 and +1.222 ns after rounds one to three,
against -0.547, -0.188 and -0.273 ns extracted, so the routed layout costs
it 1.1 to 1.5 ns each time.

The net that moved most shows how a reroute decides the result.
``net79496`` carries ``window_read[6]`` to seven loads in window 6. It lost
its wires in every round, in round two because its driver was resized
(buf_12 to clkbuf_16) and in round three only because one load
(``place41244``, buf_12 to buf_16) was resized. Its pins hardly moved, but
each reroute gave it a very different length:

.. list-table::
   :header-rows: 1

   * - after round
     - routed (um)
     - met4 (um)
     - met5 (um)
     - extracted cap at the driver (pF)
   * - one
     - 1,057
     - 567
     - 349
     - n/a
   * - two
     - 466
     - 27
     - 85
     - 0.132
   * - three
     - 1,160
     - 359
     - 0
     - 0.279

Its pins span 16 um in y, so several hundred microns of met4, a vertical
layer, are a detour. Round three's reroute cost the path's tail 0.16 ns on
this net alone (0.056 ns in ``rebuffer79505`` and 0.108 ns of wire into
``place41244``). Round three also added ``rebuffer80456`` on
``net59074``, and that reroute took the net from 381 um to 601 um. The
head of the path took another branch through the host engine in round
three, so stages before ``_34072_`` cannot be compared one for one.

The extracted nets that the round did not touch keep their lengths from
round to round (``net41723`` reads 731 um in all three databases).

Congestion along the cone
-------------------------

We summed the routed signal wires of round three's database in four
windows of 420 by 90 um, as a share of the tracks in each layer's
direction. Power straps are not counted.

.. list-table::
   :header-rows: 1

   * - window (um)
     - met1
     - met2
     - met3
     - met4
     - met5
   * - cone, x 1540 to 1960, y 1200 to 1290
     - 40%
     - 51%
     - 69%
     - 51%
     - 31%
   * - below it, x 1540 to 1960, y 900 to 990
     - 34%
     - 36%
     - 60%
     - 31%
     - 22%
   * - east, x 2400 to 2820, y 1200 to 1290
     - 26%
     - 32%
     - 36%
     - 15%
     - 15%
   * - west, x 300 to 720, y 1200 to 1290
     - 4%
     - 4%
     - 4%
     - 2%
     - 0%

The cone's nets run through the most crowded stretch that we measured,
with met3 close to full. A net rerouted there finds few free horizontal
tracks and climbs to met4 and met5 to get round the occupied ones.

We repeated round three's global route of its 429 nets without wires
(``5_6_repair_capture.odb``, layer adjustments at 0) and got the session's
own figures again, 0.78% usage and 2 overflows. The existing wires count as
blockages, so the resources left on met1 were 734,739 of the 1,288,003 that
the flow's first global route saw. One of the two overflowing gcells is at
(1794, 1221), next to the route of ``net49173``. With the
flow's adjustments (0.45, 0.35, 0.10) there are 5 overflows, four of them
between x = 1725 and 1828 and y = 1214 and 1339. The guides already carry
the detours. Their summed extent for ``net79496`` was 621 um in round two
and 2,153 um in round three, in step with the routed lengths. The detailed
router then started round three with 4,809 violations on those 429 nets
and stopped twice on congested guides (726 and 131 written again
unmarked), which confirms that the corridor is full.

Cause
-----

Setup does not converge because each round repairs a cone whose nets
cross the crowded middle of the logic band, and the session cannot see what
the reroute will make of the nets it changes. A changed net is sized from a
placement estimate close to its half perimeter. After the reroute the same
net comes back 1.4 to 3.4 times as long, depending on which tracks the
previous rounds left free. A round's margin of 0.15 ns covers none of this.
Every change on the cone also strips the wires of nets that were fine (a
resized load was enough for ``net79496``), so each round re-rolls the
lengths of the cone's longest nets. The worst endpoint moves between
windows 5, 6 and 0 and the slack stays near -0.2 to -0.3 ns.

The clock arrangement adds to it. The window clock gates sit near the root
of the ``core_clk`` tree, so their enables see about 2.0 ns less time than
a flop-to-flop path. The pin buffers at window 7's write pins and the SRAM
write channel are not the cause in rounds two and three.

Proposed fix
------------

For the next full pass we propose a wider setup margin in rounds two and
three, set from the loss measured here (0.28 and 0.43 ns between the
session and the extraction). This is the exact change against the
clone's ``flow/scripts/eco_repair.tcl``:

.. code-block:: diff

   --- a/flow/scripts/eco_repair.tcl
   +++ b/flow/scripts/eco_repair.tcl
   @@ -68,9 +68,11 @@
      repair_leftover_slew sky130_fd_sc_hd__buf_8 150
    }
    
   -# After the first round the routed setup slack read 0.28 ns below the session's own figure, so
   -# later rounds repair to a wider margin.
   -set setup_margin [expr {$::env(NFE_REPAIR_ROUND) == 1 ? 0.05 : 0.15}]
   +# A net that a session changes is sized from its placement estimate, but its reroute through
   +# the middle of the logic band came back 1.4 to 3.4 times its pins' span. Routed setup read
   +# 0.28 and 0.43 ns below the session's figure after the second and third rounds, so later
   +# rounds repair to 0.45 ns.
   +set setup_margin [expr {$::env(NFE_REPAIR_ROUND) == 1 ? 0.05 : 0.45}]
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    repair_timing -hold -hold_margin 0.05 -allow_setup_violations
    

The margin is only a stopgap. It asks the rounds to cover the reroute
loss, but every extra change on the cone strips more wires in the same
channel, so the loss may grow with it. The next pass must show the session
figure and the extracted figure of each round side by side to judge it.
The cause itself is the lack of free tracks where the cone runs. Two
further changes would address it, and we have not built either:

* placement with room along the cone (a partial blockage with a density
  limit over the page cache's drain and select logic, or routability-driven
  global placement, which the flow now keeps off);
* a session that sizes its changed nets from the reroute's own global
  route instead of from placement.

We tried the second in ``setup_probe_grt_estimate``. On round three's
database before its reroute we ran the routing session's global route and
then ``estimate_parasitics -global_routing -spef_file``. OpenROAD wrote no
SPEF file, and the worst setup slack read +2.583 ns, which means that the
nets that kept their wires were no longer counted properly. As it stands
that command cannot serve on a database that is mostly routed.

We do not propose timing-driven global routing for the reroute
(``-critical_nets_percentage``). The routing session reads no constraints,
and its 429 new nets use 0.78% of what is left. The detours come from
tracks that existing wires occupy, not from competition among the new
nets.

What was not run
----------------

* The proposed margin was not run. No repair round or reroute was repeated,
  so the table at the top holds the only routed figures for these rounds.
* The congestion shares count signal wires only, in the four windows
  above. Power straps, pin access and via blockage were not counted, and no
  congestion map of the whole die was made.
* The guides' summed extent counts overlapping guide boxes, so it is good
  for comparison between rounds only, not as a length.
* The session figures in the first table are those that the sessions
  logged in the clone. Our attempt to rebuild the round three session's
  view from ``5_6_repair_capture.odb`` read +0.002 ns, not +0.154 ns,
  because that database also holds the shift and capture sessions' changes
  and no net was estimated again after the SPEF was read.
* Only the slow corner in the functional mode was read. Capture has the
  same figures in the stage's own reports, and hold and the fast corner
  were not looked at.
