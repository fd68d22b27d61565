First route trial
=================

We took the placed database of place-4 (``8251190``) on through the stock
ORFS clock tree and global routing stages, with none of our own settings
after placement, to see how far the floorplan routes as it stands.

The stock tree builder took 5 minutes 39 seconds. Global routing found
every layer's capacity cut by 22 to 29% by the grid and the SRAMs:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   met1       Horizontal    1311217       1016650          22.47%
   met2       Vertical      1159776        890666          23.20%
   met3       Horizontal     860283        671809          21.91%
   met4       Vertical       577747        423774          26.65%
   met5       Horizontal     128091         90669          29.22%
   [INFO GRT-0101] Running extra iterations to remove overflow.

It then ran all 30 extra iterations without clearing the overflow,
disabled the non-default rules of the clock nets (GRT-0273) and started a
second round of 30. We stopped it there, after about 60 minutes, because
it was not converging. No overflow count, congestion map or detailed
route came out of this run.

The notes on closing that come with the sign-off command (`signoff help
closing`, section "sky130hd at size") point at the causes
that this run left untreated: the stock layer adjustments (0.2 on every
layer) instead of per-layer ones set before global routing, the placer
packing the channel mouths, and a routability-blind placement. The next
route run sets the adjustments in the flow's own global-route hook, reads
the congestion map at the first overflow, and starts from the clock trees
of our own trial stage rather than the stock ones.
