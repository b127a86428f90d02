First whole sign-off run of the base revision
=============================================

Run signoff-1 is ``make signoff`` on the frozen RTL (commit 65fa899) with an empty build folder
(``BUILD=build/final``). It was started on commit 0962d7e and ran synthesis, floorplan, placement, the
clock tree, global routing and 24 iterations of detailed routing. The router then left 944 violations,
and the flow's check for unrouted nets stopped the route stage without writing its database, so the
layout step failed and the sign-off steps had nothing to read. Commit 3795a75 writes the database
before that check and ends the route after 16 iterations; the route stage and everything after it were
then run again on the same global route, with 14 threads for the router
(``make -o cts.done -o grt.done route final gds image-route``). Its route stage routed, filled and wrote
its database, and its stage summary then stopped on extraction's faults; commit 5d0cb9b lets both
stages go on past them, the route stage's done-marker was set by hand, and the final stage, the GDS and
the picture ran with that commit (``make -o cts.done -o grt.done -o route.done final gds
image-route``). The sign-off steps of
``scripts/signoff.sh`` were run by hand on the result. The testbench that the sign-off command ran is
that of commit 09bf5d8 (the testbench fixes for the merged design were merged while the layout ran;
the RTL and the flow are the same).

Layout
------

Timing is from ``flow/stage_timing.tcl`` on each saved database, at SS and FF with estimated wires up
to global routing.

==================  =========  =========  =========  ========  ==========  =============
stage               WNS SS     TNS SS     hold FF    cells     cell area   utilization
==================  =========  =========  =========  ========  ==========  =============
synthesis                                            73,704
placement           +28.7      0          +19.5 SS   92,008    13,749.0    44.5%
clock tree          +2.4       0          +10.0      97,107    14,221.5
global route        -39.1      -644.3     +6.9       99,061    14,658.9
==================  =========  =========  =========  ========  ==========  =============

The clock tree has 1,525 buffers, 348 to 365 ps of latency at the slow corner and 17.1 ps of skew by
the tree builder's estimate. The scan restitch made 16 chains of 963 and 964 flops with 2,697 links
between clock leaves and 10 lockup latches. Hold repair added 3,182 buffers in the tree stage and 1,195
after global routing. Global routing ended with one horizontal gcell edge at (174, 118) um, in the
middle band above the south bank block, one track over its reserve and none short of tracks
(``make check-grt-overflow`` fails on it).

Detailed routing
----------------

The first run of the route stage went through 24 iterations in 51 minutes on eight threads and left 944
violations (336,849 after the first iteration, 14,508 after the third, 1,071 after the twelfth), and the
flow's check for unrouted nets then stopped the stage without a database. The second ran 16 iterations
in about 41 minutes on 14 threads, with the same counts iteration by iteration, and left 925: 478 of
them shorts, the rest spacing (metal, cut and end of line). Extraction of the stage summary then
stopped on the layout's faults (RCX-0577, 468 faults), as did the final report's; the final stage
wrote its DEF, netlist and database before that, and the GDS was merged from them. The routed layout
has 99,061 cells (45.6% utilization by the floorplan check, SLVT 20.1%).

Sign-off
--------

