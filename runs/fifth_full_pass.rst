Fifth full pass
===============

The fifth full pass lays out the RTL of this release's main line: the
program path's review fixes L1 to L8 and the idle-power bank gates (I1),
with the tree stage's slew step and the repair stage at a 0.45 ns setup
margin. It ran in a fresh clone under ``/var/cache/sapote-nfe/release8``
with twelve threads (``FLOW_CORES=12``). Synthesis, floorplan and placement
came from an earlier ``make finish`` of commit ``ce3546e`` in another clone,
whose RTL, constraints and flow up to placement equal this pass's; its
tree stage had stopped (see below) and everything from the tree stage on
was run again here.

The clone was at ``6ee0261`` from the tree stage on and was brought forward
to ``07e7d2a`` before the repair stage's first reroute was run again (see
below). Only the repair stage's routing session changed between the two.

Tree stage
----------

The first attempt of the tree stage, in the earlier clone, stopped in the
port-register step:

.. code-block:: text

   Port registers of core_clk, round 1: mean 4.046 ns, 24 early and 32 late groups, 35 delay cells, 24 steps
   [ERROR EST-0104] inconsistent parasitics state
   Error: cts.tcl, 6 EST-0104

The same steps passed in a top-level session on the same placement, and
gave other figures (latest ``nand_clk`` sink 4.785 ns there, 4.866 ns in
the stage). The flow sources the tree stage inside a procedure, so the
stage's ``unset pin_locations`` after the load-enable gates were copied
and moved cleared a local name, and the procedures kept the locations they
had cached for the gates before the move. Every later step then placed
buffers from stale pin locations. Cleared as ``::pin_locations``, the stage
ran to its end with the top-level figures. The fourth pass's tree was built
with the same stale cache, and the trials of the tree stage (``make
cts-trial``) run at top level, where the cache was cleared, so trials and
the flow have differed since the gate copies came in.

