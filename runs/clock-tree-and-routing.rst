Clock tree and global routing of the base revision
==================================================

Runs route-1 to route-7 took the placed base revision through the clock tree and global routing. The
stages are make targets (``cts``, ``grt``, ``route``, ``final``, ``gds``), each restarted by the content of
its own scripts and of ``flow/route.mk``. No run reached detailed routing: the global route of every run
ended with some overflow, and the ``grt`` target stops on any. The RTL changed twice during these runs,
and each run synthesized the RTL as it stood:

========  ==========================================  ===================  =================
runs      RTL                                         netlist SHA-256      synthesized cells
========  ==========================================  ===================  =================
route-1   between a589910 and 1cb6f47, uncommitted    58b24dd2806e...      72,035
route-2   1cb6f47                                     62567040131f...      70,963
route-3   1cb6f47                                     62567040131f...      70,963
route-4   1cb6f47                                     62567040131f...      70,963
route-5   e008c00                                     9722da7a2865...      72,106
route-6   e008c00                                     9722da7a2865...      72,106
route-7   e008c00                                     9722da7a2865...      72,106
========  ==========================================  ===================  =================

Commit 1cb6f47 changed the bank write-data steering and missed by 176 ps at placement (Bank write-data
steering, in this folder). e008c00 restored the steering, and route-5 and route-6 are the runs that count.

Results
-------

Timing is from ``flow/stage_timing.tcl`` on the saved database of the stage, at the slow (SS) and fast
(FF) corners, with wires estimated from the placement, the clock wires on M5, 5% derates and the
uncertainties of the flow's constraints. Overflow is the router's own count after the repairs of the
global-route stage.

==========  =====================  ========  ========  =========  ========  ========  =========
run         stage                  WNS SS    TNS SS    hold SS    hold FF   cells     util. %
==========  =====================  ========  ========  =========  ========  ========  =========
route-5     placement              +20.3     0         +18.5                92,806    44.5
route-5     clock tree             +1.8      0         +27.4      +14.8     103,996   45.6
route-5     global route           -38.8     -1.85     +32.6      +14.8     109,001   46.2
route-6     clock tree             +2.9      0         +26.4      +8.9      111,521   46.4
==========  =====================  ========  ========  =========  ========  ========  =========

Times are in ps, TNS in ns. The placement row has ideal clocks, as the placement check times it, and the
global-route row has wires estimated from the global route, after the stage's repairs, with 22 tracks of
overflow left. That stage's database is the one saved in build/svu (route-5's settings run again after
route-6, with 100 rounds). In the table of runs the hold column of the route runs is at FF, and route-4
and route-6 give the timing of their clock tree stage. route-1 reached -36.3 ps at SS and -2.3 ps of hold
at FF with wires estimated from its global route.

Clock tree
----------

The tree is built for core_clk alone, with cfg_clk behind its clock gate as one of the gated branches,
and the builder balances every gated branch against the free ones. The clock wires are estimated with
M5's resistance (19 ohm/um, against the platform's 51), skew is bounded at 25 ps and the tree is built of
LVT buffers. Timing repair runs in the tree's hook, after the constraints are read again, because the
port budgets count from the registers' mean clock arrival, which exists only once the tree does. Repair
keeps 15 ps of hold in hand at FF. With 10, the L2 input registers ended 2.3 ps short in route-1.

The 18 SRAM clock pins leave the clock net before the tree and join it after. The registers nearest to
the north banks are all behind clock gates, and the nearest free leaf is 90 to 145 um away, so each SRAM
gets a leaf buffer of its own, fed from the net above the nearest free leaf buffer:

- route-1 put that buffer at the SRAM's clock pin. The SRAM of bank 0 was clocked 19 ps after the
  registers that feed it at SS, and hold repair added 629 buffers.
- route-3 put it beside the leaf buffer, to drive the wire to the macro. The pin of bank 0 then saw
  338 ps of slew and 149 ps of wire delay, 10,479 endpoints missed hold, the worst by 75.5 ps at the
  SRAM inputs of bank 0, and repair added 20,787 buffers.