``signoff run signoff/svu.toml -D build=build/final --out build/signoff/svu`` was started at 08:47 on
the routed layout. Its lines as far as the run had gone when this record was written::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    ERROR rtl          0 of 1 items passed, 62 s
            error run: yosys exited with 1: .../layout/final.v:474022: ERROR: Cannot add cell
            `\scan_enable_trunk_2' because a signal with the same name was already created at
            .../layout/final.v:101403.7-101403.26!
    ERROR structure    0 of 1 items passed, 62 s
    ERROR crossings    0 of 1 items passed, 62 s
    N/A   antenna      the kit has no antenna rules
    ERROR equiv        0 of 1 items passed, 94 s
    PASS  size         2 of 2 items passed, 95 s
    PASS  design       14 of 14 items passed, 119 s
    PASS  placement    4 of 4 items passed, 141 s
    PASS  bench        15 of 15 items passed, 208 s
    PASS  coverage     4 of 4 items passed, 208 s
    PASS  grid         7 of 7 items passed, 243 s
    PASS  macros       11 of 11 items passed, 259 s
    PASS  mutants      2 of 2 items passed, 496 s
    ERROR gatesim      12 of 13 items passed, 540 s
    ERROR power        0 of 1 items passed, 944 s
    ERROR ir           0 of 1 items passed, 944 s
    FAIL  lvs          5 of 7 items passed, 1358 s
            fail shorts: 178 shorts: _016351_ to _016827_ to net156762, ... and 173 more
            fail opens: 41 of 104540 nets open: net151183 (_129355_/A1 on M1 at 87.507 234.765 um
            does not reach rebuffer152741/Y), ...

Later lines of the same run::

    FAIL  drc          3 of 11 items passed, 1983 s
            fail rule/M4.S.2: 34 of 'Min. horizontal spacing between M4 : 40nm' at (90.95, 243.95) ...
            fail rule/M6.W.2: 343 of 'Max. vertical width of M6 : 640nm' at (71.58, 125.08) ...
            fail rule/V7.M7.EN.1: 128 of 'Min. enclosure of V7 by M7 on at least two opposite sides :
            11nm' at (77.17, 108.46) ...
            (and M5.S.2 6, M6.S.2 2, M7.S.2 2, V4.S.1-2-3 1, V6.S.1-2-3 2)
            note: the deck ran on 188 of the die's 936 windows; --seed draws others
    FAIL  electrical   9 of 13 items passed, 2052 s
            fail slew/func/SS: 1007 pins over; worst u_l2_stage2/bus_q[529]$_DFF_P_/D 0.5272 ns (at
            most 0.32)
            fail slew/func/TT: 18 pins over; (shift mode the same)
    FAIL  parasitics   0 of 3 items passed, 2061 s
            fail SS: 54 of 104522 loaded nets have no or partial parasitics (unrouted or open?)
    FAIL  slack        35 of 36 items passed, 2066 s
            fail setup/func/SS: -0.037936 ns (at least 0), u_collector/wb_vector$_DFF_P_/QN to
            bank[1].u_bank/u_copy1/u_macro/wd_in[111]; 51 of 35179 endpoints miss, by 0.6176 ns in all
            note: paths that touch fakeram7_256x32, fakeram7_64x256 are estimates: the timing views
            are typical only
    PASS  corners      11 of 11 items passed, 2068 s

Hold passes in both modes at every corner with extracted parasitics, and setup passes everywhere but
func at SS, where 51 endpoints miss, all on the write-back path into the SRAM write data, by 37.9 ps at
worst; the SRAM figures are estimates from the typical-only views. The slew misses lie on the L2 bus
between its two stages, which crosses the block in one cycle. The DRC deck ran on a fifth of the die's
windows, so its counts are a sample.

The checks clocks, electrical of the other items, sdc, constrained, exceptions, routing, goals, faults, levels and record had not reported when this record was written, 36 minutes into the run; their result is not known here.

The errors of rtl, structure, crossings, equiv, the routed half of gatesim, power and ir have one cause:
the scan enable tree named a trunk buffer and its net alike (``scan_enable_trunk_2``), which the layout
tool accepts and the sign-off command's reader of the routed netlist does not. The flow names the nets
apart since commit 62f543c; the layout has not been built again since. The twelve testbench runs pass
on the synthesized netlist from every start (12 of the 13 gatesim items). The shorts and opens of LVS
are the router's unfinished violations. Coverage is 100% of lines and branches (2 of 503 points left out
by the store buffer's exclusion), and the mutants' survivors are 6, 10, 24 and 107, each argued in
tb/README.rst. Every miss stands in signoff/pending.

The project's own checks
------------------------

Run by hand on the routed layout, as ``scripts/signoff.sh`` runs them:

======================================  ======  ==============================================================
check                                   result  figure
======================================  ======  ==============================================================
floorplan and scan (final DEF)          pass    utilization 45.6% (cells 14,659 um2, macros 25,600 um2, core
                                                88,350 um2); 16 chains of 963 to 964 flops
SLVT share (final DEF)                  pass    19,948 of 99,061 cells (20.1%)
scan shift, netlist of the routed       pass    SCAN PASS, 16 chains of 963 and 964 flops, lengths as traced
database (``make scan-netlist                   in the netlist
scan-shift``)
four-state start (``make xstart``)      pass    XSTART PASS
clock report (``make clock-report``)    pass    written
global-route overflow                   fail    one gcell edge one track over its reserve
======================================  ======  ==============================================================

The scan shift of ``svu_final.v`` as the final stage writes it failed to parse (its first line is a
comment that the chain tracer does not skip), so ``make signoff`` now writes the netlist from the routed
database, as for the placed one.

Next
----

Build the layout again with the trunk nets named apart, so that the netlist checks, power and IR drop
run; repair the routed database (the remaining router violations, and the write-back path into the
SRAM write data, -39.1 ps at global routing) as a scripted stage; then record the figures with
``--record``.
