# Orpharion-SVU

Orpharion-SVU is the streaming vector execution pipeline in the matrix unit of a server CPU cluster. It takes decoded streaming-mode ops from four cores, holds the vector and predicate state of four contexts in 18 SRAM macros, executes integer, compare and permute ops in 256-bit beats at one beat per cycle, feeds one row of the matrix array's multiply-add units and its operand chain, and carries the cluster L2's 576-bit array load bus across the block. It is one flat hard block in ASAP7 at 1.1 GHz. It comes in two revisions with one outline, one pin list and one macro placement: the base revision, sign-off level `svu`, and the final drop with FP8 to BF16 widening on the multiply-add and chain operands, level `svu_fp8`, whose RTL and test changes are patches in eco/ on the frozen base.

![Routed base revision, cells by unit](runs/images/svu_units.png)

The picture is the routed base revision of run signoff-10, drawn by `make image-units`: the SRAM macros in cream (bank blocks at the north and south edges, the predicate pair under the north block), the cells coloured by the unit whose registers they serve (legend below the die), and the M7 signal wires as a grey tint. The operand collector, lanes and permute crossbar fill the east of the middle band, the issue logic, queues, bank write logic, write-back queue and load path its west, and the L2 stages and port registers the strips along both edges. The final drop's picture from the same run is runs/images/svu_fp8_units.png.

**Neither revision is signed off.** The figures below are those of run signoff-10 (runs/signoff-10.rst), which laid out both revisions from the sources of commit `cb128a2`, the first with issue's alternating order rule (two ops of one context alternate their beats unless both are stores or both are loads), and judged each with `make signoff SIGNOFF_LEVELS=...` on those sources, the drop first. The commits after `cb128a2` change documents, the records and the order of the two sign-off runs in `make signoff`, and no layout input. The final drop ends SIGNOFF OPEN: 25 checks pass, the frozen check among them (pins, pin order and outline unchanged from the base's layout), and only the four checks behind sign-off's timing audit (clocks, sdc, constrained, exceptions) stay open as 'tool:' rows in signoff/pending, because the audit traces each of the 3,214 ports on its own and cannot end within its 60-minute time-out on a design of this size (runs/power-grid-and-slvt.rst); it was tried again in signoff-10 and timed out again. Of the drop's own checks only global routing fails, with four gcell edges one track over (listed). The base revision's layout of the same RTL ended SIGNOFF FAIL: 19 checks pass and the same four 'tool:' rows stay open, but routing (951 shorts and 5,981 spacing markers), DRC (782 markers), LVS (544 shorts), setup (-24.8 ps) and slew (one pin) fail. Its global routing leaves nine gcell edges over at the bank channel exits and the mouth ends, detailed routing cannot clear them, and each miss now stands in signoff/pending with its figure.

Release 1.0 (commit `56e6754`, run signoff-9, runs/signoff-9.rst) remains the last base layout that met its layout targets: setup +3.1 ps at SS (estimate, the path ends at a bank macro), hold +6.4 ps at FF, no global-route overflow and a clean route, with the same four 'tool:' rows open. Its issue keeps two multiply-add, chain, load or store ops of one context in op order, so the op behind one of its context reaches the array 8 edges after its accept, within the goal of 8 but above the Performance table's 7. It stays the base's hand-off until the base's layout of the current RTL closes (doc/integration.rst, section Revisions).

A figure marked *estimate* rests on a path that starts or ends at an SRAM macro, whose timing views are typical only, or on the locked SRAM powers.