- route-4 and route-5 put it at the pin again. The SRAM's clock pin takes 25 fF, and at FF the SRAM of
  bank 0 was clocked 68 ps after the gated write-back queue registers that feed it (route-4)::

      u_mac_wbq/entry[2].data_q[100]$_DFF_P_/CLK     194.7  (behind the queue's clock gate)
      clkbuf_5_3__f_core_clk/Y                        201.2
      sram_clock_buffer_0/Y (BUFx6f, 25.5 fF)         260.2
      bank[0].u_bank/u_copy0/u_macro/clk              263.1
      library hold time                                50.0

  Hold repair added 9,804 buffers after the tree of route-5 and 3,925 more at the global route.
- route-6 made that buffer a BUFx16f. The tree then left 8,830 hold misses in place of 6,870, and
  repair added 17,571 buffers, so the buffer has the leaf's size again.

``make clock-report`` gives the insertion delays over the register and SRAM clock pins, derates
included (ps):

==========  ======  ======================  ======================
clock       corner  route-1                 route-5
==========  ======  ======================  ======================
core_clk    SS      313.9 to 451.2 (137.2)  305.5 to 433.6 (128.1)
core_clk    FF      190.6 to 277.8 (87.1)   184.4 to 277.1 (92.7)
cfg_clk     SS      318.8 to 373.2 (54.5)   308.0 to 363.1 (55.1)
cfg_clk     FF      195.6 to 227.7 (32.1)   187.1 to 218.7 (31.6)
==========  ======  ======================  ======================

The skew is in brackets. The latest pin of core_clk is the clock pin of an SRAM of bank 0 in both runs,
and the early and late derates alone put about 10% of the latency, some 30 ps at SS, between the
earliest and the latest arrival.

The hold buffers, about a tenth of the cells, are the largest open matter of the tree. Each chain of hold
buffers in route-5's tree stage was followed to the pin that it ends on::

    hold buffers                  9,804
    scan inputs (SDFH SI)         5,175
    register data (SDFH D)        2,887
    SRAM write data (wd_in)         207
    other cells                   1,535

Over half of them pad the scan chains, whose links run from one flop's QN straight to the next flop's SI
and are timed because scan_en is free in the flow's constraints. The chains are stitched by place before
the tree, without regard to the clock branches.

Congestion
----------

The placement check routes every placed design with a quarter of each layer held back, as before. It
found 10,620 tracks of overflow on the placement of route-3 and 6,392 on that of route-5, 5,793 and 3,784
of them on M6. The global-route stage sets its own reserves in ``flow/global_route_pre.tcl``, which the
placer does not read. On the placement of route-3, routed without the tree on 4 threads:

================================================  ==========  =========================================
reserves M2 / M3 / M4 / M5 / M6 / M7               overflow    where
================================================  ==========  =========================================
0.25 on every layer (placement check)              10,620      north bank channels, middle band
0.25 / 0.25 / 0.10 / 0.10 / 0.10 / 0.10            73          outer pin edges of the north channels
the same with 120 rounds in place of 50            67          the same
0.25 / 0.25 / 0.10 / 0.10 / 0.05 / 0.10            77          the same: M6 kept the same capacity
0.25 / 0.25 / 0.10 / 0.10 / 0.0 / 0.10             22          M3 at the north channel mouths
================================================  ==========  =========================================

At a tenth, M6 overflowed only over the macros beside the north channels' outer pin edges (x = 66 and
x = 185), by one track on each gcell edge. A cut at x = 65.8 across the north bank block is crossed on M6
by 478 L2 bus nets, 173 nets to the bank macros' pins and 236 other nets. In route-1 the side strips
beside the north bank block held 995 synthesized gates besides the L2 stages, their port buffers and
the repair buffers (799 of them in the east strip), while each north channel held about 140, and the
strips' wires to the bank pins cross the macros on M6 beside the L2 bus.

Route-2 tried to clear those strips, with soft blockages over both side strips beside the north bank
block outside the 8 um of the L2 stages. Global placement then left the bank channels empty, missed by
547 ps and overflowed by 336,290 tracks at the placement check, with 7,000 to 15,000 tracks in single
20 um squares over the west bank copies. The RTL of that run was 1cb6f47, but route-3 placed the same
netlist without the blockages at -140.3 ps and 10,620 tracks, so the blockages went out again.

Route-7 kept the strips to a quarter full by partial blockages instead, on the netlist of route-5, and
stopped in detailed placement with 868 cells outside the rows, as placement-rtl-4 and placement-rtl-5 did
where taps stood under partial blockages (Placement structure of the base revision, section Results).

The reserves were then lowered where the remaining overflow lay, each step after a global route of the
built tree (first route, then after the repairs of the stage):

=========================================  ==========  ===========  =============
reserves M2 / M3 / M4 / M5 / M6 / M7        run         first        after repairs
=========================================  ==========  ===========  =============
0.25 / 0.25 / 0.10 / 0.10 / 0.0 / 0.10      route-4     42           55
0.25 / 0.20 / 0.10 / 0.10 / 0.0 / 0.10      route-4     32
0.25 / 0.20 / 0.10 / 0.05 / 0.0 / 0.10      route-4     5            9
0.25 / 0.15 / 0.10 / 0.05 / 0.0 / 0.10      route-4     4            2
0.20 / 0.15 / 0.10 / 0.05 / 0.0 / 0.10      route-5     170          127
0.20 / 0.10 / 0.10 / 0.05 / 0.0 / 0.0       route-5     104          39
0.15 / 0.10 / 0.05 / 0.05 / 0.0 / 0.0       route-5     77           22
the same with 100 rounds in place of 50     route-5                  22
0.10 / 0.10 / 0.0 / 0.0 / 0.0 / 0.0         route-5     57           16
0.15 / 0.10 / 0.05 / 0.05 / 0.0 / 0.0       route-6     91           37
=========================================  ==========  ===========  =============

Every overflowing gcell edge in these routes was one track over its reserve, and the router reported
free tracks on each. In route-5 the first route overflowed at the ends of the north channels, where the
bank buses leave on M3, M5 and M7, and the last 22 edges lay in the middle band just above the south
bank block, between the two south channel mouths (y = 100 to 133 um, on M2 and M4), and beside the
predicate file. Route-5's first route overflowed more at the channel ends than route-4's, and its tree
stage added about 10,000 hold buffers. The stage keeps the reserves of the row with 22 edges. Lowering
every reserve further gained only six edges, so the remaining overflow is for the floorplan and the hold
buffers to remove, not the router's settings.

Next
----

- Bring the hold buffers down, first on the scan chains: stitch each chain so that neighbours share a
  clock branch where they can, or give the links a delay cell, and count the hold buffers again.
- Keep logic out of the side strips beside the north bank block without emptying the channels or
  stranding cells off the rows (route-2, route-7), for example by moving the taps out of a partial
  blockage or by a region for the bank logic, so that bank wires stop crossing the macros on M6.
- Then route in detail, fill, merge the GDS and run sign-off.

Not checked
-----------

No detailed routing, fill, GDS merge, parasitic extraction, IR-drop analysis or sign-off run was made,
and ``make route``, ``make final`` and ``make gds`` have not been run. The port registers' spread about
the mean clock arrival and the clock-pin slew at the typical corner were not measured. Hold at FF
rests on estimated wires, not on extracted ones. The SRAM timing rests on the typical-only views with a
10% derate, so every figure that involves the macros is an estimate.
