Ninth sign-off run: both revisions in one make signoff
======================================================

Signoff-9 is the first ``make signoff`` that built and judged both revisions in one run. It was made on
a fresh clone of commit 56e6754, with an empty home folder and a build folder that was empty at the
start, on a machine that had not run the project before: ``make signoff SIGNOFF_ARGS=--record``. The
base was built from its RTL to GDS on eight threads, then its sign-off and checks ran beside the
drop's layout on seven threads, which took its outline, macros and pins from the base's final DEF.
The clone stood beside the locked limits, so the lock check compared them in both levels.

Both layouts repeat signoff-8's, which was built stage by stage over two runs at commits bb331e8 and
d50e8f9 with the same flow inputs. The four layout pictures that the run drew are byte for byte those
of signoff-8 in runs/images, and every sign-off figure of both revisions is the same.

============================  ============  ==========================================================
step                          time          result
============================  ============  ==========================================================
drop synthesis                29 s          beside the base's layout
base layout to GDS            75 min        pictures and timing on sign-off's extraction included
base sign-off                 88 min        SIGNOFF OPEN, four 'tool:' rows
base checks and views         13 min        14 of 14 steps of the base's lane pass
drop layout to GDS            96 min        beside the base's sign-off
drop frozen and GRT checks    1 min         frozen check passes, GRT six edges over (listed)
drop sign-off                 95 min        SIGNOFF OPEN, four 'tool:' rows
drop checks and views         12 min        11 of 11 steps after the sign-off pass
whole run                     4 h 37 min    ``signoff: 30 passed, 1 failed``, exit 2
============================  ============  ==========================================================

Sign-off of the base
--------------------

Lines of the run (report lines shortened)::

    PASS  lock         2 of 2 items passed
    PASS  size, design, placement, structure, bench, grid, coverage, crossings, equiv, mutants,
          gatesim (24 of 24), rtl, macros, parasitics, corners, lvs (7 of 7), drc, power,
          routing (5 of 5), ir, goals
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    OPEN  sdc, exceptions, clocks, constrained
            error run: openroad had not finished after 60 minutes (patience = 3 triples every
            time-out) [open: tool: ...]
    SIGNOFF OPEN svu (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions

Worst slack by mode and corner (ns)::

    func  SS setup 0.0031 hold 0.0255    shift SS setup 0.4816 hold 0.0255
    func  TT setup 0.1420 hold 0.0154    shift TT setup 0.5969 hold 0.0154
    func  FF setup 0.1932 hold 0.0064    shift FF setup 0.6575 hold 0.0064

Static IR drop is 13.9 mV (1.99%) on VDD, power on the sustained workload 233.2 mW at TT, coverage
100% of lines and branches, and 27 of 30 mutants (19 of 20 control) were caught, with the four
survivors of signoff-8. The timing audit was tried again in this run and again had not ended after
its 60-minute time-out, so its four checks stay open as 'tool:' rows.

The project's checks on the base all passed: global routing with no edge over, the floorplan check
(45.3% routed, 576 held links buffered, 16 chains of 963 and 964 flops), the SLVT share (23.2%), the
scan shift through all 16 chains of the routed netlist, the four-state start, the clock report, the
early sign-off on the final DEF (sdc 22 of 22, constrained 19 of 19, exceptions 3 of 3), the clock
check (port registers within 18.4 ps of the mean at SS, 15.6 at TT and 13.5 at FF, clock-pin slew at
most 34.3 ps at TT, no clock pin without a clock or a slew), both failing cases of the clock check,
the cell make-up, the hand-off views and the port timing through them.

Sign-off of the drop
--------------------

Lines of the run (report lines shortened)::

    PASS  lock         2 of 2 items passed
    PASS  size, placement, structure, design, bench, grid, crossings, coverage, mutants, equiv,
          gatesim (24 of 24), frozen (3 of 3), rtl, macros, lvs (7 of 7), power, parasitics,
          corners, ir, drc, routing (5 of 5), goals
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    OPEN  sdc, exceptions, constrained, clocks
            error run: openroad had not finished after 60 minutes [open: tool: ...]
    SIGNOFF OPEN svu_fp8 (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions

Worst slack by mode and corner (ns)::

    func  SS setup 0.0172 hold 0.0246    shift SS setup 0.4533 hold 0.0246
    func  TT setup 0.1347 hold 0.0158    shift TT setup 0.5761 hold 0.0158
    func  FF setup 0.1920 hold 0.0080    shift FF setup 0.6414 hold 0.0080

Static IR drop is 13.9 mV (1.99%) on VDD, power on the sustained workload 236.0 mW at TT, coverage
100% of lines and branches, and 27 of 30 mutants (19 of 20 control) were caught with the testbench of
56e6754. The frozen check found the pins, the pin order and the outline unchanged from the base's
final DEF of the same run.

The project's checks on the drop's final layout passed, but for global routing: the floorplan check
without a utilization target (46.9% routed, 576 held links buffered, 16 chains of 1,036 and 1,037
flops), the SLVT share (21.0%), the scan shift through all 16 chains of the routed netlist, the
drop's four-state start, the clock report, the early sign-off on the final DEF (sdc 22 of 22,
constrained 19 of 19, exceptions 3 of 3), the clock check (port registers within 24.5 ps of the mean
at SS, 22.0 at TT and 20.6 at FF, clock-pin slew at most 38.1 ps at TT, no clock pin without a clock or
a slew), the cell make-up, the conversion paths (EX1 to CV +114.5 ps placed and +91.4 ps on sign-off's
extraction, CV to the port registers +22.8 and +32.1 ps), the hand-off views and the port timing
through them. The drop's global routing failed as in signoff-8, with six gcell edges one track over
their reserve (``congestion: 6 tracks over capacity on 6 gcell edges``); it stays listed in
signoff/pending.

The run ended::

    svu: SIGNOFF OPEN svu (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions
    svu_fp8: SIGNOFF OPEN svu_fp8 (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions
    signoff: 30 passed, 1 failed
    signoff: the design is not signed off at every level

Against signoff-8
-----------------

=====================================  ====================  ====================
                                       signoff-8             signoff-9
=====================================  ====================  ====================
runs                                   two, at bb331e8 and   one ``make signoff``
                                       d50e8f9, stage by     at 56e6754, empty
                                       stage                 build folder
base verdict                           OPEN, 23 passed,      OPEN, 24 passed
                                       lock not applicable
drop verdict                           OPEN, 24 passed       OPEN, 25 passed
open at each level                     4 'tool:' rows        4 'tool:' rows
setup at SS, base / drop               +3.1 / +17.2 ps       +3.1 / +17.2 ps
hold at FF, base / drop                +6.4 / +8.0 ps        +6.4 / +8.0 ps
IR drop VDD, base / drop               1.99% / 1.99%         1.99% / 1.99%
power at TT, base / drop               233.2 / 236.0 mW      233.2 / 236.0 mW
routed cells, base / drop              98,216 / 107,869      98,216 / 107,869
drop's gcell edges over at GRT         6                     6
project's steps                        14 of 14 and 16 of    30 of 31
                                       17 in two runs
=====================================  ====================  ====================

The lock check passed at both levels, because the clone stood beside the locked limits. The
``--record`` option wrote every figure to runs/signoff.csv again and left it unchanged.

Not run in this run: the drop's testbench and mutant proofs of the later commits 77466d8 to 3ca1b98,
which change no layout input. CI on a fresh clone of 3ca1b98 ran them: the drop's function checks
caught 28 of 30 mutants (19 of 20 control) and the three proofs of ``make prove-mutants-fp8`` passed
with their failing cases failing.
