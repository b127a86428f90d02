Bank logic in the bank channels
===============================

The base's layout of the current RTL overflows global routing at the bank channel exits and the mouth
ends (signoff-10). These runs rebuilt that layout from the sources of commit b6b5c00 on a new machine and
tried to move each bank's write data gates and read select gates into its channel, where the
Specification's floorplan puts them. None was kept, and the flow is unchanged.

What the placement shows
------------------------

The head rebuild (eight threads) reproduced signoff-10 exactly: 75,079 synthesized cells, placed setup
+5.4 ps, nine gcell edges over after global routing, setup -39.7 ps at SS. The drivers of every bank's
write data pins (AO222x2 and AO332x2) sit at the ends of the mouth blockages, not in the channel: the
median driver of the north banks stands at y = 224 to 249 um and of the south banks at y = 111 to 130
um, and the first gates of the read select (AO32x1) stand there too. About 2,048 data nets of each
channel therefore run through its exit. Two causes keep the cells out:

* The macro placer of the stock flow, which here only reads the macros' places, draws a soft blockage
  of its default halo (10 um) round each macro, so a 20 um channel is blocked from side to side for
  global placement.
* With the halo at 2 um, detailed placement moved every cell that global placement had put in a channel
  to the nearest row outside it. The 50% partial blockage over the channel did this first, and a
  placement region over the channel did it again for every cell that was not a member of the region's
  group, up to 37 um, to the back of the macro.

Runs
----

All runs judged at global routing; bank-region-1 on seven threads, the others on eight.

==================  ==============================================  ==========  ===========  ===========  ===========
run                 change                                          placed WNS  after tree   GRT edges    GRT WNS
==================  ==============================================  ==========  ===========  ===========  ===========
head                as committed                                    +5.4 ps     --           9            -39.7 ps
bank-region-1       region per bank (data gates), halo 10 um        stopped: GPL-0303, no free rows in the region
bank-region-2       halo 2 um, region with registers, no partial    -284.4 ps   --           stopped
                    blockage (gates moved out at legalisation)
bank-region-3       as 2, regions removed before legalisation       +10.8 ps    +3.1 ps      13           -299.5 ps
write-region        as 3, read select gates left free (7 threads)   +21.4 ps    +2.5 ps      17           -203.4 ps
bank-exit-1         as 3, a buffer at each channel exit for every   +33.3 ps    +5.2 ps      39           -293.6 ps
                    net that crosses it (5,560 buffers)
bank-exit-2         as bank-exit-1, buffers outside the exit and    +5.3 ps     -37.5 ps     248          -220.9 ps
                    kept from repair
==================  ==============================================  ==========  ===========  ===========  ===========

With the gates in the channels, placement timing was as good as or better than before, but global
routing failed worse in every run. In bank-region-3 the worst path reads bank 0 (the north-west upper
row) and its read select output runs to a repair buffer that legalisation put in the east channel at y =
305.6 um, 90 um east over the macros, before turning to the collector; its net has 671 um of route guides
and 419 ps of wire. Repair's Steiner trees do not see the macros, so the shared write data nets and the
read select outputs cross from one channel to the next over the macros, where only M6 runs across, and
the first route overflowed along the north die edge between the channels (y = 353 um) and at the 0.288
um gap between the north macro rows. In bank-exit-1 repair removed 4,547 of the 5,560 exit buffers
again. Held from repair and packed outside the exits (bank-exit-2), the buffers themselves overflowed
the mouths.

What follows
------------

The cause stands: the bank data nets must pass the channel exits, and whichever side the gates stand,
the layout of the current RTL leaves global routing over. Moving the gates into the channels also needs
the trees of the shared write data and of the read select outputs to enter and leave each channel by its
mouth, which repair does not do by itself. Not tried: one driver of the shared write data for each bank
block half (a change of the RTL or of synthesis), and routing blockages on M6 over the macro rows that
steer the trees into the middle band. The base's layout of the current RTL is not closed, and release
1.0's base stays the hand-off.
