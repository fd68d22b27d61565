Repaired RTL through global routing
===================================

The repairs P1 to P8 (design review) add a 32-word data-in FIFO, a few
flags per plane, held log fields and ERASE counts in the command log, and
a 16-bit compare in the page cache's hit test. Before a full pass is
spent on them, we took the RTL of the merge ``fa42abe`` through synthesis,
placement, the tree stage and global routing in a clone, at six threads
up to the tree stage and eight for global routing (the flow pins twelve,
so these runs do not repeat a full pass bit for bit). ``e3424c0`` changed
the RTL after this run only in the decoder's erase mark (one flop per
plane).

Synthesis gave 109,200 cells against 105,563 for ``315b408`` run the same
way (3.08 to 3.12 mm2 with the SRAMs); 3,282 of them are the data-in FIFO.
After placement the design area is 3,570,129 um2 at 55% utilization.

.. code-block:: text

   placement, ideal clocks, ss        315b408   fa42abe
   core_clk setup WNS (ns)            +0.904    +0.684
   nand_clk setup WNS (ns)            +2.512    +2.167
   core_clk hold WNS at ff (ns)       +0.125    +0.133

The worst core_clk path after placement runs from the core read end's
crossing reset through the page cache's dispatch into the host engine's
copy target register, with 2.8 ns of buffers across the die. After the
tree stage (13.4 minutes) the worst setup slack was +0.087 ns, at a
clock-gate copy's enable in the host engine, and hold +0.150 ns; the
tenth pass read +0.222 and +0.150 at the same point.

Global routing (8 minutes 19 seconds for the route itself) ended with no
overflow on any layer:

.. code-block:: text

   met1   44.58%   met2   41.80%   met3   40.08%   met4   25.37%   met5   28.60%
   Total  38.58%   0 / 0 / 0 overflow, 9,803,547 um of wire, 145,765 nets

Its repair left setup at -0.049 ns on 3 endpoints (clock-gate copies'
enables in the host engine, ``RSZ-0062``) and hold at +0.111 ns, and the
antenna check found 2,747 violations before its jumpers and diodes. The
run was stopped there, before detailed routing, because a session cannot
hold a full pass and its sign-off after the repairs went in. The repair
stage's first round, which repairs setup to a 0.45 ns margin after the
detailed route, took the tenth pass from -0.679 ns to +0.366 ns, so we
read these figures as fit for a full pass. Nothing after global routing
was run on the repaired RTL.
