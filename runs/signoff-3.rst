Second and third whole sign-off runs of the base revision
=========================================================

Both runs judge the layout of mouth-30 (runs/routing-closure.rst): the frozen RTL (commit 65fa899), the
floorplan and placement of commit 3bd8c52, the repair of the routed database, fill, final stage and
GDS, eight threads throughout. Signoff-2 ran ``make signoff`` on that layout as it was first built.
Its netlist checks could not read the routed netlist, where the scan restitch had given each lockup
latch and its output net one name; commit e541208 names them apart, and the clock tree, routes, repair
and final stage were built again from the same placement (build folder b2) with the same results
stage by stage (tree +0.6 ps, global route +4.8 ps, 65 router violations, 8 markers after the repair).
Signoff-3 is ``make signoff`` on that rebuild. The sign-off configuration of signoff-3 is that of
commit e541208, with the pending list cut to the misses still expected.

Signoff-2
---------

Lines of the run (report lines shortened)::

    PASS  lock, size, placement, design, bench, coverage, grid, mutants, macros, corners
    OPEN  rtl, structure, crossings, equiv, power, ir; gatesim 12 of 13
            error run: yosys exited with 1: .../layout/final.v:471457: ERROR: Cannot add cell
            `\scan_lockup_leaf_10_0' because a signal with the same name was already created
    FAIL  lvs          7 of 9 items passed
            fail pending/shorts: nothing fails under the pending row svu:lvs:shorts: remove the row
    OPEN  parasitics   0 of 3 items passed
            fail SS: 10 of 103680 loaded nets have no or partial parasitics: scan_lockup_leaf_10_0, ...
    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row svu:electrical:slew/*
    FAIL  drc          3 of 6 items passed
            fail pending/rule/M6.W.2: nothing fails under the pending row svu:drc:rule/M6.W.2
    FAIL  slack        36 of 37 items passed
            fail pending/setup/func/SS: nothing fails under the pending row svu:slack:setup/func/SS
    OPEN  routing      4 of 5 items passed
            fail rules/Metal_Spacing/M4: 8 ... _015414_ and inst:bank[3].u_bank/u_copy1/u_macro at
            184.817 306.360 um, ...

The FAIL lines are pending rows of signoff-1 under which nothing failed any more: LVS, the DRC rules of
the power grid, the L2 bus slew and setup at SS all passed. The run was stopped after its routing check,
before clocks, sdc, constrained, exceptions, goals, levels and record had reported.

Signoff-3
---------

Lines of the run::

    PASS  lock, size, placement, design, bench, grid, coverage, macros, mutants
    FAIL  structure    6 of 7 items passed
            fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input":
            disp_op[43], disp_op[44], disp_op[45], disp_op[54], disp_op[55] and 8 more
    FAIL  crossings    3 of 4 items passed
            fail other/core_rst_n: core_rst_n, cfg_rst_n: matches no crossing that an earlier entry
            has not taken
    FAIL  gatesim      12 of 24 items passed
            fail final/test=csr: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [cycle 1]
            test csr: cfg_clken high in two consecutive cycles (and so every test)
    ERROR power, ir    the workload test=workload fails on the final netlist
    FAIL  equiv        4 of 6 items passed
            fail outputs: 2 of 1943 outputs differ from the synthesised netlist: mac_op_b[6], st_data[240]
            fail registers: 206 of 15417 registers' next states differ from the synthesised netlist
    PASS  lvs          7 of 7 items passed
    FAIL  rtl          3 of 6 items passed
            fail outputs: 2 of 1943 outputs differ from the RTL: mac_op_b[6], st_data[240]
            fail registers: 196 of 15417 registers' next states differ from the RTL
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  drc          3 of 3 items passed

Setup and hold are met in func and shift at every corner with extracted parasitics (the SRAM paths
rest on the typical-only SRAM views and are estimates), and LVS, slew and load, and DRC on the deck's
windows pass.

Causes and fixes
----------------

- Function. Tracing the routed netlist back from st_data[240] led to u_load/port[1].data_q[255], and
  from mac_op_b[6] to u_mac_port/mac_op_c[69]; the placed netlist drives them from u_store/port[240]
  and u_mac_port/mac_op_b[6]. Both wrong drivers are last flops of scan chains after the restitch, and
  both right ones were last flops before it. The restitch took each chain's link towards scan_out at
  whatever buffer the old last flop reached it through, and repair had shared those buffers with the
  flop's own loads, which then moved to the new last flop. The tree stage's netlist of signoff-3's
  layout is not equal to the RTL (the equivalence checker, exit 1), so the fault arises there. Commit 73c317f moves the
  link only at the buffer nearest the flop that serves scan_out alone; the tree stage rebuilt with it
  drives both outputs from their own registers and is proved equal to the RTL (the equivalence checker, exit 0).
- Gate-level simulation. Every test of the routed netlist stopped at its first cycle on the bench's
  cfg_clken spacing check, from every start, while the synthesized netlist passes them all. The two
  registers that make cfg_clken (the divider toggle and the cfg_clken port register) are not among
  the points that differ, and the cause is not yet traced. Reading the RTL gives one: both registers
  load the same value and neither has a reset, so a power-up with the toggle at 0 and the port register
  at 1 makes cfg_clken high in the first two cycles, which the RTL's own assertion forbids (from the
  first edge on the two are equal, so only the first cycle is wrong, and the bench checks from there). The RTL runs
  of the testbench never start from such a state, and the four-state start check sees only unknowns
  there. Whether this is what the gate-level runs hit, and why the synthesized netlist passes from the
  same starts, was not checked; the run on the mended restitch is to show whether the failure stays.
- Structure. Bits 45:43 of the op word (cvt_half, cvt_scale) are read only by the final drop's widening
  unit, and bits 63:54 are ignored; they are now listed under [[allow]] with that reason, as are the
  lockup latches.
- Crossings. The shift-mode entry for the reset inputs matched no crossing (the reset inputs are timed
  as synchronous there) and was removed.

The run's last lines::

    OPEN  routing      4 of 5 items passed
            fail rules/Metal_Spacing/M4: 8 ... _015414_ and inst:bank[3].u_bank/u_copy1/u_macro ...
    ERROR sdc, exceptions, constrained, clocks   0 of 1 items passed, 5824 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every
            time-out); see .../timing/func/SS/audit.log
    PASS  goals        2 of 2 items passed
    N/A   record       11 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL svu (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings,
    power, ir, clocks, sdc, constrained, exceptions; open: routing

The timing audit behind clocks, sdc, constrained and exceptions ran single-threaded for its whole
time-out on func at SS and wrote nothing to its log; why it does not end was not read. runs/signoff.csv
holds the figures that this run recorded (``--record``), those of signoff-3's layout.

Signoff-4: the restitch mended
------------------------------

Commit 73c317f was built from signoff-3's placement (build folder b3): the clock tree and every later
stage ran again. The tree stage's netlist is proved equal to the RTL by the equivalence checker, and st_data[240] and
mac_op_b[6] are again driven from their own registers. The rebuild did not route as well:

==========================  ==========  ==========
figure                      signoff-3   signoff-4
==========================  ==========  ==========
tree WNS, SS (ps)           +0.6        +0.7
global route WNS, SS (ps)   +4.8        +3.8
gcell edges over reserve    1           3
router violations (16 it.)  65          410
markers after the repair    8           47
repair's setup, SS (ps)     +5.4        -14.3
repair's hold, FF (ps)      +7.2        +3.7
SLVT share, final           19.3%       34.2%
utilization, final          45.6%       45.8%
==========================  ==========  ==========

The hold repair after the tree changed 35,695 cells there, 22,020 of them to another threshold
voltage, where signoff-3's changed five; the restitched links differ, and the flow bounds neither the
repair's SLVT share nor its reach. Only the checks that the restitch fix bears on were run at
sign-off (``signoff run ... --only structure,crossings,equiv,rtl,gatesim,power,ir,lvs``)::

    PASS  structure    7 of 7 items passed (latches that are listed: 10, unread inputs: 13)
    PASS  crossings    3 of 3 items passed
    FAIL  equiv        6 of 7 items passed
            fail pending/*: nothing fails under the pending row svu:equiv: remove the row
    FAIL  rtl          6 of 7 items passed
            fail pending/*: nothing fails under the pending row svu:rtl: remove the row
    OPEN  gatesim      12 of 24 items passed
            fail final/test=csr: fails from seed1: BENCH FAIL, after: [cycle 1] test csr: cfg_clken
            low in two consecutive cycles away from the fourth edge after cfg_rst_n rose (and so every
            test, from seed 1 only)
    FAIL  lvs          6 of 7 items passed
            fail shorts: 11 shorts: _016092_ to _058346_, _057429_ to net160199, ...

The routed netlist now matches the RTL and the synthesized netlist (the FAIL lines of equiv and rtl are
only the pending rows of signoff-3). Own checks on the final layout: the floorplan check passes (45.8%),
the scan shift passes through all 16 chains of the routed netlist, and the SLVT check fails at 34.2%.
The gate-level runs now fail from one random start of four, with cfg_clken low where it should rise,
which fits the divider's power-up hazard better than the restitch fault: it needs the RTL change that
is listed in signoff/pending, and the RTL is frozen.

Power passed (its FAIL line is only signoff-3's pending row): 0.236 W on the sustained workload, an
estimate since the SRAMs count with the locked 8 and 2 mW. The static drop on VDD is 29.4 mV, 4.20% of
0.7 V against 2.5%, worst at the bank macros' supply pins beside the column gap (x = 105 and 148 um, in
both bank blocks), where the M7 straps that join M6 to the M8 mesh stand 27 um apart; signoff-1's grid,
which joined every M5 strap to M8 by stacked vias, never had its drop measured. More M7 straps are the
next change. VSS drops 27.2 mV (3.88%), worst beside the column gap too. The run ended SIGNOFF FAIL, with
equiv, rtl and power failing only on signoff-3's pending rows, and lvs (11 shorts) for real.
