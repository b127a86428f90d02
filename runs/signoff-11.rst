Eleventh and twelfth sign-off runs: the base of the current RTL routed clean
============================================================================

Signoff-11 and signoff-12 lay out and judge both revisions with the bank logic of runs/bank-exits.rst
(banks kept as modules, write data muxes in their channels, the shared write data buffered beyond
each channel's mouth). Each run is one ``make signoff SIGNOFF_ARGS="--record -j 8"`` on a fresh clone
of main with an empty build folder, on eight threads for the base's layout and seven for the drop's.

Names before the final stage
----------------------------

Bank-hier-12's layout, rebuilt at the head of the bank-exits work, read hold -31.8 ps at func FF on
sign-off's extraction (``make rc-timing``), with 1,001 STA-1650 warnings, and the gate-level simulator
refused its routed netlist. The repair steps after the floorplan name their new buffers and nets after
the module of their loads (``bank\[3\].u_bank/load_slew...``), with a plain '/' that extraction
writes into the SPEF as a hierarchy divider, so timing found none of those nets. The exit buffers'
nets also carried the same names as their buffers (``bank_exit_N``), which the simulator refused. The
flow now escapes the divider again just before the final stage writes its database, DEF and netlist
(flow/flat_names.tcl, 3,115 names), and the exit nets are named ``bank_exit_net_N`` (commit e67392a).
On the rebuilt layout rc-timing reads hold +9.1 ps at func FF and no STA-1650 warning.

Signoff-11
----------

``make signoff`` on a fresh clone of commit e67392a. The base's layout took 23 minutes to GDS, and
reproduced bank-hier-12's figures to the last digit: four gcell edges one track over at global
routing, no violation after detailed routing, no marker after the repair, setup +22.0 ps at SS and
hold +10.3 ps at FF on the repair's extraction.

The base's sign-off took 86 minutes. Every check that the layout decides passed; the five it failed
were failed only because their pending rows had nothing left to excuse (report lines shortened)::

    PASS  size, placement, design, structure, bench, grid, coverage, crossings, equiv, rtl, macros,
          parasitics, corners, gatesim, power, ir, mutants, goals
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row svu:lvs: remove the row
    FAIL  electrical   13 of 14 items passed   (the same, svu:electrical)
    FAIL  slack        36 of 37 items passed   (the same, svu:slack)
    FAIL  routing      5 of 6 items passed     (the same, svu:routing)
    FAIL  drc          3 of 4 items passed     (the same, svu:drc)
    OPEN  exceptions, clocks, constrained, sdc
            error run: openroad had not finished after 60 minutes (patience = 3 triples every
            time-out) [open: tool: ...]
    figures: ... synth_cells=75991 ... setup_slack_ns=0.039335 hold_slack_ns=0.00907
    SIGNOFF FAIL svu (not signed off): 18 passed; failed: routing, drc, lvs, slack, electrical;
          open: clocks, sdc, constrained, exceptions

Routing, LVS and DRC found no short, open or rule violation (123,606 DRC markers lie in the 12 rules
that stock blocks break too and are not judged). Setup is +39.3 ps at func SS (an estimate: the path
runs from ``u_collector/wb_vector`` to the write data of bank 2, copy 1), hold +9.1 ps at FF in both
modes, no pin over the slew or capacitance limits, IR drop 1.996% on VDD, and power on the sustained
workload 236.2 mW at TT.

The timing audit traced 975 of the 3,214 signal ports of the func mode in its 60 minutes, so it needs
about 200 minutes a mode; the four checks behind it stay 'tool:' rows.

Of the project's own checks on the base, the scan shift, four-state start, SLVT share, clock report,
early sign-off on the final layout, clock check and its failing case, cell make-up, hand-off views and
port timing passed. Global routing (four edges) and the floorplan check on the final layout failed.
The routed layout fills 46.002% of the core, 0.002 points beyond the check's band of 2 points around
the 44% target (45.0% placed). It is listed as floorplan-final in signoff/pending.

The drop was laid out in the new base's outline (frozen check passed), with three gcell edges over at
global routing and a clean route, setup +28.8 ps and hold +10.3 ps on the repair's extraction. Its
sign-off was stopped as it began, after the base's had ended, because the pending rows had to change
and the row gaps below were to be closed, so signoff-12 judges both revisions again.

Rc-timing in shift mode reads hold -143.4 ps at FF and -204.4 ps at SS from cfg_clk registers to
core_clk registers (``u_csr/ctrl_q[3]`` to ``u_dispatch/ready_q[3]``), with a cfg_clk network delay of
14.7 ps against 218.7 ps for core_clk. In shift the clock gate's test enable is held at 1, and OpenSTA
then passes no edge through the gate, so the generated clock loses its source latency. Sign-off reads
+9.1 ps there. Rc-timing's shift figures for paths between the two clocks are therefore not valid;
its func figures and every sign-off figure are.

Macro row gaps
--------------

Two of the four edges over lay at the 0.288 um gaps between two macro rows, where a gap meets a bank
channel. Global routing counted about five M2 tracks a gcell in each gap, which the router cannot use
beside the macros' obstructions, and routed nets into them. Obstructions in the gaps had removed
those edges but left spacing markers against the lowest macro pins (bank-hier-14 to -18). A region
adjustment cuts capacity in global routing alone. A region cuts only the gcells (0.57 um) that lie
wholly inside it, so a box of the gap's own height cut nothing (the routing resources stayed at
1,923,363 M2 tracks); boxes that reach over the macros above and below cut the gap's gcells (285 M2
tracks in a test on one gap). Both runs start from signoff-11's clock tree database:

