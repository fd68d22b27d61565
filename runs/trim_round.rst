Trim rounds after the antenna stage
===================================

The third repair round's sign-off (``second_repair_round.rst``, record
run at ``ca85581``) left two items open: electrical with 123 slew misses
at ss (6 at tt) and 3 SRAM read-data pins over their load, and clocks
with the same four NAND PHY clock pins over 150 ps at tt as the second
round. The causes were read net by net there. This record covers the
rounds that mend them on the same layout: the fifth full pass (RTL
``db074a7``) through its third repair round and antenna stage, whose
``5_7_antenna.odb`` was made in the clone
``/var/cache/sapote-nfe/release10`` and hard-linked into the clones of
these runs (``release11``, ``release12``).

What a trim round does
----------------------

A trim round is a repair round (``eco_repair.tcl``, one session a mode,
then the reroute) run once more on the antenna stage's finished database,
followed by an antenna stage of its own (``mk/flow.mk``, ``trim_round``).
Its round number is 4 or more, which turns on the following in the
functional session (``repair_pins.tcl``):

* The input is a renamed copy of the antenna stage's database
  (``unique_names.tcl``), and its own extraction. The 38 nets that
  ``insert_buffer`` had named like a cell were renamed first (the same
  count as the third round's final stage, on the same database), so the
  SPEF read printed no ``STA-1652`` warning, and the session counted 123
  slew and 3 load misses at ss, as sign-off had.
* Diodes farther than 30 um from every pin that stays on the driver's
  net are taken off the nets that ``repair_routed_slew`` mends, and a net
  that was slow only for such a diode is left as it is then.
* ``repair_leftover_slew`` reaches each cluster farther than 250 um from
  its root through a chain on its path.
* Output ports over the slew limit get a chain of buf_8 cells from their
  driver, one every 250 um of path, the last at the pin.
* An SRAM read-data pin over its load gets a new buf_4 at the nearest
  free place in a row beside it (``free_place_near``), which takes its
  loads, and diodes far from both come off.
* Clock pins are held to 0.21 ns at ss (0.225 in rounds 2 and 3), to
  leave room for the diodes of the antenna stage that follows.
* From the second trim round (round 5), an SRAM input on a slow routed
  net also gets a buf_4 at a free place beside it, so that the long wire
  ends on that buffer's gate, and every read-data net whose pins span
  more than 60 um is mended as if it were over its load.

Two stops on the way, both fixed in the flow: moving the old read-data
buffer to the free place, and removing diodes during the session, each
stopped the session with ``EST-0104`` (inconsistent parasitics state), so
a new buffer is inserted instead and the diodes are taken off their nets
in the session and removed just before the database is written. And the
first trim round's antenna stage stopped with a segmentation fault in
``RepairAntennas::setDiodeLoc``. The database held diodes
``ANTENNA_1`` to ``ANTENNA_7179`` with no gap before the removals, which
points to a new diode being named after the count: after 55 removals
that name was taken, and the cell could not be made (read from the names
and the stack, not from the tool's source). The
renaming step after each trim round now numbers the diodes without gaps
(7,124 diodes, 55 renumbered), and the antenna stage then ran clean.

First trim round
----------------

In ``/var/cache/sapote-nfe/release11``: the mode sessions and the reroute
at ``748868f`` (four threads), the renaming after them and the antenna
stage at ``688eb41`` (eight threads).

.. code-block:: text

   Before repair in func
   func     slow      0.154     0.338        0     123       3       0
   func     fast      4.374     0.052        0       0       0       0
   SRAM read data buffers added: 3
   Clock pins over 0.210 ns at the slow corner: 125 on 14 leaf nets; 8 drivers resized, 6 buffers added
   Nets over the slew limit on the routed database: 39; 11 given buffer chains (38 buffers), 0 drivers resized, 28 left
   scan_out[5]: driver 2423 um away, 10 buffers
   scan_out[6]: driver 1537 um away, 7 buffers
   Diodes removed far from the pins they no longer serve: 55
   Repair in func: 91 new or resized cells, 175 nets to reroute

Later commits change two things in these steps: diodes come off a net
after its buffers instead of before (the order that stopped the second
round's first attempt, so no net of this round both took a chain and lost
diodes), and the second round's SRAM steps, which this round's report
did not reach (its slew list held no SRAM pin). The renaming after the
reroute was made by hand with the script of ``688eb41``, as that commit's
rule makes it.

The clock pins over 0.21 ns included the NAND PHY port registers' delay
net (``nand_clk_port_delay74531_net``, clkdlybuf4s15_1 to _2); six leaves
behind window clock gates (sdlclkp_4, which has no larger size) got a
clkbuf_8 for their ten loads. The shift and capture sessions changed
nothing. The reroute routed 175 nets in 15.2 minutes to 0 violations and
left 1 antenna net; the antenna stage made two rounds (19 diodes on 5
nets, then 22 on 2) to 0 antenna nets in 16.1 minutes. Its own
extraction of ``5_9_antenna``:

.. code-block:: text

   mode     corner  setup_ns   hold_ns setup_ep    slew     cap
   func     slow      0.245     0.336        0       1       0
   func     fast      4.312     0.053        0       0       0
   shift    slow      5.086     0.336        0       1       0
   capture  slow      0.245     0.282        0       1       0
   clock pins at slow: worst 0.2096 ns; 172 over 0.200, 0 over 0.210

The one slew miss is window 1's SRAM ``addr0[6]`` at 0.61 ns. A buf_16
765 um away drives it, and 55 diodes stand beside the pin, 22 of them
from this antenna stage: the net ends on the macro's
0.06 um2 input gate, so each round added diodes there, and their load
made the slew. The second trim round gives such a pin a buffer beside it.

Sign-off of the first trim round
--------------------------------

``make signoff`` in ``/var/cache/sapote-nfe/release11`` at ``3a3d861``
(the final stage from ``5_9_antenna``, then the record run and our own
scripts). The record run ended ``SIGNOFF OPEN sapote_nfe (not signed
off): 27 passed; open: electrical``: clocks now pass 27 of 27 (clock-pin
slew at tt on every pin, the four NAND PHY pins included), setup +0.241
ns and hold +0.057 ns with 60 of 60 slack items, power 121.871 mW, cell
area 1,311,970 um2. Electrical passes at tt and ff and misses at ss in
each mode on two pins:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 1 pins over; worst .../g_window[1].u_window/u_sram/u_macro/addr0[6] 0.6134 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst .../g_window[6].u_window/u_sram/u_macro/dout1[25] 28.23 fF (at most 27.56)

The slew miss is the one that the flow's extraction showed. The load miss
is not: by the flow's extraction that pin was under its limit, so the
trim round did not see it. Its net spans about 90 um, like the three read
data nets that the round mended. Clock figures (our own script) on this
layout: core_clk 4.939 and 1.856 ns, nand_clk 4.997 and 2.221 ns at ss;
1.907 and 0.762, 1.878 and 0.846 ns at ff; tree slew 0.440 ns. The run
with the release bars was stopped after its start.

Second trim round
-----------------

In ``/var/cache/sapote-nfe/release12``, on hard links to the first trim
round's results, at ``3677457`` (four threads). Two changes from the first
trim round's sign-off: an SRAM input on a slow routed net gets a buffer
at a free place beside it, and, from this round on, a read-data net whose
pins span more than 60 um gets the buffer beside its pin as if it were
over its load. Two attempts stopped first. One stopped with ``EST-0104``
after the diodes of window 1's ``addr0[6]`` net came off before the chain
went in; a trial session on this round's input showed that the estimator
stops when a net loses its diodes and then takes a buffer, and accepts
the other order, so the diodes now come off after the buffers
(``5459dc5``). The other was stopped by hand to add the 60 um rule.

.. code-block:: text

   Before repair in func
   func     slow      0.245     0.336        0       1       0       0
   SRAM read data buffers added: 78
   Clock pins over 0.210 ns at the slow corner: 0 on 0 leaf nets; 0 drivers resized, 0 buffers added
   u_core.u_page_cache/g_window[1].u_window/u_sram/u_macro/addr0[6]: no free place within reach
   Nets over the slew limit on the routed database: 1; 1 given buffer chains (8 buffers), 0 drivers resized, 0 left
   Diodes removed far from the pins they no longer serve: 105
   Repair in func: 91 new or resized cells, 177 nets to reroute
   func     slow      0.380     0.336        0       0       0       0

The pin ``addr0[6]`` lies on the macro's west edge at the core's edge,
where no row stands within 40 um, so its net got a chain of eight buf_8
cells round the SRAM and its 55 diodes came off, but no buffer beside
the pin. The reroute routed 177 nets in 13.1 minutes to 0 violations,
with 1 antenna net; the antenna stage made two rounds (3 diodes on 3
nets, then 1 on 1) to 0 antenna nets in 25.3 minutes. Its own
extraction of ``5_11_antenna``:

.. code-block:: text

   mode     corner  setup_ns   hold_ns setup_ep    slew     cap
   func     slow      0.239     0.337        0       0       0
   func     fast      4.310     0.053        0       0       0
   shift    slow      5.086     0.337        0       0       0
   capture  slow      0.239     0.283        0       0       0
   clock pins at slow: worst 0.2096 ns; 0 over 0.210

Sign-off of the second trim round
---------------------------------

``make signoff`` in ``/var/cache/sapote-nfe/release12`` at ``808f3d4``,
from the final stage on (``5_11_antenna`` copied to the fill stage's
place, renamed, final report and GDS). A first attempt of it stopped when
the disk filled with earlier clones' results; they were removed and the
whole ``make signoff`` was started again from the final stage. The record
run ended:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 1869 s
   PASS  slack        60 of 60 items passed, 1871 s
   PASS  clocks       27 of 27 items passed, 2342 s
   PASS  rtl          7 of 7 items passed, 2561 s
   PASS  routing      5 of 5 items passed, 2600 s
   SIGNOFF PASS sapote_nfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures (``runs/signoff.csv``): setup +0.236 ns, hold +0.056 ns,
power 121.884 mW, cell area 1,312,480 um2, wire length 6,753,820 um; IR
drop 0.31% on both rails. ``lock`` is not applicable in that clone, which
has no lock folder beside it; the lock check runs in CI.

Our own scripts in the same run: routed check, scan shift (8 chains,
2,882 shift cycles), the four-state reset check, pulses in RTL and on the
netlist, root gate checks, floorplan check, hand-off views and every
failing case pass. Clock figures fail: core_clk 4.939 and 1.856 ns,
nand_clk 4.996 and 2.220 ns at ss; 1.907 and 0.762, 1.878 and 0.846 ns at
ff; tree slew 0.440 ns. Idle power fails: 6.958 mW idle against 48.200 mW
under the workload, 14.4% (limit 14%), with the clock trees' roots and
free branches at 4.801 mW and the 454 every-edge free-branch registers
at 1.519 mW, so ``make signoff`` ended ``SIGNOFF-ALL FAIL: clock_figures
idle_power``.

The run with the release bars followed in the same ``make signoff`` and
ended ``SIGNOFF FAIL sapote_nfe (not signed off): 28 passed; failed:
mutants``. Its mutant check counts the design's own bench alone and
caught 25 of 30 (83.3%, at least 85%; 1 proved equivalent, 1 set aside).
Survivors named: ``nfe_wake.sv:38`` (``hold_count[3]`` inverted),
``nfe_busy_timer.sv:19`` (a plane timer's reset stuck at 1),
``nfe_crossing_reset.sv:41`` (``crossing_reset`` stuck at 0),
``nfe_sync.sv:23`` (a stage index bit inverted). Its record item passed
19 of 19. CI (``.ci/run`` with an empty HOME) passed 13 of 13 in a clean
clone of ``3ea8616`` beside it.
