Placement setup of signoff-5 and signoff-6
=========================================

Placed setup at SS was -71.4 ps in signoff-5 (build b5) and -110.2 ps in signoff-6 (build b7), for a
change of 0.288 um in the macro rows. Both placed databases were timed again in the router's timer on
placement estimates with the flow's constraints, and the worst paths of each were read cell by cell
with their places.

What moved
----------

In both, the worst paths start at ``u_collector/wb_vector`` and end at a bank copy's write data pin.
wb_vector is the valid bit of the pipe's write-back stage. It gates the pipe write of every bank, and
the side write channels (multiply-add results and load beats) take the bank write ports that the pipe
leaves, so about 20 levels of arbitration and select logic follow it (about 400 ps at SS) before the
side channel's data select. The select's output, one net for each data bit, then fans out to the
write muxes of all sixteen bank copies, north and south.

Up to the data select, both placements agree: wb_vector at (67, 180) and (70, 184) um, the
arbitration at about (75, 170), the select at (52, 112) and (52, 116). The net that it drives differs.
For ``bank[3].u_bank/u_copy0/u_macro/wd_in[232]``:

========================================  =======================  =========================
                                          signoff-5                signoff-6
========================================  =======================  =========================
side data bit 232 driven at               (62, 127)                (67, 126)
write mux of bank 3, copy 0, bit 232      (155, 228)               (197, 248)
repair's tree from the driver to it       up the west half to      up the west half, across
                                          (80, 226), then east     the north edge to the
                                                                   north-east corner
                                                                   (220, 324), back to (197,
                                                                   248), then west
arrival at the macro pin                  821 ps                   939 ps
slack                                     +8.3 ps                  -110.2 ps
========================================  =======================  =========================

The net has sixteen loads spread over the whole block: the write muxes of the north banks lie mostly
in the middle band below the bank block, but some of the top row's lie at the north edge (for this bit,
at (70, 323), (85, 324) and (227, 332) in signoff-6). Repair builds the net's tree anew on every
placement, and a small move of these loads changes its topology. In signoff-6 it reached the north-east
muxes first and came back to bank 3 from there, 45 um further for the mux and 118 ps later at the pin.
The swing goes the other way for other banks: signoff-5's worst endpoint,
``bank[1].u_bank/u_copy1/u_macro/wd_in[212]`` at -71.4 ps, read -34.8 ps in signoff-6. Which bank the
tree reaches last decides the worst path, and that changes from one placement to the next.
The layout picture by unit (runs/images/svu_units.png) shows the other half of the cause: the
write-back queue and the load data, which feed the side channels, are placed in the west half of the
middle band, so every side data bit starts 60 to 70 um west of the centre.

Fix
---

The structure that lets the path swing is one driver for each bit, placed where the placer pulls it,
with a tree that repair builds freely to sixteen loads across the block. The drivers of every net that
reaches the write muxes of eight or more bank copies (768 nets: the pipe result and the two side
channels, 256 bits each) are now held in a region at the centre of the middle band
(flow/bank_write_region.tcl, 49 um2 of cells in a square of 12.8 um at 30% density), from which each
bank copy is about equally far.

Two layouts were built from the same sources and flow to global routing on four threads each, one
without the region (region-1, build b8) and one with it (region-2, build b9); both had the scan link
buffers of the same commit, and neither had the padding of the write muxes:

=====================================  =============  =============
                                       region-1       region-2
=====================================  =============  =============
placed setup at SS (estimated)         -44.7 ps       +30.2 ps
worst placed path                      permute index  none misses
                                       from a slot
after the tree, setup at SS            -50.2 ps       -24.6 ps
after global routing, setup at SS      -14.9 ps       -12.0 ps
after global routing, hold at FF       +3.9 ps        +7.5 ps
gcell edges over their reserve         5              8
cells after global routing             99,668         99,843
=====================================  =============  =============

With the region the write data paths left the worst placed paths. Global routing overflowed in both,
by one track on each edge: in region-1 at the ends of the south mouth blockages (y = 126 to 132 um),
in region-2 around the predicate macros and the north mouth ends (y = 207 to 233 um), the bands where
the bank write muxes gather.

A whole run that followed (region-3, build svu) added a site of padding on each side of every write
mux, to spread those clusters. It placed at +10.5 ps, reached +1.1 ps after the tree and -18.2 ps after
global routing (hold -0.6 ps at FF), with 29 gcell edges over at the first global route and 7 at the
last, all at the ends of the north mouth blockages (y = 228 to 230 um). Detailed routing then left
6,240 violations after 5 iterations and 2,794 after 10, where signoff-6 had left 1,055 and 422, most
of them shorts and spacing faults at the three mouth ends around (80 to 100, 220 to 240), (160 to
180, 220 to 240) and (160 to 180, 120 to 140) um. The write data buses now leave one square at the
centre for all four mux clusters, so each cluster takes all 768 of them from the same side, and the
run was stopped in its 13th iteration (2,413 violations). The region and the padding were taken out
again: they made placement better and routing worse, and the sign-off run (signoff-7) was made without them.

The cause of the swing stands as read above, and the fix is not made. A fix that keeps the routing
must leave the write data where the muxes can take it without crossing at the mouths, for example one
driver for each bank block half rather than one square for the block.

Not done: a second placement with the region and a small change of the floorplan, which would show
whether the placement is now stable rather than only better.
