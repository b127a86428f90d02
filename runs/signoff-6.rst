Sixth sign-off run of the base revision
======================================

Signoff-6 judges the layout of build folder b7, built from an empty folder with the flow of commit
7fb6d3b on eight threads: signoff-5's flow with the macro rows of each bank block and the predicate
macros 0.288 um apart, and the repair of the routed database taking every gain and its further
rounds. Sign-off ran as ``signoff run signoff/svu.toml -D build=build/b7 --record``, with the pending
list of commit 589c045; the project's own checks of ``make signoff`` ran on the same layout through
their make targets.

Layout
------

=========================================  ===============  ===============
                                           signoff-5        signoff-6
=========================================  ===============  ===============
placed cells, setup at SS (estimated)      92,463, -71.4    92,485, -110.2
after the tree, setup at SS (estimated)    -52.9            +0.7
gcell edges over their reserve at GRT      5                1
setup at SS after global routing           -46.1            -8.0
router violations after 6 / 24 iterations  624 / 11         1,055 / 50
markers after the route / the repair       14 / 8           45 / 0
setup at SS after the repair (own          -16.1            +4.9
extraction), hold at FF                    +2.5             +3.4
SLVT share, final                          20.2%            21.4%
=========================================  ===============  ===============

The macro row gap took away the markers where macros abut, and the repair closed the rest. Placement
setup differs widely between the two layouts (-71.4 and -110.2 ps) for a change of 0.288 um in the
macro rows; the clock tree repair recovered it in signoff-6 and not in signoff-5. Why the two
placements differ so much was not read.

Sign-off
--------

Lines of the run (report lines shortened)::

    PASS  lock, size, design, placement, structure, bench, grid, coverage, macros, crossings,
          mutants, equiv, gatesim (24 of 24), rtl, lvs (7 of 7), parasitics, corners, power,
          drc, ir, goals
    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_l2_stage2/bus_q[239]$_DFF_P_/SI 0.3669 ns
            (at most 0.32); 0.3357 at TT, 0.321 at FF, the same in shift [open]
    OPEN  sdc, exceptions, constrained, clocks
            error run: openroad had not finished after 60 minutes (patience = 3 triples every
            time-out) [open: tool: ...]
    figures: power_mw=233.56 setup_slack_ns=0.006821 hold_slack_ns=0.00143 cell_area_um2=14716
    SIGNOFF OPEN svu (not signed off): 23 passed; open: clocks, electrical, sdc, constrained,
    exceptions

Worst slack by mode and corner (ns)::

    func  SS setup 0.0068 hold 0.0208    shift SS setup 0.4399 hold 0.0208
    func  TT setup 0.1413 hold 0.0121    shift TT setup 0.5704 hold 0.0121
    func  FF setup 0.1921 hold 0.0014    shift FF setup 0.6391 hold 0.0014

Static IR drop is 13.9 mV (1.99%) on VDD and 13.4 mV (1.91%) on VSS, and power on the sustained
workload 233.6 mW at TT, both estimates on the locked SRAM powers. The run took 93 minutes, 60 of
them in the timing audit. Every check that ran passed except the slew of one scan input, which is
listed, so the verdict is OPEN; the four checks behind the audit stand as 'tool:' rows.

The project's own checks on the same layout: the floorplan and scan check passes (utilization 44.6%,
16 chains of 963 to 964 flops), the SLVT share is 21.4%, the scan shift of the routed netlist passes through all 16 chains, and
``make clock-report`` gives a core_clk latency of 331.7 to 472.2 ps at SS, the latest at the SRAM
clock pins of bank 1.

Causes and fixes
----------------

- Setup and hold are met at every corner in both modes, setup by 6.8 ps at SS and hold by 1.4 ps at
  FF. Hold at sign-off reads about 2 ps below the repair's own extraction here (+3.4 ps) and in
  signoff-5 (+2.5 ps there, -0.055 ps at sign-off), and the repair aims at 2 ps. Raising its hold
  margin (ECO_HOLD_MARGIN) to 5 ps is the next change; it was not made, so that the flow at this
  commit is the one that built this layout.
- Slew. The scan input of u_l2_stage2/bus_q[239] at the east edge has 367 ps at SS against 320. Its
  scan link comes from u_l2_stage1/bus_q[336] at the west edge, on that register's output net, which
  also feeds the L2 bus repeater in the column gap and which the flow holds against repair so that
  the repeater stays where it is (flow/l2_repeaters.tcl). The restitch therefore leaves one long,
  unbuffered scan link on a held net; signoff-5 had the same at bus_q[551]. The fix is for the
  restitch to take such a link from a buffer of its own beside the stage 1 register, which leaves the
  held net short; it is not made yet (signoff/pending).
- The timing audit did not end, as in signoff-5 (runs/power-grid-and-slvt.rst); the four checks stand
  as 'tool:' rows.
- Global routing left one gcell edge one track over its reserve (make check-grt-overflow).
