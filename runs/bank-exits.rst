Bank logic in the channels, fed through the channel exits
==========================================================

The base's layout of the current RTL overflowed global routing at the bank channel exits and the mouth
ends (signoff-10, runs/bank-channels.rst). Each channel exit carried about 2,048 nets: the write data
of both banks' four copies (1,024) and their read data (1,024), because synthesis merged each bank's
write data muxes and copy select into the logic around them and placement put those gates at the mouth
ends. These runs changed how the bank logic is built and placed. All were built from the sources of
commit 8b70365 or later with the same RTL, on seven or eight threads, and judged at global routing;
the last four were routed and repaired as well.

Cause and fix
-------------

Synthesis now keeps each bank (``svu_vrf_bank``) a module of its own, built in place with the whole
design's timing. Its write data muxes then take the three shared write buses (pipe result and two side
channels, 768 nets with loads in every bank), and its copy select gives one 256-bit read bus. With the
channels opened to the bank logic (the flow's macro placer had closed them with its default 10 um halo,
and a partial blockage held them half empty), the muxes stand beside the pins they drive, and the exit
carries the shared buses and the read data instead of every copy's pins. The guides that cross the
north-west exit (y = 259.8 um, x 50 to 105 um) fell from 1,959 nets in the head rebuild to 1,367 with
the modules kept and 1,701 in bank-hier-12, where the copy select is left to placement.

The shared buses then need a topology that branches in the middle band. Each net has loads in all four
channels, and its Steiner tree joined the two channels of a bank block along the block's lower edge or
over the macros, where only M6 runs across (bank-hier-1, -4, -7). The fix gives every net that reaches
more than one channel one buffer beyond each channel's mouth (3,144 buffers, kept from repair), placed
in an 8 um band at the mouth's far end, and holds the drivers of those nets in a strip between the
mouths at 15% density (786 cells). Placed as a square at 30%, the drivers' pins overflowed the routing
around them (bank-hier-8).

Runs
----

"first" and "edges" are the gcell edges over capacity after the first route and after the stage's
repair; "over 115%" counts tracks in gcells that ask for more than 115% of what routing can fill.

==============  ================================================  =======  =========  =========  ======  ======  ==========
run             change                                            placed   GRT WNS    hold FF    first   edges   over 115%
==============  ================================================  =======  =========  =========  ======  ======  ==========
head rebuild    as signoff-10                                     +5.4     -39.7      --         36      9       41,619
bank-hier-1     banks kept as modules, a region per bank in its   +28.3    -208.1     +7.1       15      13      34,791
                channel segment
bank-hier-2     banks kept, channels open, no region              +37.9    -129.0     -2.4       3       1       33,826
bank-hier-3     as 2, muxes in a 24 um zone at each channel's     +37.9    -147.2     +6.8       63      116     47,340
                exit end
bank-hier-4     as 3, shared-bus drivers in a square at the       +43.6    -47.8      +7.8       6       2       19,912
                middle band's centre (30%)
bank-hier-5     as 4, the square at the core's centre             +56.0    -71.0      +8.4       17      17      23,787
bank-hier-6     muxes at the exit end of their own copies,        +56.7    -113.5     +8.9       8       4       35,889
                square at the core's centre
bank-hier-7     as 4, mux zones 8 um into the middle band         +49.5    -28.9      +8.7       6       1       15,926
bank-hier-8     as 4, a buffer beyond each mouth for every        +46.2    +18.3      +9.1       11      9       --
                shared net
bank-hier-9     as 8, drivers in a strip at 15%                   +37.7    +21.5      +8.2       1       1       4,488
bank-hier-10    as 9, copy select held in the channel above the   +47.6    -117.6     +8.6       1       100     21,977
                mux zone
==============  ================================================  =======  =========  =========  ======  ======  ==========

