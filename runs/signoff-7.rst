Seventh sign-off run of the base revision
========================================

Signoff-7 judges the layout of build folder svu, built from an empty folder by ``make signoff
SIGNOFF_ARGS=--record`` with the flow of commit c81eed3 on eight threads: signoff-6's flow with a
buffer of its own for every scan link and scan output taken from a held L2 stage 1 net, chains that
start and end at registers clocked near the mean, the repair stage (formerly eco) keeping 10 ps of
hold and 5 of setup, the final layout timed again on sign-off's extraction (``make rc-timing``), and
the early sign-off and the project's clock check on the final layout as stand-ins for the audited
checks. The bank write region and mux padding of runs region-1 to region-3 are not in it
(runs/placement-stability.rst).

Layout
------

=========================================  ===============  ===============
                                           signoff-6        signoff-7
=========================================  ===============  ===============
placed cells, setup at SS (estimated)      92,485, -110.2   93,999, -32.3
after the tree, setup at SS (estimated)    +0.7             +0.1
gcell edges over their reserve at GRT      1                6
setup at SS after global routing           -8.0             -18.9
hold at FF after global routing            --               +4.2
router violations after 5 / 10 / 15 its.   1,055 / 422 / 253  848 / 395 / 209
markers after the route / the repair       45 / 0           213 / 0
setup at SS after the repair (own          +4.9             +6.9
extraction), hold at FF                    +3.4             +10.1
on sign-off's extraction (rc-timing):      --               +12.9, +7.5
setup at SS, hold at FF, func
SLVT share, final                          21.4%            22.2%
routed cells (taps aside)                  99,623           100,962
=========================================  ===============  ===============

Sign-off
--------

Lines of the run (report lines shortened)::

    PASS  lock, size, design, placement, structure, bench, grid, coverage, crossings, mutants,
          equiv, rtl, gatesim (24 of 24), macros, lvs (7 of 7), parasitics, power, corners, drc,
          ir, routing (5 of 5), goals
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    OPEN  sdc, exceptions, clocks, constrained
            error run: openroad had not finished after 60 minutes (patience = 3 triples every
            time-out) [open: tool: ...]
    figures: power_mw=233.76 setup_slack_ns=0.01291 hold_slack_ns=0.007515 cell_area_um2=14804
    SIGNOFF OPEN svu (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions

Worst slack by mode and corner (ns)::

    func  SS setup 0.0129 hold 0.0223    shift SS setup 0.4813 hold 0.0223
    func  TT setup 0.1446 hold 0.0161    shift TT setup 0.5968 hold 0.0161
    func  FF setup 0.1928 hold 0.0075    shift FF setup 0.6578 hold 0.0075

The flow's own timing on sign-off's extraction (``make rc-timing``) read func setup at SS +12.9 ps and
hold at FF +7.5 ps, equal to sign-off's to the tenth of a picosecond, and shift setup +481.1 ps at SS
against sign-off's +481.3. Its shift hold reads -119 ps, which sign-off does not: with scan_en at 1 the
stock library's clock gate passes no edge in OpenSTA, so cfg_clk loses its latency up to the gate in
that session, and its shift hold figures are not comparable. The repair's own extraction had read hold
+10.1 ps at FF where sign-off reads +7.5, within the 5 ps that the margin allows for it.

Static IR drop is 13.9 mV (1.99%) on VDD and 13.4 mV (1.91%) on VSS, and power on the sustained
workload 233.8 mW at TT, both estimates on the locked SRAM powers. Coverage is 100% of lines and
branches, and 27 of 30 mutants (19 of 20 control) were caught, the survivors being signoff-6's.

Before and after
----------------

=====================================  ==================  ==================
                                       signoff-6           signoff-7
=====================================  ==================  ==================
verdict                                OPEN, 23 passed     OPEN, 24 passed
open                                   electrical, 4       4 'tool:' rows
                                       'tool:' rows
setup at SS                            +6.8 ps             +12.9 ps
hold at FF                             +1.4 ps             +7.5 ps
worst scan input slew at SS            367 ps (limit 320)  within the limit
IR drop VDD / VSS                      1.99% / 1.91%       1.99% / 1.91%
power at TT                            233.6 mW            233.8 mW
=====================================  ==================  ==================

The project's own checks
------------------------

``make signoff`` then ran the project's checks on the same layout (their results in
build/svu/signoff-steps): the SLVT share (22.2%, pass), the scan shift through all 16 chains of the
routed netlist (pass), the four-state start (pass), the clock report (core_clk latency 298.0 to
418.1 ps at SS with the SRAM clocks, skew 120.1 ps). Global routing left 6 gcell edges one track over
their reserve (``make check-grt-overflow`` fails), at the ends of the channel mouth blockages. The
floorplan check failed on two of the 576 scan link buffers: ``scan_restitch_held_link_382`` and
``_387`` stand 28.0 and 35.6 um from their stage 1 registers, because the registers sit in the narrow
L2 region and their buffers, which join no region, were legalized outside it. Their links meet the
slew limit at sign-off; the fix is to put each buffer in its register's region.

Stand-ins for the audited checks, on the same layout:

=====================================  =====================================================  ======
check                                  result                                                 step
=====================================  =====================================================  ======
early sign-off on the final DEF,       sdc 22 of 22, constrained 19 of 19, exceptions 3 of    pass
both modes, chains stitched            3 (74,284 timed endpoints, 11 minutes)
port registers within 30 ps of the     3,616 core_clk port registers: farthest 16.6 ps at     pass
mean clock arrival                     SS, 13.9 at TT, 12.0 at FF (u_l2_stage2/valid_q);
                                       91 cfg_clk ones within 2.1 ps
clock-pin slew at TT                   15,446 clock pins, worst 38.3 ps (limit 60)           pass
the clock check on a register          fails at u_mac_port/mac_op_a[0], 55.4 ps at SS        pass
clocked 60 ps late
=====================================  =====================================================  ======

``make signoff`` ended ``signoff: 10 passed, 2 failed`` (grt-overflow, floorplan), and the sign-off
command's own verdict SIGNOFF OPEN with the four 'tool:' rows.
