Placement structure of the base revision
========================================

Runs placement-rtl-4 to placement-rtl-17 took the RTL through synthesis, the floorplan, scan and
placement to find why placement-rtl-3 missed by 255 ps, overflowed by 7,851 tracks and grew from 67,076
synthesized cells to 94,218 placed ones. The RTL changed three times during these runs, and each run
synthesized the RTL as it stood:

================  ==================  =================
runs              netlist SHA-256     synthesized cells
================  ==================  =================
4 to 12           b7be357609af...     67,454
13 and 14         074855de8958...     66,187
15                1f16a2aed9b3...     71,165
16 and 17         550d172811d3...     71,308
================  ==================  =================

Runs 4 to 12 placed the same netlist as placement-rtl-3. Timing is at the slow corner with wires estimated
from the placement, ideal clocks, 5% derates and 30 ps of uncertainty. Congestion is from a global route
of the placed design.

Where the cells came from
-------------------------

The cells of placement-rtl-3 were counted by the names that each step gives the cells it adds::

    synthesized, scan replaced        67,454
    port buffers (input, output)       2,546
    timing-driven global placement    23,341   (4,166 of them on scan_en, 421 on u_load/drain)
    design-rule repair (load_slew)     1,382
    tie cells                            144

The placer's timing-driven mode buffers the netlist twice while it spreads the cells, and by default it
keeps both rounds. The first round comes at an overflow of 0.3, when the cells are still far from their
places, and its buffers ended as chains once the cells had moved: 16 buffers and 471 ps on the worst
scan_en path, 22 buffers and 610 ps from u_load/drain to bank 3. The 144 tie cells drive the D pins of
96 registers of the op queues whose input is a constant (``u_opq/context_queue[*].slot[*].value[5]`` and
``[6]``); they serve no function and are a matter for the RTL. The 9,622 taps are not counted as cells.

place_checks now writes these counts into the summary (``added_*``) for every run.

Fixes
-----

Scan enable.
    Sign-off holds scan_en by case analysis in both modes, so its 450 ps budget in the flow's constraints
    only steered placement and repair. During global placement the net is now ideal and kept from the
    placer's repairs, and afterwards ``flow/scan_enable_tree.tcl`` builds a placed tree from the pin: a
    trunk of BUFx12f every 70 um to a root at the centre of the loads, then four levels found by cutting
    the loads across their longer side (leaves of at most 16 pins within 30 um). The tree takes about
    550 ps at the slow corner, so the budget is now 200 ps. In run 16 it has 1,005 buffers for 14,977
    pins, in place of 4,166 buffers on placement-rtl-3, and its worst path meets with 128 ps in hand.
    Timing repair takes out some of the tree's upper buffers where slack allows (160 of 1,165 in run 16).

Port registers.
    ``regions.tcl``, written by the floorplan script, puts the L2 stages at the north ends of the west
    and east edges and the other port registers along the rest of each edge, each group found by the
    names of its registers and clock gates. Run 6 showed that global placement keeps every other cell
    out of a region: with regions 31 um wide the free area fell from 38,501 to 19,689 um2 and the route
    overflowed by 37,006 tracks. Each region is now only as wide as its cells need at 40% density, at
    least 5 um. Run 7 also held the write-back queue near the east edge, as the plan puts it, which
    stretched the load drain path from u_load at the west edge to the banks to 999 ps late; the queue is
    left to the placer, which puts it at the west end of the middle band.

Repair.
    Runs 7 and 8 kept the placer's repairs and missed by 999 and 830 ps, with 752 to 874 ps of buffers on
    the load drain path. The placer now keeps none of its repairs (``GPL_KEEP_OVERFLOW = 0``) but still
    weights nets by timing, and ``flow/place_repair.tcl`` runs timing repair once after the design-rule
    repair, on the settled placement. Run 5, which had no timing repair at all, reached -705 ps and showed
    that the repair itself is needed. In run 9 legalisation then moved repair buffers up to 181 um, because
    a new buffer joins the group of the cell that drives it and was pulled back into the port region. The
    repair hook now takes such buffers out of the groups before legalisation. Runs 11 to 16 left the L2
    groups out of this, to keep the bus buffers out of the bank channels. Since run 14 the bus has none,
    and the L2 groups held one such buffer in run 16, so run 17 drops the exception.

Congestion.
    The M6 straps took 14% of the M6 tracks at a pitch of 5.4 um, more than the 10% that the middle band's
    track budget in the Specification (section Track demand and supply) allows. At 10.8 um they take 7%.
    Soft blockages of 40 x 15 um over the mouths of the four bank channels keep cells off the ends of the
    bank buses. In run 11 the remaining overflow in the north bank block came from 892 repair buffers on the
    L2 bus, which the legaliser had put into the bank channels. ``flow/l2_repeaters.tcl`` now moves the
    inverter that each bus bit passes between the stages into the 10 um gap between the bank columns,
    halfway across, and the gap keeps 6 um of rows for it (``-row_min_width 5``, soft blockages over both
    gaps). In run 13 repair moved most of these inverters again and left 3 to 5 buffers on each bit, so
    from run 14 the inverters and their nets are kept from repair. Run 14 has exactly one inverter on each
    of the 576 bits, and on the same netlist as run 13 its overflow fell from 11,982 to 5,001 tracks.