==============  ========================================================  =====  =====  ============  ========  =======
run             change                                                    first  edges  routed viol.  setup SS  hold FF
==============  ========================================================  =====  =====  ============  ========  =======
signoff-11      as committed in e67392a                                   4      4      0             +22.0     +10.3
row-gap-1       gaps closed on M2 to M4, one gcell short of the channels  2      2      --            --        --
row-gap-2       gaps closed on M2 to M4 up to the macros' edges           1      1      0             +27.7     +10.1
row-gap-2 drop  the drop in row-gap-2's base outline                      --     2      0             +25.7     +10.3
==============  ========================================================  =====  =====  ============  ========  =======

Setup and hold are the routed repair's, on its own extraction, in ps.

Row-gap-2 went into the flow (commit b7b0922). Its one edge left is vertical, on M3, in the south-east
bank channel at (172.1, 61.0) um, among 35 cells with 310 pins within 3 um, most of them the bank's
write data muxes (AO332x2 and AO222x2). The drop's two edges lie in the middle band at x 92.9 um, west
of the driver strip. Neither was mended; both stay listed.

Signoff-12
----------

``make signoff SIGNOFF_ARGS="--record -j 8"`` on a fresh clone of commit 63943f7 (the row gaps closed,
signoff/pending brought to signoff-11's result) with an empty build folder. The base's layout took 26
minutes to GDS and matched row-gap-2 to the last digit: one gcell edge over at global routing, no
violation after detailed routing, no marker after the repair, setup +27.7 ps at SS and hold +10.1 ps
at FF on the repair's extraction. Rc-timing reads setup +193.6 ps and hold +7.0 ps at func FF.

The base's sign-off took 100 minutes, the drop's layout running beside it (report lines
shortened)::

    PASS  size, design, placement, structure, grid, bench (15 of 15), coverage, crossings, equiv,
          macros, lvs (7 of 7), rtl, gatesim (24 of 24), electrical (13 of 13), parasitics,
          slack (36 of 36), corners, power, ir, routing (5 of 5), mutants, drc (3 of 3), goals
    OPEN  sdc, exceptions, clocks, constrained
            error run: openroad had not finished after 60 minutes (patience = 3 triples every
            time-out) [open: tool: ...]
    figures: ... synth_cells=75991 ... power_mw=236.29 ... setup_slack_ns=0.04145 hold_slack_ns=0.006951
    SIGNOFF OPEN svu (not signed off): 23 passed; open: clocks, sdc, constrained, exceptions

Worst slack by mode and corner (ns). The worst setup path runs from disp_op[31] to the dispatch
register ``u_dispatch/a_legal``, and the worst hold path from a multiply-add result register to a
chain register's scan input::

    func  SS setup 0.0415 hold 0.0258    shift SS setup 0.4202 hold 0.0258
    func  TT setup 0.1465 hold 0.0164    shift TT setup 0.5553 hold 0.0164
    func  FF setup 0.1936 hold 0.0070    shift FF setup 0.6272 hold 0.0070

No pin is over the slew or capacitance limits (worst slew 266.9 ps at SS on an exit buffer's input),
routing and LVS find no short or open in 108,976 signal nets, DRC finds no marker in a judged rule
(122,332 in the 12 rules that stock blocks break too), IR drop is 13.97 mV (2.00%) on VDD and 13.3 mV
(1.91%) on VSS, power on the sustained workload 236.3 mW at TT, coverage 100% of lines and branches,
and 27 of 30 mutants (19 of 20 control) were caught. The timing audit reached 922 ports in its time-out.

The project's checks on the base: the SLVT share (20.0%), the scan shift through all 16 chains of the
routed netlist (963 and 964 flops), the four-state start, the clock report, the early sign-off on the
final layout (sdc 22 of 22, constrained 19 of 19, exceptions 3 of 3), the clock check (port registers
within 17.1 ps of the mean at SS, 13.8 at TT and 12.7 at FF, clock-pin slew at most 36.9 ps at TT)
and its failing case, the cell make-up, the hand-off views and the port timing through them passed.
Global routing (one edge) and the final floorplan check (46.002%) failed; both are listed.

Through the base's Liberty views the disp\_ and ld\_ inputs read up to 61 ps worse than sign-off for
setup (disp_ctx[1] -60.9 ps, ld_ctx[0] -58.8 ps), the outputs about 25 ps worse, and the other inputs
up to 65 ps better; for hold the outputs read about 14 ps worse and the inputs up to 12.5 ps better.
The mean clock arrival is 338.1 ps at SS and 208.4 ps at FF.

The drop's layout in the base's outline took 38 minutes beside the base's sign-off and matched
row-gap-2's drop: two gcell edges over at global routing, a clean route, setup +25.7 ps and hold
+10.3 ps on the repair's extraction. Its sign-off took 100 minutes (report lines shortened)::

    PASS  design, size, structure, placement, bench, grid, coverage, crossings, frozen (3 of 3), lvs,
          gatesim, equiv, rtl, electrical, parasitics, slack, corners, power, routing, ir, mutants,
          drc, macros, goals
    OPEN  sdc, exceptions, clocks, constrained   (the audit's time-out, 'tool:'; 902 ports reached)
    figures: ... synth_cells=81619 ... power_mw=238.42 ... setup_slack_ns=0.037994 hold_slack_ns=0.009794
    SIGNOFF OPEN svu_fp8 (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions

Worst slack by mode and corner (ns). The worst setup path runs from ``u_collector/wb_vector`` to the
write data of bank 6, copy 0 (an estimate), and the worst hold path between two store buffer
registers through a scan input::

    func  SS setup 0.0380 hold 0.0229    shift SS setup 0.4363 hold 0.0229
    func  TT setup 0.1433 hold 0.0160    shift TT setup 0.5659 hold 0.0160
    func  FF setup 0.1958 hold 0.0098    shift FF setup 0.6367 hold 0.0098

IR drop is 13.97 mV (2.00%) on VDD and 13.5 mV (1.93%) on VSS, power 238.4 mW at TT, coverage 100%
of 1,004 lines and 319 branches, and 28 of 30 mutants (19 of 20 control) were caught. The project's
checks on the drop passed but for global routing (two edges, listed): the frozen check, the floorplan
check (47.2% routed, reported only; 16 chains of 1,036 and 1,037 flops), the SLVT share (19.2%), the
scan shift, the four-state start, the clock report, the early sign-off on the final layout, the clock
check (20.2 ps at SS, 15.4 at TT, 14.7 at FF, slew 43.4 ps at TT), the cell make-up, the conversion
paths (EX1 to CV +67.2 ps and CV to the port registers +41.2 ps on sign-off's extraction), the views
and the port timing through them (disp_ctx[1] 68.0 ps worse than sign-off for setup).

``make signoff`` ended ``signoff: 28 passed, 3 failed`` (the two overflow checks and the base's final
floorplan check, all listed) in 4 h 1 min, with both levels SIGNOFF OPEN on the 'tool:' rows only.

=================================  ====================  ====================  ====================
base revision                      signoff-10            signoff-11            signoff-12
=================================  ====================  ====================  ====================
gcell edges over, global routing   9                     4                     1
router violations, last iteration  4,199                 0                     0
setup at func SS, sign-off         -24.8 ps              +39.3 ps              +41.5 ps
hold at FF, sign-off               +3.4 ps               +9.1 ps               +7.0 ps
routing, DRC, LVS at sign-off      951 shorts, 782, 544  clean                 clean
routed cells, utilization          102,078, 45.7%        103,668, 46.0%        103,504, 46.0%
verdict                            FAIL                  FAIL (pending rows)   OPEN ('tool:' rows)
=================================  ====================  ====================  ====================
