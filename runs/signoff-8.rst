Eighth sign-off run: both revisions
===================================

Signoff-8 is the first sign-off of both revisions, the base `svu` and the final drop `svu_fp8`, with
the flow of commit bb331e8. Both layouts were built from an empty build folder on this machine, the
base on eight threads and the drop on seven, the drop starting from the base's final DEF for its
outline, macros and pins. ``make signoff SIGNOFF_ARGS=--record`` was then run on a fresh clone of
commit bb331e8 with that build folder: it found every layout stage of both revisions up to date by the
content of its inputs, drew the pictures again and ran the sign-off command and the project's checks.
The drop's lane of that run went wrong (section `The drop's lane`_) and was stopped; the drop was laid
out again from its synthesis and signed off by ``make signoff SIGNOFF_LEVELS=svu_fp8`` on a clone of
commit d50e8f9, whose flow inputs are those of bb331e8.

The layouts
-----------

Two changes since signoff-7 shaped them. The scan link buffers of the held L2 stage 1 nets join their
register's region (commit 4321082), and a mend stage follows the repair (commit 03b0715). In both
layouts the repair's last route left two shorts where more nets meet than there are tracks, at the
end of the south channel mouth blockage east of the centre (base: M2 and M4 at (168.9, 127.6) and
(168.9, 131.0) um; drop: M6 at (174.6, 129.2) and (175.7, 130.4) um). Further calls of the router's
mending left them as they were, so ``make mend`` destroys the wires of each marker's nets and routes
them again from an incremental global route. One round cleared both layouts (four nets each).

=========================================  ==================  ==================  ==================
                                           signoff-7 (base)    signoff-8 base      signoff-8 drop
=========================================  ==================  ==================  ==================
synthesized cells (registers)              73,911              73,929 (15,412)     80,741 (16,585)
placed cells, utilization                  93,999, 44.8%       93,999, 44.8%       102,199, 46.0%
placed setup at SS (estimated)             -32.3 ps            -32.3 ps            -23.2 ps
after the tree, setup at SS (estimated)    +0.1 ps             +1.8 ps             +7.4 ps
gcell edges over their reserve at GRT      6                   0                   6
setup at SS after global routing           -18.9 ps            -18.5 ps            -12.6 ps
router markers after 24 iterations         239                 455                 292
markers after the repair / the mend        0 / --              2 / 0               2 / 0
routed cells, utilization                  100,962, 45.7%      98,216, 45.3%       107,869, 46.9%
SLVT share, final                          22.2%               23.2%               21.0%
on sign-off's extraction (rc-timing),      +12.9, +7.5         +3.1, +6.4          +17.2, +8.0
func setup at SS, hold at FF (ps)
=========================================  ==================  ==================  ==================

The base's placement, tree and global route repeat signoff-7's to within a few picoseconds, and its
global route now ends with no gcell edge over its reserve. The drop's ends with six, one track each,
at the ends of the south mouth blockages (y 118 to 130 um), where signoff-7's base had them too.
Before the mend the base read +19.2 ps of setup on sign-off's extraction. One of the rerouted nets is
write data bit 23 of bank 7, copy 1, whose new wire around the short costs 16 ps: the base's worst
setup endpoint is now ``bank[7].u_bank/u_copy1/u_macro/wd_in[23]`` at +3.1 ps, the next +19.2 ps.
The drop's rerouted nets are off its worst paths.

The conversion stage of the drop, read at placement with ``make conversion-paths`` (SS, ideal clocks,
estimated wires): EX1 to CV +114.5 ps, CV to the port registers +22.8 ps, the exponent adder's ripple
of five full adders being most of the latter.

Sign-off of the base
--------------------

Lines of the run (report lines shortened)::

    PASS  size, design, placement, structure, bench, grid, coverage, macros, crossings, mutants,
          equiv, rtl, gatesim (24 of 24), lvs (7 of 7), parasitics, power, corners, drc, ir,
          routing (5 of 5), goals
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    OPEN  sdc, exceptions, clocks, constrained
            error run: openroad had not finished after 60 minutes (patience = 3 triples every
            time-out) [open: tool: ...]
    N/A   lock         (no lock copy beside a standalone clone, so nothing was compared)
    figures: synth_cells=73911 cell_area_um2=14404 power_mw=233.22 setup_slack_ns=0.003145
             hold_slack_ns=0.006397
    SIGNOFF OPEN svu (not signed off): 23 passed; open: clocks, sdc, constrained, exceptions

The lock check has nothing to compare in a clone that stands alone, as in CI; it passed in signoff-7,
run from the project's own checkout, and the lock copy has not changed since.

Worst slack by mode and corner (ns)::

    func  SS setup 0.0031 hold 0.0255    shift SS setup 0.4816 hold 0.0255
    func  TT setup 0.1420 hold 0.0154    shift TT setup 0.5969 hold 0.0154
    func  FF setup 0.1932 hold 0.0064    shift FF setup 0.6575 hold 0.0064

The flow's own timing on sign-off's extraction (``make rc-timing``) read the same func figures, +3.1 ps
and +6.4 ps. Static IR drop is 13.9 mV (1.99%) on VDD and 13.4 mV (1.91%) on VSS, and power on the
sustained workload 233.2 mW at TT, both estimates on the locked SRAM powers. Coverage is 100% of lines
and branches. 27 of 30 mutants (19 of 20 control) were caught; the survivors are those of signoff-7:
the scoreboard's bypass select (``u_issue.bypass_a``), the collector's bank read enable
(``u_collector.ra_bank_read``), the permute's compact (``u_permute.compact_zero``) and issue's slot
check (``u_issue.in_flight[0].slot_ok``).

The project's checks on the same layout all passed (build/svu/signoff-steps): global routing with no
edge over, the floorplan check (45.3% routed, every one of the 576 held links buffered beside its
register, 16 chains of 963 and 964 flops), the SLVT share (23.2%), the scan shift through all 16
chains of the routed netlist, the four-state start and the clock report. The stand-ins for the audited
checks:

=====================================  =====================================================  ======
check                                  result                                                 step
=====================================  =====================================================  ======
early sign-off on the final DEF,       sdc 22 of 22, constrained 19 of 19, exceptions 3 of    pass
both modes, chains stitched            3 (15 minutes)
port registers within 30 ps of the     3,616 core_clk port registers: farthest 18.4 ps at     pass
mean clock arrival                     SS, 15.6 at TT, 13.5 at FF (u_l2_stage2/valid_q);
                                       91 cfg_clk ones within 2.1 ps
clock-pin slew at TT                   15,446 clock pins, worst 34.3 ps (limit 60)           pass
the clock check on a register          fails at u_mac_port/mac_op_a[0], 56.4 ps at SS        pass
clocked 60 ps late
=====================================  =====================================================  ======

The hand-off views were built from this layout, and the port paths through them read, against
sign-off, outputs 21.3 to 22.1 ps worse for setup and 12.6 to 13.1 ps worse for hold, inputs 31.7 to
60.1 ps better for setup (a few disp\_ and ld\_ inputs up to 93.8 ps worse) and up to 11.4 ps better
for hold, and the axi\_ inputs up to 270.7 ps worse for setup (runs/port-timing-views.rst gives the
cause). The mean clock arrival written beside the views is 308.9 ps at SS and 192.2 ps at FF.

=====================================  ==================  ==================
                                       signoff-7           signoff-8
=====================================  ==================  ==================
verdict                                OPEN, 24 passed     OPEN, 23 passed
                                                           (lock not
                                                           applicable)
open                                   4 'tool:' rows      4 'tool:' rows
setup at SS                            +12.9 ps            +3.1 ps
hold at FF                             +7.5 ps             +6.4 ps
gcell edges over at global routing     6                   0
floorplan check                        fail (two link      pass
                                       buffers 28.0 and
                                       35.6 um away)
IR drop VDD / VSS                      1.99% / 1.91%       1.99% / 1.91%
power at TT                            233.8 mW            233.2 mW
routed cells                           100,962             98,216
=====================================  ==================  ==================

The layout read +19.2 ps of setup on sign-off's extraction before the mend. The mend's new wire for
bank 7's write data bit 23 (section `The layouts`_) set the worst path at +3.1 ps, which meets the limit
but keeps less than the repair's own 5 ps margin; the mend reroutes without timing.

The drop's lane
---------------

In the first ``make signoff`` of both revisions the drop's steps after its layout called the project's
make targets on the drop's folder with BUILD alone. Those targets depend on the stages of that folder,
whose inputs then read as the base's RTL and floorplan, so ``make check-grt-overflow`` rebuilt the
drop's folder from the base's RTL through global routing (1,014 s) and passed on that. The lane was
stopped before its sign-off could judge the mixed folder, and the run ended ``signoff: 19 passed, 0
failed``, counting the base's fourteen steps and the five drop steps made before the stop. Every drop step after the layout now goes
through ``make fp8-flow-TARGET``, which passes the drop's sources and floorplan settings (commit
d50e8f9). The drop's layout was then built again from its synthesis, at the same thread count, and
repeated the first one: the same placed setup (-23.2 ps), tree (+7.4 ps) and global route (-12.6 ps,
six edges).

Sign-off of the drop
--------------------

Lines of the run (``make signoff SIGNOFF_LEVELS=svu_fp8``, report lines shortened)::

    PASS  size, structure, placement, design, bench, coverage, grid, crossings, mutants, equiv,
          frozen (3 of 3), gatesim (24 of 24), rtl, macros, lvs (7 of 7), parasitics, corners,
          drc, power, ir, routing (5 of 5), goals
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    OPEN  sdc, exceptions, clocks, constrained
            error run: openroad had not finished after 60 minutes [open: tool: ...]
    figures: synth_cells=80723 cell_area_um2=15812 power_mw=236.03 setup_slack_ns=0.017165
             hold_slack_ns=0.007956
    SIGNOFF OPEN svu_fp8 (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions

The frozen check found 0 changes of pins, pin order and outline against the base's final DEF.

Worst slack by mode and corner (ns)::

    func  SS setup 0.0172 hold 0.0246    shift SS setup 0.4533 hold 0.0246
    func  TT setup 0.1347 hold 0.0158    shift TT setup 0.5761 hold 0.0158
    func  FF setup 0.1920 hold 0.0080    shift FF setup 0.6414 hold 0.0080

Static IR drop is 13.9 mV (1.99%) on VDD and 13.4 mV (1.91%) on VSS, the same places as the base's
(bank 6 and the predicate file), and power on the sustained workload 236.0 mW at TT, 2.8 mW more than
the base; both are estimates on the locked SRAM powers. Coverage is 100% of lines and branches, and
27 of 30 mutants (19 of 20 control) were caught, with the base's four survivors.

The project's checks on the drop's final layout (build/svu_fp8/signoff-steps): global routing fails
(six edges, listed), and the rest pass: the floorplan check without a utilization target (46.9%
routed, 576 held links buffered, 16 chains of 1,036 and 1,037 flops), the SLVT share (21.0%), the
scan shift through all 16 chains of the routed netlist, the drop's four-state start and the clock
report. The stand-ins for the audited checks pass: the early sign-off on the final
DEF (sdc 22 of 22, constrained 19 of 19, exceptions 3 of 3, 12 minutes), and the clock check, with
the 3,614 core_clk port registers within 24.5 ps of the mean at SS (``u_l2_stage1/valid_q``), 22.0 ps
at TT and 20.6 ps at FF, the 91 cfg_clk ones within 2.0 ps, and clock-pin slew at most 38.1 ps at TT.
The conversion stage on sign-off's extraction (``make conversion-paths``, SS): EX1 to CV +91.4 ps,
CV to the port registers +32.1 ps. Port paths through the drop's views read outputs 22 to 24 ps worse
and most inputs 34 to 61 ps better than sign-off for setup, inputs up to 12.6 ps better for hold, and
the axi\_ inputs up to 232.6 ps worse; the mean clock arrival beside the views is 334.6 ps at SS and
207.4 ps at FF.

``make signoff`` ended ``signoff: 16 passed, 1 failed`` for the drop's lane, the failure being its global
routing.