Outline.
    The core follows the placed standard-cell area of placement-rtl-3 (13,190 um2) with the macros at 44%:
    250.94 x 352.08 um in place of 236.95 x 332.37 um. Run 16 fills it to 44.3%, and the floorplan check now
    holds the placed design to 44% within two points.

The L2 pins stay on M6 as the plan places them. The congestion maps show no overflow along either edge,
and the bus has to cross the north bank block on M6 in any case.

Results
-------

==================  ========  =========  =======  ======  =========  ===========  ==========
run                 cells     cell um2   util. %  SLVT %  WNS ps     TNS ns       overflow
==================  ========  =========  =======  ======  =========  ===========  ==========
placement-rtl-3     94,218    13,190     49.3     15.9    -255.4     -649.1       7,851
placement-rtl-6     88,823    12,970     43.7     23.9    -634.9     -3,159.3     37,006
placement-rtl-7     91,434    13,169     43.9     27.9    -999.2     -3,151.9     5,855
placement-rtl-8     91,390    13,186     43.9     27.1    -830.1     -2,757.6     4,834
placement-rtl-9     88,013    12,975     43.7     13.7    -371.3     -158.0       8,435
placement-rtl-10    88,013    12,975     43.7     13.7    -146.1     -151.9       17,268
placement-rtl-11    88,013    12,975     43.7     13.7    -145.1     -152.8       9,257
placement-rtl-12    87,723    13,005     43.7     14.5    -148.3     -140.4       8,155
placement-rtl-13    87,188    13,022     43.7     18.2    -76.5      -51.8        11,982
placement-rtl-14    87,405    13,014     43.7     18.2    -83.8      -49.8        5,001
placement-rtl-15    92,017    13,572     44.3     19.6    -4.3       -0.004       15,399
placement-rtl-16    91,959    13,565     44.3     19.1    -0.1       -0.0001      11,836
placement-rtl-17    91,959    13,565     44.3     19.1    +1.3       0            11,792
==================  ========  =========  =======  ======  =========  ===========  ==========

Runs 4 and 5 stopped in detailed placement, because taps stood under the partial blockages first put over
the channel mouths. Run 5 had reached -705.4 ps with 80,186 cells before legalisation. Run 17 is the flow
as it now stands, on the netlist of run 16.

Run 12 also cut the scan chains into slabs that run east and back west. Its L2 script matched no
register, through an escaped name, and passed without moving anything; the script now finds the
registers by query and fails when it finds none. The slabs put the end of chain 15 at the north end of
the west edge, 350 um from the scan pins at the south end (scan_out[15] at -148.3 ps), so the chains are
stitched as before.

The cells of run 16 beyond its netlist of 71,308::

    port buffers                        3,198
    timing repair buffers              11,609
    logic rebuilt by timing repair      2,310   (in place of synthesized cells)
    design-rule buffers                 4,370
    scan enable tree                    1,005
    tie cells                             144

Hold at the slow corner, before any hold repair, is between +7.8 and +26.6 ps in every run that placed.

Worst paths left
----------------

Run 17 meets setup with 1.3 ps in hand, and 11 register groups end within 20 ps::

      +1.3  u_collector/ra_read[0] -> bank[1] copy 0 wd_in    16 gates, 412 ps logic, 243 um
      +2.2  u_collector/ex1_slot[1] -> u_permute/index_q      20 gates, 666 ps logic
      +3.0  u_collector/lane_slot[15] -> slot[1].pred_value   16 gates, 603 ps logic
      +4.4  ld_ctx[0] -> u_load/port[0].bank_q                12 gates after the 450 ps input delay
      +6.0  u_dispatch/a_word[4] -> u_issue/entry_op          20 gates, 648 ps logic
      +7.1  u_issue/entry_ctx[0] -> u_collector/ra_bank       20 gates, 657 ps logic
     +10.5  slot[2].operand[1] -> lane[7] first_q             19 gates, 674 ps logic

Run 13, on the previous RTL, missed by 76.5 ps on the same read steering path with 24 gates. The read
select in RA reaches every bank's write data because the write goes to the copy that is not read, so the
path crosses the block after 16 to 24 gates. The EX1, issue and dispatch paths carry 16 to 20 gates in
600 to 675 ps, and ld_ctx (12 gates) and st_ready (7 gates) feed logic ahead of their port registers,
against the rule that every port is registered next to its pin. These are matters for the RTL, which the
placement can only keep short.

The remaining overflow of run 17 (11,792 tracks, 5,857 of them on M6) lies in two places. Over the two
north bank channels, where the L2 bus crosses on M6 and the channel's own cells and macro pin escapes
need the same layers, the global route overflows by about 150 to 310 tracks in every 20 um square. In the
middle band east of the centre, just above the south bank block and below the predicate file, it reaches
200 to 450. The south channels and the channel mouths are nearly clear.

Not checked
-----------

The early sign-off run and the flow check were made on runs 16 and 17, and the picture is of run 17. No
clock tree, routing, hold repair at the fast corner or IR-drop analysis was run, and the IR drop with the
wider M6 pitch is unchecked. The L2 bus inverters and their nets are kept from repair also in the later
stages, and the slew on the bus halves was not checked. The overflow target was not reached. The SRAM
timing rests on the typical-only views with a 10% derate, so every figure that involves the macros is an
estimate.
