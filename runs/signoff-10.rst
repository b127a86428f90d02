Tenth sign-off run: both revisions with the alternating issue rule
==================================================================

Signoff-10 lays out and judges both revisions after the change to issue's order rule (commit ba4aea5).
Issue held the younger of two multiply-add, chain, load or store ops of one context until the older
had issued all four beats, so a CHAIN accepted one edge after a MAC of its own context reached
chain_valid 8 edges after its accept in the base and 9 in the drop, against 7 and 8 in the
Specification's Performance table and the goal of 8. Now only two stores or two loads of a context
keep op order. The latency run of the testbench measures the op behind every class of op ahead, of
its own context and of another, with and without a bypassed dependency, and fails on the old rule
with 16 cases over their limit in each revision. On the new rule it reports 7 edges in the base and 8
in the drop.

The layouts were built stage by stage in one build folder, ending with the sources of commit cb128a2
(the mend's change below), on eight threads for the base and seven for the drop, and each level was
then judged by ``make signoff SIGNOFF_LEVELS=... SIGNOFF_ARGS="--record -j 8"``, the drop first,
because two sign-off runs side by side do not fit in the machine's 47 GB. The drop's floorplan took
its outline, macros and pins from the base's placed DEF, which the base's final DEF keeps unchanged
(the frozen check compares them).

Base revision
-------------

The new RTL synthesizes to 75,079 cells against 73,929 before, with the cell mix changed throughout
the netlist, not only in issue. Its placement met setup (+5.4 ps at SS on estimated wires, -32.3 ps
for the RTL before the change rebuilt to the same stage at 9e86f30), but global routing did not fit:

==========================================  ===================  ===================
global routing, base                        RTL at 9e86f30       RTL at ba4aea5
==========================================  ===================  ===================
first route, gcell edges over               0                    36 (43 tracks)
after the stage's repair, edges over        0                    9
tracks over 115% of what routing can fill   14,714               41,619
setup at SS after the stage's repair        --                   -39.7 ps
==========================================  ===================  ===================

The edges over lie at the exits of the four bank channels (y 259 um, x 67 to 88 and 164 to 185) and
at the ends of the mouth blockages (y 124 and 228 um), where the bank buses turn into the middle
band. Three settings of the repair after global routing were tried on the same placed database and
judged at global routing; none helped, and none was kept:

========================================  ==============  ====================================
repair after global routing               edges over      tracks over 115%
========================================  ==============  ====================================
as committed                              9               41,619
no sizing of every cell (last gasp off)   7               40,364
no pin swapping                           8               46,235
no repair                                 36              -- (hold -13.1 ps at FF)
========================================  ==============  ====================================

Detailed routing then ended its 24 iterations with 4,199 violations (455 in signoff-9), four fifths
of them within 10 um of the mouth ends. The routed database's repair left 4,879 markers and setup at
-36.5 ps on its own extraction, the worst paths running from ``u_collector/wb_vector`` to the bank
write data pins (runs/placement-stability.rst). The mend's first round routed 2,713 nets again and
left 22,172 markers. Before its change the mend had also taken VDD and VSS among the nets of the
markers and gone on for three rounds to 57,915. The mend now leaves supply nets alone, stops after a
round that raises the count, and then keeps the repair's database (commits abd06ee and cb128a2), so
the final layout is the repair's, with 4,879 markers.

On sign-off's extraction (``make rc-timing``) the base reads setup -24.8 ps at SS and hold +3.4 ps at
FF in the func mode.

Final drop
----------

The drop's RTL synthesizes to 80,764 cells (80,741 before). Its placement read setup -17.5 ps, and
global routing left four gcell edges one track over (six in signoff-9), with 6,901 tracks over 115%.
Detailed routing ended with no violation, the repair left no marker and read setup +6.2 ps and hold
+10.1 ps at FF on its own extraction, and the mend had nothing to do. On sign-off's extraction the
drop reads setup +18.1 ps at SS and hold +8.5 ps at FF in the func mode.

Sign-off of the drop
--------------------

``make signoff SIGNOFF_LEVELS=svu_fp8 SIGNOFF_ARGS="--record -j 8"`` at commit cb128a2 took 87 minutes,
78 of them in sign-off. Lines of the run (report lines shortened)::

    PASS  lock, size, placement, structure, grid, design, bench (15 of 15), crossings, coverage,
          frozen (3 of 3), lvs (7 of 7), rtl, equiv, macros, gatesim (24 of 24), parasitics,
          electrical (13 of 13), slack (36 of 36), corners, power, ir, routing (5 of 5), mutants,
          drc, goals
    OPEN  sdc, exceptions, clocks, constrained
            error run: openroad had not finished after 60 minutes (patience = 3 triples every
            time-out) [open: tool: ...]
    figures: bench_accept_to_array_cycles=8 ... setup_slack_ns=0.018097 hold_slack_ns=0.008466
    SIGNOFF OPEN svu_fp8 (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions

Worst slack by mode and corner (ns), with the worst setup path from ``u_collector/wb_vector`` to the
write data of bank 7, copy 1 (an estimate, since the macro's views are typical only), and the worst
hold path from a multiply-add operand register to the conversion stage::

    func  SS setup 0.0181 hold 0.0259    shift SS setup 0.4172 hold 0.0259
    func  TT setup 0.1462 hold 0.0163    shift TT setup 0.5528 hold 0.0163
    func  FF setup 0.1963 hold 0.0085    shift FF setup 0.6252 hold 0.0085

Static IR drop is 13.9 mV (1.99%) on VDD, power on the sustained workload 235.0 mW at TT, coverage
100% of 1,004 lines and 319 branches, and 28 of 30 mutants (19 of 20 control) were caught; the three
survivors are the scoreboard's bypass select, the permute's compact and issue's slot check, which
``make prove-mutants-fp8`` proves to change nothing at the pins. The latency goal reads 8 (at most 8).

The project's checks on the drop's final layout passed but for global routing (four edges, listed):
the frozen check, the floorplan check (46.7% routed, 576 held links buffered, 16 chains of 1,036 and
1,037 flops), the SLVT share (19.6%), the scan shift through all 16 chains of the routed netlist, the
four-state start, the clock report, the early sign-off on the final DEF (sdc 22 of 22, constrained 19
of 19, exceptions 3 of 3), the clock check (port registers within 23.8 ps of the mean at SS, 19.8 at
TT and 17.9 at FF, clock-pin slew at most 44.8 ps at TT), the cell make-up, the conversion paths (EX1
to CV +79.1 ps placed and +96.5 ps on sign-off's extraction, CV to the port registers +40.8 and +25.5
ps), the hand-off views and the port timing through them (``signoff: 16 passed, 1 failed``).

Through the drop's Liberty views the disp\_ and ld\_ inputs read up to 70 ps worse than sign-off for
setup (disp_ctx[1] -66.5 ps, ld_ctx[0] -69.8 ps), where signoff-9's views read every input better. The
integration notes now ask for 70 ps of margin on the port paths closed on the views.

Sign-off of the base
--------------------

``make signoff SIGNOFF_LEVELS=svu SIGNOFF_ARGS="--record -j 8"`` followed the drop's, from commit
cb128a2's sources.
Sign-off took 81 minutes. Lines of the run (report lines shortened)::

    PASS  lock, size, placement, structure, grid, design, bench, crossings, coverage, rtl, equiv,
          macros, gatesim, parasitics, corners, power, ir, mutants, goals
    FAIL  lvs          6 of 7 items passed
            fail shorts: 544 shorts: _017569_ to _025593_ to _026910_ to _068568_, ...
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst hold144760/Y 0.3297 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.024809 ns (at least 0), u_collector/wb_vector$_DFF_P_/QN to
                 bank[4].u_bank/u_copy0/u_macro/wd_in[239]; 57 of 35175 endpoints miss
    FAIL  routing      3 of 40 items passed
            fail shorts: 951 shorts: _007588_ to net141349 on M2 at 75.726 129.753 um, ...
    FAIL  drc          3 of 11 items passed
            fail rule/M4.S.2: 476 of 'Min. horizontal spacing between M4 : 40nm' at (93.84, 136.19) ...
    OPEN  sdc, exceptions, clocks, constrained   (the audit's 60-minute time-out, 'tool:')
    SIGNOFF FAIL svu (not signed off): 19 passed; failed: routing, drc, lvs, slack, electrical;
          open: clocks, sdc, constrained, exceptions

Worst slack by mode and corner (ns)::

    func  SS setup -0.0248 hold 0.0195    shift SS setup 0.4404 hold 0.0195
    func  TT setup  0.1498 hold 0.0120    shift TT setup 0.5703 hold 0.0120
    func  FF setup  0.2022 hold 0.0034    shift FF setup 0.6393 hold 0.0034

The routing check's 5,981 spacing markers and 951 shorts, the deck's 782 markers and the 544 LVS
shorts lie at the ends of the channel mouth blockages, where the route and the repair left their
markers. Static IR drop is 13.9 mV (1.99%) on VDD, power 233.7 mW at TT, coverage 100% of 918 lines
and 279 branches, and 27 of 30 mutants (19 of 20 control) were caught. The latency goal reads 7. Each
failed check now stands in signoff/pending with its figure, and the base's global routing under the
project's key ``grt-overflow``.

The project's checks on the base passed but for global routing (nine edges, listed): the floorplan
check (45.7% routed, 576 held links buffered, 16 chains of 963 and 964 flops), the SLVT share (21.7%),
the scan shift through all 16 chains of the routed netlist, the four-state start, the clock report,
the early sign-off on the final DEF (sdc 22 of 22, constrained 19 of 19, exceptions 3 of 3), the clock
check (port registers within 18.6 ps of the mean at SS, 13.4 at TT and 10.7 at FF, clock-pin slew at
most 46.9 ps at TT) and its failing cases, the cell make-up, the hand-off views and the port timing
through them. Of the run's 16 steps, 14 passed and 2 failed (global routing and sign-off). The run
printed no summary line: the driver script was changed (commit c30fa37) while this run, started
before it, was reading it, and bash stopped at the summary with a syntax error. The committed script
parses, and the steps' results are those in the run's steps folder.

Result
------

==========================================  ====================  ====================
                                            signoff-9 (56e6754)   signoff-10
==========================================  ====================  ====================
accept to array, worst, base / drop         5 / 6 (cases of       7 / 8 (every class
                                            other contexts only)  ahead, both contexts)
drop verdict                                OPEN, 25 passed       OPEN, 25 passed
drop setup at SS / hold at FF               +17.2 / +8.0 ps       +18.1 / +8.5 ps
drop gcell edges over at GRT                6                     4
drop router violations after the route      292                   0
base verdict                                OPEN, 24 passed       FAIL, 19 passed
base setup at SS / hold at FF               +3.1 / +6.4 ps        -24.8 / +3.4 ps
base gcell edges over at GRT                0                     9
base markers after the repair               2                     4,879
==========================================  ====================  ====================

Not done in this run: no change to the floorplan, placement or synthesis was tried for the base's
global routing, and the base's layout of the current RTL is therefore not closed. No whole
``make signoff`` from an empty build folder was run on these sources; the stages were built in one
folder, and each level was judged once its layout was complete.
