Scan links and hold repair after the clock tree
===============================================

Route-5 added 9,804 hold buffers in the tree stage, and its global route still overflowed on 22 gcell
edges. Runs route-8 to route-11 started from route-5's placement (commit e008c00 RTL) and changed only
the tree and global-route stages; route-12 ran the whole flow again from synthesis.

Cause
-----

A script run on route-5's placement built the tree as the flow does, hooked the SRAM clocks on, read the
constraints again and listed every endpoint with less than the 15 ps hold margin at the fast corner, before
any repair:

==================================  ==========  ===========
endpoint                            count       worst (ps)
==================================  ==========  ===========
scan input (SI) from a scan flop    5,158       -19.5
data input from a port              1,720       -31.7
SRAM write data and address         about 200   -11.9
==================================  ==========  ===========

Of the 5,160 scan links, 5,087 joined flops on different leaves of the clock tree, and the 71 that shared
a leaf all had 10 ps or more. The chains are stitched by place after the first global placement, before
the tree exists, so that neighbours in a chain seldom share a leaf and the leaves' skew lands on the link.
The port inputs need about 30 ps each: their minimum input delay is zero at the registers' mean clock
arrival, which the specification fixes.

Fixes
-----

- ``flow/scan_restitch.tcl``, sourced in the tree stage before repair: each chain keeps its flops (so
  the chains stay balanced and synchronizer pairs stay together), and is ordered again leaf by leaf,
  entering each leaf at the flop nearest to where the chain stands. The next leaf is chosen by distance
  plus 10 um for each picosecond by which its fast-corner arrival comes later than the present leaf's,
  less a guard of 8 ps. On route-5's placement the links under the margin fell from 5,158 to 1,337 with
  distance alone and to 978 with the arrival cost, for 58 mm of links against 48 mm.
- Lockup latches: the stitch compared the timer's instance names with the database's, which escape the
  hierarchy separators, so no chain ever got a lockup latch where it passed between core_clk and
  cfg_clk. Both scripts now compare database names; the restitched chains have 6 to 12 latches.
- Hold repair in the tree stage may use the kit's delay cells (HB*xp67), which the platform bars with all
  cells of fractional drive. Given to setup repair as well (route-9), they were used as buffers on long
  nets and setup ended 24 ps short, so setup repair runs first without them.
- Hold margin 10 ps in place of 15 (route-12).

Results
-------

Hold buffers are those that the tree stage and the global-route stage each report (RSZ-0032). Timing
is from ``flow/stage_timing.tcl`` (route-12 with the constraints read after the wire estimate, commit
33f5ff8).

==========  ==========================================  ===========  ===========  ==========  ===========
run         change                                      hold bufs    hold bufs    overflow    cells at
                                                        tree         global rt.   (edges)     global rt.
==========  ==========================================  ===========  ===========  ==========  ===========
route-5     (before)                                    9,804        not read     22          109,001
route-8     restitch by distance                        4,094        2,545        1
route-9     delay cells for all tree-stage repair       2,778        stopped
route-10    delay cells for hold only                   3,297        2,846        22
route-11    restitch with arrival cost                  3,189        3,398        15          100,422
route-12    all of the above from synthesis, margin 10  2,285        4,871        1           100,421
==========  ==========================================  ===========  ===========  ==========  ===========

Route-12 gave -40.0 ps setup at SS and -11.5 ps hold at FF at global routing (the hold misses on
``scan_in`` inputs), with one gcell edge one track over its reserve.

What this did not settle
------------------------

The global-route stage repairs hold again with the routed clock wires, and there it added more buffers
than the tree stage saved (route-11, route-12): the leaves' arrivals move by some picoseconds once the
clock nets are routed, and the links between leaves are the ones that move. Overflow between runs moved
between 1 and 22 edges with changes that did not touch the placement, so a single edge is within the
spread of the router and not a result of these fixes. Route-12 also carried a bank write-data change
that placement-rtl-18 had already found slower; it missed by 68.7 ps at placement on that path and was
reverted (commit ba8b4a8).