Bank-hier-9 went into the flow as commit 20bc76c. Its rebuild from that commit (bank-hier-11, the
drivers found by a slightly different rule, 786 against 804) read -0.3 ps and four edges at global
routing, and detailed routing left 62 violations after 24 iterations. The repair of the routed database
left 48 markers and read -126.2 ps at SS: the worst paths ended at the write data pins of the outer bank
row, through a mux in the exit-end zone (an AO332x1 of 203 ps and 86 ps of wire to the pin) and an
exit buffer of 110 ps.

==============  ================================================  =======  =========  ======  ==========  ==========  ===========
run             change                                            GRT WNS  edges      routed  markers     setup SS    hold FF
==============  ================================================  =======  =========  ======  ==========  ==========  ===========
bank-hier-11    as committed in 20bc76c                           -0.3     4          62      48          -126.2      +6.5
bank-hier-12    muxes anywhere in their own channel               +23.0    4          0       0           +22.0       +10.3
bank-hier-14    as 12, row gaps closed, north exit band below     +18.9    12         8       8           +25.3       +10.2
                the predicates, BUFx8 exit buffers
bank-hier-13    as 11, row gaps closed, north exit band below     +1.8     7          --      --          --          --
                the predicates
bank-hier-15    as 14, copy select in the channel, band 10 um     +6.0     10         --      --          --          --
                below the predicates
bank-hier-16    as 14 without the band move, copy select in the   +6.2     4          20      13          +17.8       +10.1
                channel
bank-hier-17    as 12, row gaps closed                            +14.8    1          11      11          +12.0       +10.1
bank-hier-18    as 17, the closed gaps held 1 um from the         +19.6    4          --      --          --          --
                channel edges
bank-hier-19    as 12, the bank registers held in the channel     +12.9    0          243     54          +24.9       +7.0
==============  ================================================  =======  =========  ======  ==========  ==========  ===========

"routed" counts the router's violations after its last iteration and "markers" those left by the
repair of the routed database. Bank-hier-15 was stopped in detailed routing and bank-hier-18 after global
routing. Bank-hier-12 went into the flow (commit bd6ae4e). The setup and hold figures after the repair
come from the repair's own extraction, not sign-off's.

Timed on the extraction of ``make rc-timing``, bank-hier-12 read hold -53.6 ps at FF into the bank
macros' address pins, against +10.3 ps on the repair's extraction. The SPEF named the banks' nets with
the plain '/' by which linking had joined them to the bank's name, and timing on the flat layout found
none of the 28,456 (STA-1650 for each) and timed them without wires. The flow now escapes that divider
before the floorplan (commit feed3c8), as synthesis does when it flattens; the layout stayed the same to
the last figure through global routing. Bank-hier-19 was built to bring a leaf buffer of the clock tree
near every bank macro, whose clock buffers took their clock from leaf buffers up to 163 um away in
bank-hier-12 (85 um in bank-hier-19). Global routing then had no edge over, but detailed routing left
243 violations and the mend 54 markers at the west edge of the south-east channel, so the registers
were left to placement again (commit 65f9398).

What stays open
---------------

Every placement of this kind leaves between one and twelve gcell edges one or two tracks over at global
routing, at places that move from run to run: the corners where a channel exit meets its macros, the
0.288 um gaps between two macro rows (two of bank-hier-12's four), the lower corner of the predicate
pair, and columns inside a channel where an M5 power strap pair runs (capacity 22 against 35). Closing
the row gaps to routing below M5 removed those edges (bank-hier-17), but the obstructions, drawn to the
channel edge, left spacing markers against the lowest macro pins: all 8 of bank-hier-14's markers, 8 of
bank-hier-16's 13 and all 11 of bank-hier-17's. Held 1 um from the channel edges, they left the edges
over at the gaps' channel ends (bank-hier-18). Holding the copy select in the channel cut the guides
across the exit by a third (1,181 against 1,701) without lowering the overflow (bank-hier-16). Not
tried: fewer M5 straps in the channels, which would need the IR-drop analysis again, and a placement
of the bank registers in the channels that routes clean.
