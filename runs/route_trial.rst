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

Second route trial
==================

The second trial took the stitched placement of ``b77c102`` (scan chains in,
own clock trunks, RTL of ``5403bc7``) through our own clock tree stage and
into global routing with the per-layer adjustments set in the flow's
global-route hook (0.45 on met1, 0.35 on met2, 0.10 on met3 to met5). The
clock tree stage ended with setup at +0.004 ns and hold at +0.150 ns
(hold margin included) at the slow corner with placement parasitics.

Global routing again ran 30 extra iterations without clearing its overflow,
then disabled the clock nets' non-default rules and started another 30,
where we stopped it. The congestion reports did not shrink between the
5th and the 25th iteration. A quick run with three extra iterations and
``-allow_congestion`` on the placed database gave the totals:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            674806        284978           42.23%             8 /  1 / 25615
   met2            714070        271428           38.01%             1 / 10 / 20855
   met3            763039        254107           33.30%             9 /  1 / 14916
   met4            488475        117180           23.99%             1 /  7 / 12574
   met5             90669         18362           20.25%             2 /  1 / 1270
   Total          2731059        946055           34.64%            21 / 20 / 75230

Usage over the whole block is only 35%, so the shortage is local. Of the
first 20,000 overflowed cells in the report, 27,702 units of overflow lie
over the SRAMs, in cells with no capacity at all: the macros obstruct met1
and met2 completely and met3 and met4 almost completely (97% of their
area), so only met5 crosses them, and only east to west. Most of the rest
lies in the channels between SRAM columns and at their mouths.

A map of the placed cells by module showed why so much crosses the array.
The injector (27,000 cells, 0.19 mm2) was spread over the south band, the
horizontal channel between the first two SRAM rows, the vertical channels
and the east strip, and its own nets make up a third of the nets named in
the overflowed cells. The host engine (another 0.19 mm2) straddled the
east strip and the centre slot.

We tried regions for the injector (the south band under the last column
and the lower east strip) and the host engine (the upper east strip). With
the regions in, the placer's first pass still left part of the injector in
the horizontal channel, and the repair step after placement slowed down
and added 3.4% of area in buffers (1.2% without), so the regions were left
out of the first full pass.

The first full pass therefore routes with the overflow that global routing
leaves after ten extra iterations (``-allow_congestion``) and bounds
detailed routing at eight iterations. Its violations are open items. The
floorplan itself, three SRAM columns whose channels carry every vertical
wire between the rows, is what the next pass has to change.

As a pointer for the next pass, the same quick global route on a placement
with 200 um channels between the SRAM columns (100 um before, the strips
narrowed to match) gave 59,866 units of overflow against 75,230, with met5
overflow up from 1,270 to 8,395. Wider channels alone do not clear it.
