Power grid, channel mouths and the repair of the routed database
================================================================

Signoff-1 left four kinds of miss that the layout had to mend before a second whole sign-off run:
DRC markers in the power grid, slew on the L2 bus, the router's unfinished violations, and setup on
the write path into the SRAMs. The runs below start from the frozen RTL (commit 65fa899) and the same
synthesized netlist, with eight threads for every stage. A CI run on the same machine had also failed
on equivalence.

Runs
----

=============  ===================================================  =========  =========  =========  ==========  ===============
run            change                                               placed     tree       global     GRT edges   router
                                                                    WNS (ps)   WNS (ps)   route      over        violations
                                                                                          WNS (ps)   (after
                                                                                                     repair)
=============  ===================================================  =========  =========  =========  ==========  ===============
eco-1          M7 straps every 21.6 um; L2 drivers sized up         -24.1      +4.3       -26.4      7           2,344 after 7
                                                                                                                 iterations, 1,427
                                                                                                                 at the end (16)
grid-2         M7 straps over the bank macros, clear of the         -5.8       +3.5       -106.4     1           2,543 after 6,
               channels                                                                                          1,075 after 15
reserve-1      grid-2's tree; 20% of each layer's tracks kept       (same)     (same)     not run    1,704
               back in 15 um bands beyond the four channel mouths                                    (first
                                                                                                     route)
reserve-2      the same with 10%                                    (same)     (same)     not run    1,676
channel-1      the banks' write muxes, copy select and registers    stopped
               in placement regions in their channels               (GPL-0303)
channel-2      channel-1 with a macro halo of 2 um                  -496.5
channel-3      a macro halo of 2 um alone                           -335.0
fan-out-1      partial blockages (35%) in 15 um bands beyond the    stopped
               mouths                                               (DPL-0033)
mouth-30       mouth blockages 30 um deep in place of 15            +16.2      +0.6       +4.8       1           443 after 6
                                                                                                                 iterations, 65
                                                                                                                 at the end (16);
                                                                                                                 8 after the repair
=============  ===================================================  =========  =========  =========  ==========  ===============

Timing in this table is from ``flow/stage_timing.tcl``, at SS with estimated wires; hold at FF was met
at every stage of every run (+5.9 ps or more after global routing).

Equivalence in CI
-----------------

The CI run on the last landing failed one step: the equivalence checker ended the proof of the placed netlist with no
answer after its 600 s budget ("no relation between the registers was found"). Synthesis was not the
cause: the synthesized netlist proved equal to the RTL in about a minute with the same job. The placed
netlist differs by its scan chains, which since the lockup name fix (runs/scan-restitch-and-hold.rst)
hold 24 lockup latches. With the D and Q of each latch joined in a copy of the netlist, the same job
proved in about a minute. ``tools/bypass_lockups.py`` now does so in ``make equiv``, and only where
every load of the latch is the scan input of a scan flop, which nothing reads with scan_en held at 0.
A netlist with a latch that also drives a data input (tests/cases/lockup_drives_data.v) is refused.

Power grid markers
------------------

Signoff-1's DRC found 343 markers of M6.W.2 (M6 wider than 640 nm in y) and 128 of V7.M7.EN.1. Both came
from the grid's stacked vias from the M5 straps to the M8 mesh: the M6 pad of each stack took the 1.6 um
width of the M8 strap, and the M7 pad the 0.12 um width of the M5 strap, too narrow to enclose the V7
cuts of the array. The grid now joins M6 to M8 through M7 straps (0.288 um, in pairs) and has no
stacks. On a GDS streamed from the floorplan's database, the kit's deck limited to M5 to M9 and V4 to V8
found only V7.M8.AUX.2 (84), V4.M5.AUX.2 (2) and V5.M6.AUX.2 (2), rules that the sign-off command
counts as broken by stock blocks too, for both placements of the M7 straps below.

With the straps at a fixed 21.6 um pitch (eco-1), two pairs fell into bank channels, and the first
global route overflowed on 49 vertical gcell edges at the channel mouths, where the bank buses leave on
M5 and M7. The straps now stand at a quarter and three quarters of each bank column and in the middle of
the west and east strips, found from the macros' places (grid-2): the first global route had no
overflow.

