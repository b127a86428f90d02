Fifth sign-off run of the base revision
======================================

Signoff-5 judges a layout built from an empty folder (build folder b5) from the RTL with the cfg_clken
change (commit 8768466), the power grid of runs/power-grid-and-slvt.rst with the M7 pairs at quarters
of each macro column, the route ending after 24 iterations and the SLVT recovery in the repair of the
routed database: the flow of commit 1106b81, whose grid script differs from the build's only in a
comment. The build ran on seven threads; a second build of the same inputs on eight threads (b6) gave
the same placement, global route and router iteration counts, and was stopped. Sign-off ran as
``signoff run signoff/svu.toml -D build=build/b5 --record`` (the command that ``make signoff`` runs
after its layout step, which was skipped because the grid script's comment had changed since the build).

Layouts
-------

Pdn-sixths (build b4) is the same flow with the M7 pairs at a sixth, a half and five sixths of each
macro column. The two differ in the grid alone.

=========================================  ===============  ===============
                                           pdn-sixths       signoff-5
=========================================  ===============  ===============
placed cells, setup at SS (estimated)      92,041, -96.4    92,463, -71.4
gcell edges over their reserve at GRT      12               5
router violations after 6 / 24 iterations  2,132 / 420      624 / 11
markers after the route                    749              14
markers after the repair                   stopped          8 (see below)
setup at SS after the repair (own          -42.7 before     -16.1
extraction)                                the repair
SLVT share, final                                           20.2%
=========================================  ===============  ===============

In pdn-sixths the router's violations gathered within 10 um of the inner corners of the channel
mouths' ends (x 84 to 90 and 160 to 166 um, y 122 to 130 and 222 to 230 um), beside the M7 pairs that
stood 5.5 um from the channels; its repair was stopped. With the pairs 8 um from the channels the
route fell to 11 violations in 24 iterations.

The repair left ten markers, all M4 spacing where two macros abut: the two macro rows of each bank
block at their channel-side corners, and the predicate macros' top edges against the north bank
block. Signoff-3's eight markers were of the same kind. No route can mend them, so the floorplan now
keeps the macro rows and the predicate macros 0.288 um apart (flow/floorplan.py, MACRO_ROW_GAP).

Placement timing is worse than in signoff-3 (+16.2 ps placed), and the worst paths are the same: the
write data from the collector's write-back register u_collector/wb_vector through the bank write
selects into the macros' wd_in pins. After the route, the far east banks' copy 1 missed by 73.8 ps on
the repair's extraction, and the repair recovered to -16.1 ps. Those macros are clocked early: their
clock arrives at 378 to 402 ps against 373 ps at the launching register, while their read paths keep
64 to 109 ps of slack and hold into bank 7 copy 1 keeps 26.8 ps at FF.

Sign-off
--------

Lines of the run (report lines shortened)::

    PASS  lock, size, design, placement, structure, bench, grid, coverage, macros, crossings,
          equiv, mutants, rtl, gatesim (24 of 24), lvs, parasitics, corners, drc, power, ir, goals
    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_l2_stage2/bus_q[551]$_DFF_P_/SI 0.3489 ns
            (at most 0.32), and at TT and in shift
    FAIL  slack        33 of 36 items passed
            fail hold/func/FF: -5.5e-05 ns, u_collector/wb_value[193]$_DFF_P_/QN to
            bank[3].u_bank/u_copy0/u_macro/wd_in[193]; 1 of 35171 endpoints miss (and in shift)
            fail setup/func/SS: -0.009751 ns, u_collector/wb_vector$_DFF_P_/QN to
            bank[1].u_bank/u_copy1/u_macro/wd_in[180]; 15 of 35173 endpoints miss [open]
    OPEN  routing      4 of 5 items passed
            fail rules/Metal_Spacing/M4: 8 ... _015413_ and inst:bank[3].u_bank/u_copy1/u_macro at
            184.817 306.360 um, ...
    OPEN  sdc, exceptions, constrained, clocks
            error run: openroad had not finished after 60 minutes (patience = 3 triples every
            time-out) [open: tool: ...]
    SIGNOFF FAIL svu (not signed off): 21 passed; failed: slack; open: routing, clocks,
    electrical, sdc, constrained, exceptions

The run took 109 minutes, 60 of them in the timing audit. The gate-level runs of the routed netlist
pass all 12 tests from every start, which closes the cfg_clken miss of signoff-4. Static IR drop passes
on both rails with the new grid, and the SLVT share of the final layout is 20.2%. The routed netlist
is equal to the RTL (rtl, equiv), and LVS and DRC pass.

Three misses remain. Setup at SS misses by 9.8 ps on the bank write data, as the repair's own
extraction had shown (-16.1 ps there). Hold at FF misses by 0.055 ps on one write data pin of
bank 3 copy 0: the repair had left +2.5 ps on its own extraction, and aims at only 2 ps, which is
less than the gap between the two extractions seen here. The scan input of u_l2_stage2/bus_q[551],
at the end of a long scan link, has 349 ps of slew against 320 ps; the repair reports it among
"pins at or over limits" and does not mend it.

Follow-up on the same routed database
-------------------------------------

The repair of the routed database was run again on a copy of the route (build b5e, four threads)
with two more options of the repair command: every gain taken, and its further rounds. It ran eight
rounds in place of four::

    Round 4 kept: setup slack -16.082, total -2562.365, hold slack 2.403, pins at or over limits 2.
    Round 8 kept: setup slack -9.836, total -53.478, hold slack 2.408, pins at or over limits 2.

Sign-off's slack and electrical checks on it (``--only parasitics,slack,electrical``) read setup at
SS -4.5 ps on one endpoint (from -9.8 ps on 15), the same hold miss of -0.054 ps and the same slew.
A higher price of area for speed in the repair (``-area_per_period 20``) was tried first and gained
nothing (-16.5 ps), so it was not kept. The stage now runs with both options (tools/eco_route.tcl), and
signoff-6 is built with them and with the macro row gap.
