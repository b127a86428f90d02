Bank write path, west port strip and the last overflow
======================================================

After the scan restitch (runs/scan-restitch-and-hold.rst), the worst paths of every run went from the
collector's RA and WB registers through the write-back arbitration into the SRAM write data (wd_in),
and global routing ended one or two gcell edges over the reserve. Runs route-13 to route-16 and
freeze-1 ran the whole flow from synthesis unless said otherwise.

Runs
----

==========  ===============================================  ==========  ==========  ==========  ==========
run         change                                           placed      GRT WNS     GRT hold    overflow
                                                             WNS (ps)    SS (ps)     FF (ps)     (edges)
==========  ===============================================  ==========  ==========  ==========  ==========
route-12    bank write data chosen without the lookup        -68.7       -40.0       -11.5       1
route-13    that reverted; banks read and their rows         -124.7      -82.1       +7.1        1
            registered at IS (commit 1dbdc89)
route-14    load beat buffer out of the west port strip      +17.2       -44.3       +8.6        48
route-15    west port strip beside the middle band only,     -39.8       -65.9       +9.8        1
            load beat buffer back in it
route-15d   route-15's tree, hold margin 0 after global      (same)      not read    not read    1
            routing
route-16    route-15's tree, no M4 and M5 reserve            (same)      -40.5       +0.9        0
freeze-1    frozen RTL (65fa899), outline of route-15,       +28.7
            placement only
==========  ===============================================  ==========  ==========  ==========  ==========

Causes
------

Route-13's 935 failing endpoints at global routing were 740 paths from ``ra_bank_read`` into the write
data of the 16 bank SRAMs. The path cells were traced to their places: the arbitration logic stood at
(70, 175) um, the select went to (24, 40 to 56) um in the south-west corner and back to (164, 235) um
beside bank 1, behind a chain of 12 inverting repeaters. The cells in the south-west corner select
the load beat buffer's data, whose registers the floorplan had put into the west port strip, which then
ran down the whole west edge beside the south bank block.

Left to placement (route-14), the load beat buffer moved into the middle band, placed setup met
(+17.2 ps), and the band above the south bank channels overflowed on 48 edges, 43 of them horizontal.
With the west port strip limited to the height of the middle band (route-15), the buffer is near the
ld_ pins and the arbitration, and two endpoints missed at placement.

Every run from route-12 on ended its first global route without overflow. The edges over the reserve
came from the incremental routes of the repair's buffers, one or two horizontal edges in the middle
band, one track over. A full second route of the repaired netlist overflowed on 111 edges (tried on
route-15, not kept). The repair after global routing added 2,145 hold buffers with a 10 ps margin,
1,708 with 5 and 1,698 with 0, so most of them mend real misses once the clock nets are routed, and the
margin was left at 0 there. Removing the M4 and M5 reserves gave route-16 a route without overflow.

Not checked
-----------

The write-back arbitration still decides in the cycle of the bank write, and its select and data travel
to all eight banks; the path is the first that the routed database must close. Route-15's detailed
routing was started from the database with one edge over the reserve (route-15d), as a trial of the
router; it is not a sign-off database.