L2 bus slew
-----------

Each half of the L2 bus between its stages is about 125 um of M6. Signoff-1 read 527 ps of slew at SS
at the stage 2 inputs (limit 320 ps): the half-way inverter was INVx1 and the stage 1 register SDFHx1,
and the inverter and its nets are kept from repair. ``flow/l2_repeaters.tcl`` now makes the inverter
INVx4 and the stage 1 register SDFHx4.

Router violations at the channel mouths
---------------------------------------

Eco-1's router report after 11 iterations placed 1,288 violations; binned by 20 um, four fifths lay in
four places, each just beyond a channel-mouth blockage, in the middle band: x = 80 to 99 um and 160 to
177 um, y = 109 to 120 um above the south bank block, and x = 80 to 95 um, y = 232 to 246 um below the
north block. They were shorts on M6 (402 in the whole report) and M2, and spacing on M2 to M6, between
signal nets only. A placement density map (10 um bins) showed the bank channels empty and the banks'
write muxes (AO332 and AO222 cells, the drivers of wd_in) gathered there: bank 0's at a median of
y = 238 um, 70 to 115 um from its macros. All bank pins of a column therefore left through the mouth,
about 2,050 wires where the plan counts 1,280.

Three ways to take load off the mouths were tried and dropped:

- Reserving tracks in 15 um bands beyond the mouths for the router (reserve-1, reserve-2) left 1,700
  gcell edges over the reduced capacity in the first global route, whether 20% or 10% was kept back:
  the bands use every track.
- Placing each bank's write muxes, copy select and registers in its channel, as the plan has them
  (channel-1), stopped global placement: the macro step surrounds each macro with a soft blockage of the
  platform's 10 um placement halo, which covers the 20 um channels whole. That is also why every earlier
  run left the channels empty. With a 2 um halo the regions placed, 496 ps short (channel-2): the live-
  value lookup and the write arbitration between the channel and the centre ran there and back. The
  2 um halo alone, with the logic free to use the channels, placed 335 ps short (channel-3), on the
  write data from the collector into the outer banks.
- Partial blockages of 35% in the bands (fan-out-1) failed detailed placement's check, since 112 fixed
  taps stand under them.

Mouth-30 makes the soft mouth blockages 30 um deep in place of 15. The write muxes then stand at its
end, and the buses turn into the band between without cells to reach: the router had 443 violations
after six iterations, where grid-2 had 2,543, and 65 after its 16 iterations. Setup was met at global
routing for the first time (+4.8 ps at SS on estimated wires), with 98,219 cells. Its first global route
ended with 37 gcell edges over the reserve; the repair's incremental routes left one, a horizontal edge
at (138.5, 125.4) um in the middle band, one track over and none short of tracks.

Repair of the routed database
-----------------------------

``tools/eco_route.tcl`` runs between the route and the final stage (``make eco``). On eco-1's route,
with 1,427 violations left by the router, 1,408 markers were left after mending, and the repair's own
extraction read setup at -40.1 ps (TNS -862 ps) and hold at +5.7 ps at SS. Each of its four rounds of
repair was taken back because the rerouting raised the violation count; the best, round 3, had reached
-4.0 ps. The stage then stopped on the fill cells, whose list had no SLVT fillers (mended). The repair
gains little while the route is unfinished.

On mouth-30's route (65 router violations) the stage left 64 markers after mending, read setup at
-8.7 ps (TNS -19.8 ps) and hold at +7.2 ps at FF, and its repair rounds stood: setup +5.4 ps at SS,
hold +7.2 ps at FF and no pin over a slew or load limit by its extraction, with 8 markers left, no
wiring fault, and 98,219 cells. Of the 10 markers that ``drt::check_drc`` lists afterwards, 8 are M4
spacing between a wire and a bank macro at the macro's channel-side corner, and 2 are M4 spacing
between VDD and VSS where the predicate macros' top edges meet the north bank block's bottom edge.

The stage summaries (``flow/stage_timing.tcl``) extract with the platform's rules and OpenROAD's plain
``extract_parasitics``; on the repaired database they read setup +93.8 ps and hold -41.2 ps at SS, far
from both the repair's extraction and sign-off's, and are not used for decisions.