| target | limit | `svu` | `svu_fp8` |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off, every mode and corner | -24.8 ps (func SS, *estimate*: bank 4 write data, 57 endpoints); shift +440.4 ps; a listed miss | +18.1 ps (func SS, *estimate*: bank 7 write data); shift +417.2 ps |
| hold at SS and FF, 8 ps uncertainty | slack >= 0; the block's goal +5 ps at FF (Specification, section Timing margins) | +3.4 ps at FF, both modes (scan_in[1] to a store buffer register), below the +5 ps goal | +8.5 ps at FF, both modes (multiply-add operand register to the conversion stage) |
| sustained throughput, sources in different banks | >= 1,000 beats per 1,000 cycles | 1,000 | 1,000 |
| op accepted to first beat at the array pins | <= 8 cycles | 7, the worst over an idle pipe and one op mid-issue of every class, same and other context, with and without a bypassed dependency (`test=latency`) | 8, the same cases |
| utilization (cells and macros over core) | 44% for the base at RTL freeze; the drop's is reported | 44.8% placed, 45.7% routed | 45.9% placed, 46.7% routed |
| outline | rectangle, 1.4:1, east and west long; die at most 89,658 um2 | die 253.10 x 354.24 um (89,657 um2), core 250.94 x 352.08 um | the same, with every macro and pin where the base has them (frozen check) |
| SLVT share | <= 28% of cells | 21.7% | 19.6% |
| cells | planned 100,000 routed (108,000 for the drop), first estimate 50,000 placed (Specification, section Cell count) | 75,079 synthesized, 94,557 placed, 102,078 routed | 80,764 synthesized, 101,370 placed, 107,080 routed |
| scan | 16 full-scan chains, balanced | 16 chains of 963 and 964 flops; shift passes through every chain of the routed netlist | 16 chains of 1,036 and 1,037 flops; shift passes through every chain of the routed netlist |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| global-route overflow | 0 | nine gcell edges one track over; a listed miss | four gcell edges one track over; a listed miss |
| detailed routing | clean | 4,199 router violations after 24 iterations, 4,879 markers after the repair, kept because the mend's round raised them to 22,172; at sign-off 951 shorts and 5,981 spacing markers; a listed miss | none after the route, the repair or the mend; sign-off's routing check passes |
| slew, capacitance, fanout | Liberty's and the SDC's limits | one pin 9.7 ps over the slew limit at SS; a listed miss | met (13 of 13) |
| clocks at the port registers | within 30 ps of the mean at every corner; clock-pin slew at TT within 60 ps | 18.6 ps at SS, 13.4 at TT, 10.7 at FF; slew 46.9 ps at TT (project's clock check; sign-off's audit open, 'tool:') | 23.8 ps at SS, 19.8 at TT, 17.9 at FF; slew 44.8 ps at TT (project's clock check; sign-off's audit open, 'tool:') |
| function of the routed netlist | equal to the RTL | proved (sign-off's rtl and equiv); gate-level runs pass from every start | proved (sign-off's rtl and equiv, against the patched RTL); gate-level runs pass from every start |
| power on the sustained workload | no limit, about 0.19 W planned | 233.7 mW at TT (*estimate*, as for the drop) | 235.0 mW at TT (*estimate*: the SRAMs' power is the locked 8 and 2 mW each) |
| static IR drop per rail | <= 2.5% | VDD 13.9 mV (1.99%), VSS 13.4 mV (1.91%) (*estimate*) | VDD 13.9 mV (1.99%), VSS 13.4 mV (1.91%) (*estimate*, as for power) |
| DRC | no rule beyond a stock block's | 782 markers of the M3 to M7 and V4 spacing rules on the deck's windows; a listed miss | none on the deck's windows |
| LVS | clean | 544 shorts; a listed miss | clean |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% |
| mutants | 85% all, 70% control | 90% (27 of 30) and 95% (19 of 20) | 93% (28 of 30) and 95% (19 of 20); `make prove-mutants-fp8` proves that the three survivors change nothing at the pins |

The stand-ins for the audited checks run on each final layout: `make early-final` runs the sign-off command's early checks (sdc, constrained, exceptions, in both modes) on the final layout with its chains stitched, and `make check-clocks` holds every port register's clock arrival within 30 ps of the mean at SS, TT and FF and the clock-pin slew at TT within 60 ps, on sign-off's SPEF, and fails on a register clocked 60 ps late (`make test-check-clocks`). On both revisions both pass: the early checks 22 of 22 (sdc), 19 of 19 (constrained) and 3 of 3 (exceptions), and the clock figures in the table.

## What is closed and what is open

Closed: the specification, interface, integration notes and the plan review table (19 findings of the base's plan and 6 of the final drop's, each with its fix and test); the RTL of every unit at full size, with issue's alternating order rule; the final drop's RTL, model and testbench as patches on the frozen base; the reference model and the self-checking testbench, whose runs pass in Verilator and in the four-state simulator, on the RTL and on the routed netlist from every random start, thirteen of them on the drop; the latency goal measured over every class of op ahead, in both revisions; coverage and the mutant check on both revisions; the four-state start check and the scan shift check through all 16 chains, each with its failing case; constraints for the func and shift modes; the floorplan, power grid, scan, placement, clock tree, routing, the repair of the routed database (`make repair`) and the mend of its last markers (`make mend`); the floorplan, scan, SLVT, clock and frozen-floorplan checks, each with its failing case; `make signoff` for both revisions and the hand-off views of each, with the port timing through them compared with sign-off (runs/port-timing-views.rst). For the drop: its layout in the base's outline with every macro and pin unmoved (sign-off's frozen check and the project's), its conversion stage, and at sign-off setup, hold with the +5 ps goal, electrical limits, routing, LVS, DRC, IR drop, power and the routed netlist's function. For the base, at release 1.0 only: the same list with global routing.

Open:
- the base's layout of the current RTL (signoff-10): global routing leaves nine gcell edges over, and sign-off finds 951 shorts and 5,981 spacing markers, 782 DRC markers, 544 LVS shorts, setup -24.8 ps (*estimate*), hold +3.4 ps at FF below the +5 ps goal and one pin over the slew limit, each listed in signoff/pending. The new RTL's synthesis changed the netlist throughout (75,079 cells against 73,929), and its placement leaves global routing 36 gcell edges over at its first route, at the bank channel exits and the mouth ends, where the old RTL's left none; three settings of the repair after global routing did not help (runs/signoff-10.rst), and five placements that moved the bank gates into the channels all overflowed global routing further (runs/bank-channels.rst). Release 1.0's base stays the hand-off;
- the timing audit behind sign-off's clocks, sdc, constrained and exceptions checks, for both revisions ('tool:' rows in signoff/pending), with the stand-ins above;
- the drop's global routing leaves four gcell edges one track over their reserve (six in signoff-9), at the ends of the channel mouth blockages where the bank write muxes gather; three attempts at the cause left edges over or made detailed routing worse (runs/placement-stability.rst), and detailed routing clears the layout;
- placement timing still swings with the tree that repair builds for the bank write data (runs/placement-stability.rst gives the cause; no fix kept); in signoff-10 the base's worst paths are of this kind;
- the mend reroutes without timing, and on a layout with thousands of markers its rounds raise them, so the repair's database is then kept; a later round that raises the count also discards what an earlier round gained;
- one mutant survives the drop's testbench in each of the scoreboard's bypass select, the permute's compact and issue's slot check; `make prove-mutants-fp8` proves the three change nothing at the pins on the drop's RTL, taking admission's guarantee (no op in issue waits for a pending write, asserted in every run) as given, and the sign-off command does not read these proofs. The base's testbench leaves those three and the collector's bank read enable, which the drop's `macwb` case catches at one of nine offsets only (tb/README.rst, section Not checked);
- the testbench sees issue order only through multiply-add and chain beats: an issue fault that lets the younger op of a context take beat b while the older op's next beat is also b passed every run when applied by hand, and a fault that costs the op behind its first turn would stay within the latency limits (tb/README.rst, section Not checked);
- port paths through the drop's Liberty views differ from sign-off by up to 70 ps for setup (the disp\_ and ld\_ inputs read up to 70 ps worse, other inputs up to 57 ps better, outputs about 26 ps worse) and 15 ps for hold, and the axi\_ ports by up to 360 ps, so the cluster keeps those margins or times the ports flat (doc/integration.rst).

## Building and testing

The test command is `bash .ci/run`, which runs `make ci` (scripts/ci.sh) in two lanes side by side. The base's lane runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the four-state start check, the flow through global placement with its own fault checks, the equivalence check of the placed netlist, the early sign-off on the placed design, the scan shift through every chain of the placed netlist, and the floorplan, frozen-floorplan and SLVT checks. The final drop's lane builds the patched copy (`make fp8-src`) and runs its function checks, all thirteen bench runs in the four-state simulator with a wrong model that must fail, its four-state start, the proofs of its three surviving mutants (`make prove-mutants-fp8`, each with a case that must fail), and its synthesis with the early sign-off on the synthesized netlist. Each of the project's own checks also runs on a bad input that it must fail. It prints `ci: N passed, N failed`. On a fresh clone of commit 3047ed9 with an empty home folder it ended 23 of 23 in 12 minutes on an otherwise idle machine (and at abd06ee and c30fa37 in 18 and 16 minutes at low priority beside the runs of signoff-10).

`make signoff` (scripts/signoff.sh) builds both revisions from the sources to GDS and runs the sign-off command and the project's own checks on each. The base's layout comes first, because the drop takes its outline, macros and pins from the base's final DEF; then the base's sign-off and checks run beside the drop's layout (seven threads), sign-off and checks, with the two sign-off runs taking turns because each needs about 32 GB, and each revision's hand-off views are built and compared with sign-off. Every step runs even when an earlier one fails, and the run ends with each level's verdict and `signoff: N passed, N failed`. From an empty build folder it took 4 h 37 min on 15 cores in signoff-9. In signoff-10 the base's layout took about 70 minutes to GDS and the drop's about 15, and each sign-off run about 80 minutes. A stage whose inputs' content is unchanged is not built again, and `SIGNOFF_LEVELS=svu` or `svu_fp8` judges one level on layouts already built. `SIGNOFF_ARGS=--record` renews runs/signoff.csv.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `repair`, `mend`, `final`, `gds` | the flow stages, each restarted only when its inputs' content changes; `repair` repairs the routed database and `mend` routes again the nets of any marker that it left; eco/ holds only the final drop's patch |
| `make handoff` | GDS, LEF abstract, netlist, func SDC, Liberty and SPEF at the slow and the fast corner, and the mean clock arrival at each, in build/svu/handoff (`make fp8-flow-handoff` for the drop's, in build/svu_fp8/handoff) |
| `make compare-port-timing` | every port path through the Liberty views against sign-off's flat slack |
| `make signoff` | both revisions to GDS, the sign-off command and the project's own checks on each |
| `make image`, `image-route`, `image-units` | the pictures of the placed and the routed layout, and of the routed cells by unit |
| `make rc-timing` | sign-off's extraction of the final layout, and timing of both modes at SS and FF on it |
| `make early-final`, `check-clocks`, `test-check-clocks` | stand-ins for the audited checks: the early sign-off on the final layout, the project's clock check and its failing case |
| `make cell-makeup` | the placed and routed cells by the step that put them there |
| `make fp8-src`, `sim-bench-fp8`, `test-sim-bench-fp8`, `fp8-xstart`, `fp8-lint` | the final drop's patched copy and its simulations |
| `make prove-mutants-fp8` | proofs that three surviving mutants of the drop change nothing at the pins, each beside a case that must fail |
| `make fp8-flow-TARGET` | any flow target on the drop's build folder, with the drop's sources and floorplan settings |
| `make place-fp8`, `layout-fp8`, `conversion-paths`, `check-frozen-fp8`, `test-check-frozen` | the final drop's placement or layout in the base's floorplan, its paths into and out of the conversion stage, and the check that it keeps the base's outline, macros and pins |
| `make ci-flow`, `test-ci-flow` | the flow's own checks, and the same check failing on a bad summary |
| `make check-floorplan`, `check-floorplan-final`, `test-check-floorplan` | the floorplan and scan check on the placed and the final layout, and the check failing on a pin on the wrong edge and on a scan link that rides a held net |
| `make check-grt-overflow` | global routing without overflow |
| `make equiv`, `test-equiv`, `test-bypass-lockups` | equivalence of the placed netlist with the RTL, a one-gate change that must fail, and the lockup bypass refusing a latch on a data input |
| `make early` | the sign-off command's early checks on the placed design |
| `make sim-bench`, `xstart`, `test-xstart` | the testbench in the four-state simulator, the four-state start check and its failing case |
| `make scan-netlist`, `scan-shift`, `test-scan-shift` | the scan shift through every chain (`SCAN_NETLIST=` another netlist), and its failing case |
| `make check-vt-share`, `check-vt-share-final`, `test-check-vt-share` | the SLVT share of the placed and the final layout, and the check failing on a design over the limit |
| `make clock-report` | insertion delay and skew of core_clk and cfg_clk on the built tree |
| `make unit-counts COLLECTOR_SLOTS=N` | synthesis with the modules kept, for cells per unit |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator and OpenROAD, and the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, which also says which tool runs each step. The sign-off configurations are signoff/svu.toml and signoff/svu_fp8.toml, which include the specification's limits in signoff/svu.limits.toml and signoff/svu_fp8.limits.toml; what they find open stands in signoff/pending.

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, plan review |
| rtl/ | SystemVerilog, one module per file (file list rtl/files.f) |
| sim/ | simulation models of the two SRAM macros |
| model/, tb/ | reference model and testbench (tb/README.rst) |
| tests/ | the four-state start check, the scan shift check, the mutant proofs and the bad inputs of the project's own checks |
| eco/ | the final drop `svu_fp8`: its new module and the patches on the frozen RTL, model and testbench, with the make include that applies them |
| constraints/ | SDC by mode |
| flow/ | flow settings, floorplan script, power grid, scan, clock tree and routing hooks |
| scripts/ | the floorplan and scan check, the SLVT, clock and port-timing scripts, the CI and sign-off drivers |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configuration, limits and the open items |
| runs/ | the table of runs, a record of each run that decided something, and the layout pictures |
