Power grid, SLVT share and the cfg_clken register
================================================

Signoff-4 left three misses that needed no new layout to diagnose: static IR drop of 4.20% on VDD and
3.88% on VSS against 2.5%, an SLVT share of 34.2% against 28%, and gate-level runs of the routed
netlist that failed at their first cycle from one random start. Each was worked on signoff-4's layout
and reports before the next build.

Static IR drop
--------------

The worst nodes of signoff-4's drop analysis were the bank macros of the two middle columns and the
cells in the 10 um gap between those columns (report lines, VDD)::

    bank[7].u_bank/u_copy0/u_macro  VDD  148.17  24.58  0.670587
    bank[6].u_bank/u_copy1/u_macro  VDD  104.92  24.58  0.671007
    FILLER_1053_2328                VDD  127.39 285.39  0.673565

The M7 pairs that join M6 to the M8 mesh stood at a quarter and three quarters of each macro column,
13 um from the gap on either side, and the M8 and M9 straps at a pitch of 20 um. To compare grids on
the same layout and power, the supply wires of signoff-4's final database were removed, the grid
script was run again with pdngen, and sign-off's own drop script was run on the result with the
supply pins taken from the new M9 straps (scratch runs, not part of the flow; the signal wires of the
old layout stay, so only the supply nets are meaningful).

=====================================================  ==========  ==========
grid                                                   VDD         VSS
=====================================================  ==========  ==========
signoff-4: 10 M7 pairs, M8/M9 at 20 um                 4.20%       3.88%
17 M7 pairs (sixths of each column, gap, strips)       2.82%       not run
the same, M8/M9 at 10 um                               2.07%       not run
the same, M7 straps 0.544 um wide                      1.40%       not run
17 M7 pairs (quarters and half, gap, strips),          1.99%       1.95%
M8/M9 at 10 um
=====================================================  ==========  ==========

M8 and M9 carry no signals, so their pitch costs no routing and was halved. The wider M7 straps were
not taken, since they would block about 17 more M7 tracks a pair where the bank buses run. With the
pairs at sixths of a column, the pairs nearest the channels stood 5.5 um from them; with quarters,
8 um, as in signoff-4, and the drop was as low. flow/pdn.tcl has the last row.

SLVT share
----------

Signoff-4's placement had 17.8% SLVT cells and its final layout 34.2%: the repair after the clock tree
swapped about 9,500 RVT and 2,800 LVT cells to SLVT. The stage that repairs the routed database now
ends with flow/vt_recover.tcl, which swaps the SLVT cells with the most setup slack to their LVT twins
(same footprint and pins, so no wire moves), keeps a round of swaps only if the worst and total setup
slack at SS stay where they were, and undoes any swap that leaves its own cell under 20 ps of slack.
Clock tree cells keep their flavour. Run alone on signoff-3's routed database with the repair's own
extraction::

    vt share: 33674 of 98523 cells SLVT (34.2%), 7073 to swap, 32237 candidates, setup -14.3 ps
    vt share: 7073 cells swapped to LVT, 26601 SLVT left (27.0%), setup -14.3 ps
    after: setup -14.27 tns -37.02 hold 3.72        (before: -14.27, -36.91, 3.72)

It took 15 s, and left no slew or capacitance violation. The first version also took fill and decap
cells for candidates, which the stage removes before it runs but a standalone run does not; they are
now excluded by name.

cfg_clken at power-up
---------------------

The routed netlist of signoff-4 failed every gate-level test from sign-off's first random start
(``cfg_clken low in two consecutive cycles``, cycle 1). The divider's toggle and the cfg_clken port
register were loaded with the same value and had no reset, so they could power up unequal. The
gate-level bench of signoff-4, run again from 30 random starts (``+verilator+rand+reset+2``, seeds 1
to 30, ``test=csr``)::

    16  BENCH PASS
     4  cfg_clken high in two consecutive cycles, so two cfg_clk edges one core_clk cycle apart
    10  cfg_clken low in two consecutive cycles away from the fourth edge after cfg_rst_n rose

The first message breaks the rule that cfg_clken is never high in two consecutive cycles, in any state
(Interface, section Clocks). The second is a skipped edge before R4 of the first cfg reset, where the
interface leaves the phase undefined, and the bench had checked it from the first edge. The toggle
now drives cfg_clken itself (Specification, section RTL freeze), which makes two highs in a row
impossible in any state, and the bench's alternation check starts at R4 of the first cfg reset; the
check of two highs in a row still runs from the first edge. The RTL bench passed its 12 runs after the
change (bench_sustained_beats_per_kcycle 1000, accept_to_array_cycles 5, held_load_beats_per_kcycle
1000), and the four-state start check passed and still fails on its bad divider. The new netlist's
gate-level runs are in signoff-5.

Timing audit
------------

Signoff-3's clocks, sdc, constrained and exceptions checks failed because sign-off's timing audit of
func at SS had not ended after its 60-minute time-out. The audit writes a line per port as it goes:
after an hour it had traced 784 of the 3,214 signal ports. A probe that loads the same database, parasitics
and constraints in the same way (one thread) and times the audit's path search from single ports::

    l2_in_bus[3]     2 paths  5,403 ms
    l2_in_bus[4]     2 paths  4,740 ms
    ld_data[5]       6 paths  4,493 ms
    disp_op[3]       4 paths  5,121 ms
    mac_res_data[7]  2 paths  6,108 ms

With plain ``-clock`` port delays in place of the reference pins of the port budgets the times were the
same (4.8 to 5.8 s), so they do not come from the constraints: each search from a port repeats the
arrival search over the whole 98,000-cell layout. At about 5 s a port, one pass over 3,214 ports takes
about 4.5 hours, against the 60-minute time-out (patience 3), and the audit makes two passes. The
port count is the specification's pin list. This is recorded as a fault of the command (a pending row
starting 'tool:'); the project's stand-ins are the early sign-off in CI, which runs the sdc,
constrained and exceptions checks on the placed design, the slack check of the whole run, which
judges every port budget against the registers' mean clock arrival, and ``make clock-report``.
