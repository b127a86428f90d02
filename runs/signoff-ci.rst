Sign-off excerpts of the CI run
===============================

The CI driver (make ci) was run on a fresh clone of commit fa1a5a4 with an empty home folder. It ended with
``ci: 9 passed, 0 failed`` in about 30 minutes. These are the sign-off command's lines from that run. No whole
sign-off run has been made yet, because the design is not routed.

Function checks (lock, design, bench, mutants)::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        14 of 14 items passed, 88 s
    PASS  mutants      2 of 2 items passed, 312 s
            note: survivor 24 (all): rtl/svu_scoreboard.sv:89: u_issue.check[4] stuck at 1 in '{3{check[e].read_a}} & result_a[2:0]', in the logic of u_issue.bypass_a (Yosys's $and, pin A, bit 1 of 3)
            note: survivor 25 (all): rtl/svu_permute.sv:85: bit 0 of a constant inverted in '6'(j) >= group_base[4]', in the logic of u_permute.compact_zero (Yosys's $ge, pin A, bit 0 of 5)
            note: survivor 106 (control): rtl/svu_collector.sv:446: 'ex1_class == CLASS_INT' stuck at 1 in '(ex1_class == CLASS_INT) || (ex1_class == CLASS_INT_EX2)', in the logic of lane[0].u_lane.ex1_valid
    figures: bench_sustained_beats_per_kcycle=1000 bench_accept_to_array_cycles=5
    SIGNOFF PARTIAL svu (not signed off): 3 passed; not applicable: lock; not run: coverage, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corner

Early checks on the placed design of route-5::

    note: an early run on build/svu/svu_placed.def, with ideal clocks and no parasitics; 'signoff help early' says what it leaves out
    PASS  placement    2 of 2 items passed, 22 s
            note: only taps were judged, by the rows and by the 92806 of 92806 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 427 s
    PASS  constrained  19 of 19 items passed, 428 s
            note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
    PASS  sdc          22 of 22 items passed, 433 s
    SIGNOFF PARTIAL svu (not signed off): 4 passed; not applicable: lock; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc

The three mutant survivors are argued in the testbench README (section Not checked) to change nothing at
the pins. The placement check above judged only taps, as an early run does; slack, clocks, routing,
power, IR drop, DRC and LVS were not run.

The lock check was not applicable in that clone, which had no copy of the locked limits beside it. The
same function checks run in the project folder passed the lock check (2 of 2 items).
