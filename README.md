# Orpharion-SVU

Orpharion-SVU is the streaming vector execution pipeline in the matrix unit of a server CPU cluster. It takes decoded streaming-mode ops from four cores, holds the vector and predicate state of four contexts in 18 SRAM macros, executes integer, compare and permute ops in 256-bit beats at one beat per cycle, feeds one row of the matrix array's multiply-add units and its operand chain, and carries the cluster L2's 576-bit array load bus across the block. It is one flat hard block in ASAP7 at 1.1 GHz. It comes in two revisions with one outline, one pin list and one macro placement: the base revision, sign-off level `svu`, and the final drop with FP8 to BF16 widening on the multiply-add and chain operands, level `svu_fp8`, whose RTL and test changes are patches in eco/ on the frozen base.

![Routed base revision, cells by unit](runs/images/svu_units.png)

The picture is the routed base revision of run signoff-12, drawn by `make image-units`: the SRAM macros in cream (bank blocks at the north and south edges, the predicate pair under the north block), the cells coloured by the unit whose registers they serve (legend below the die), and the M7 signal wires as a grey tint. The bank logic (blue) stands in the four bank channels, in a strip across the middle band that drives the shared write data, and beyond each channel's mouth. The operand collector, lanes and permute crossbar fill the east of the middle band, the issue logic, queues and load path its west, and the L2 stages and port registers the strips along both edges. The final drop's picture from the same run is runs/images/svu_fp8_units.png.

**Neither revision is signed off.** The figures below are those of run signoff-12 (runs/signoff-11.rst), one `make signoff SIGNOFF_ARGS="--record -j 8"` on a fresh clone of commit `63943f7` with an empty build folder, which laid out both revisions from the sources and judged each. The commits after `63943f7` change documents and run records only. Both revisions end SIGNOFF OPEN: every check that the layouts decide passes (23 in the base, 24 in the drop), and only the four checks behind sign-off's timing audit (clocks, sdc, constrained, exceptions) stay open as 'tool:' rows in signoff/pending. The audit traces each of the 3,214 ports on its own and reached 922 of them in the func mode within its 60-minute time-out, so it needs about 200 minutes a mode. Of the project's own checks, two miss and are listed: global routing leaves one gcell edge one track over in the base and two in the drop, which detailed routing clears, and the base's routed layout fills 46.002% of the core, 0.002 points beyond the final floorplan check's band of 2 points around 44% (45.0% placed, which is the figure that the Specification counts).

The base's layout now carries issue's alternating order rule (two ops of one context alternate their beats unless both are stores or both are loads), so the op behind one of its context reaches the array 7 edges after its accept. It replaces release 1.0 (commit `56e6754`, run signoff-9) as the base's hand-off.

A figure marked *estimate* rests on a path that starts or ends at an SRAM macro, whose timing views are typical only, or on the locked SRAM powers.

| target | limit | `svu` | `svu_fp8` |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off, every mode and corner | +41.5 ps (func SS: disp_op[31] to the dispatch register); shift +420.2 ps | +38.0 ps (func SS, *estimate*: bank 6 write data); shift +436.3 ps |
| hold at SS and FF, 8 ps uncertainty | slack >= 0; the block's goal +5 ps at FF (Specification, section Timing margins) | +7.0 ps at FF, both modes (a multiply-add result register to a chain register's scan input) | +9.8 ps at FF, both modes (store buffer register to a store buffer register's scan input) |
| sustained throughput, sources in different banks | >= 1,000 beats per 1,000 cycles | 1,000 | 1,000 |
| op accepted to first beat at the array pins | <= 8 cycles | 7, the worst over an idle pipe and one op mid-issue of every class, same and other context, with and without a bypassed dependency (`test=latency`) | 8, the same cases |
| utilization (cells and macros over core) | 44% for the base at RTL freeze; the drop's is reported | 45.0% placed, 46.0% routed (the final check's band ends at 46%; listed) | 46.1% placed, 47.2% routed |
| outline | rectangle, 1.4:1, east and west long; die at most 89,658 um2 | die 253.10 x 354.24 um (89,657 um2), core 250.94 x 352.08 um | the same, with every macro and pin where the base has them (frozen check) |
| SLVT share | <= 28% of cells | 20.0% | 19.2% |
| cells | planned 100,000 routed (108,000 for the drop), first estimate 50,000 placed (Specification, section Cell count) | 75,991 synthesized, 95,606 placed, 103,504 routed | 81,619 synthesized, 102,653 placed, 111,213 routed |
| scan | 16 full-scan chains, balanced | 16 chains of 963 and 964 flops; shift passes through every chain of the routed netlist | 16 chains of 1,036 and 1,037 flops; shift passes through every chain of the routed netlist |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| global-route overflow | 0 | one gcell edge one track over, in a bank channel; a listed miss | two gcell edges one track over, in the middle band; a listed miss |
| detailed routing | clean | no violation after the route, the repair or the mend; sign-off's routing check passes | no violation after the route, the repair or the mend; sign-off's routing check passes |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met (13 of 13) | met (13 of 13) |
| clocks at the port registers | within 30 ps of the mean at every corner; clock-pin slew at TT within 60 ps | 17.1 ps at SS, 13.8 at TT, 12.7 at FF; slew 36.9 ps at TT (project's clock check; sign-off's audit open, 'tool:') | 20.2 ps at SS, 15.4 at TT, 14.7 at FF; slew 43.4 ps at TT (project's clock check; sign-off's audit open, 'tool:') |
| function of the routed netlist | equal to the RTL | proved (sign-off's rtl and equiv); gate-level runs pass from every start | proved (sign-off's rtl and equiv, against the patched RTL); gate-level runs pass from every start |
| power on the sustained workload | no limit, about 0.19 W planned | 236.3 mW at TT (*estimate*, as for the drop) | 238.4 mW at TT (*estimate*: the SRAMs' power is the locked 8 and 2 mW each) |
| static IR drop per rail | <= 2.5% | VDD 13.97 mV (2.00%), VSS 13.3 mV (1.91%) (*estimate*) | VDD 13.97 mV (2.00%), VSS 13.5 mV (1.93%) (*estimate*, as for power) |
| DRC | no rule beyond a stock block's | none on the deck's windows | none on the deck's windows |
| LVS | clean | clean | clean |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% |
| mutants | 85% all, 70% control | 90% (27 of 30) and 95% (19 of 20) | 93% (28 of 30) and 95% (19 of 20); `make prove-mutants-fp8` proves that the three survivors change nothing at the pins |

The stand-ins for the audited checks run on each final layout: `make early-final` runs the sign-off command's early checks (sdc, constrained, exceptions, in both modes) on the final layout with its chains stitched, and `make check-clocks` holds every port register's clock arrival within 30 ps of the mean at SS, TT and FF and the clock-pin slew at TT within 60 ps, on sign-off's SPEF, and fails on a register clocked 60 ps late (`make test-check-clocks`). On both revisions both pass: the early checks 22 of 22 (sdc), 19 of 19 (constrained) and 3 of 3 (exceptions), and the clock figures in the table.

## What is closed and what is open

Closed: the specification, interface, integration notes and the plan review table (19 findings of the base's plan and 6 of the final drop's, each with its fix and test); the RTL of every unit at full size, with issue's alternating order rule; the final drop's RTL, model and testbench as patches on the frozen base; the reference model and the self-checking testbench, whose runs pass in Verilator and in the four-state simulator, on the RTL and on the routed netlist from every random start, thirteen of them on the drop; the latency goal measured over every class of op ahead, in both revisions; coverage and the mutant check on both revisions; the four-state start check and the scan shift check through all 16 chains, each with its failing case; constraints for the func and shift modes; the floorplan, power grid, scan, placement with the bank logic in its channels, clock tree, routing, the repair of the routed database (`make repair`) and the mend of its last markers (`make mend`); the floorplan, scan, SLVT, clock and frozen-floorplan checks, each with its failing case; `make signoff` for both revisions and the hand-off views of each, with the port timing through them compared with sign-off (runs/port-timing-views.rst). For both revisions at sign-off: setup, hold with the +5 ps goal, electrical limits, routing, LVS, DRC, IR drop, power and the routed netlist's function; for the drop also its layout in the base's outline with every macro and pin unmoved (sign-off's frozen check and the project's).

Open:
- the timing audit behind sign-off's clocks, sdc, constrained and exceptions checks, for both revisions ('tool:' rows in signoff/pending), with the stand-ins above. With a time-out long enough for it, one `make signoff` would take about 8 hours;
- global routing leaves one gcell edge one track over in the base, among the write data muxes of the south-east bank channel, and two in the drop, in the middle band west of the driver strip. The placements of the bank logic in runs/bank-channels.rst and runs/bank-exits.rst and the closing of the macro row gaps (runs/signoff-11.rst, four edges to one) moved these edges without clearing them. Detailed routing leaves no violation in either revision;
- the base's routed layout fills 46.002% of the core, just beyond the final floorplan check's band of 2 points around the 44% target, after the clock tree and the repairs add 879 um2 of cells to the placed 45.0%;
- `make rc-timing` reads shift-mode hold between cfg_clk and core_clk registers about 150 to 200 ps too low, because OpenSTA passes no edge through a clock gate whose test enable is held at 1 and cfg_clk then loses its source latency; its func figures agree with sign-off, which reads those paths at +7.0 ps;
- placement timing of the bank write data swings between small netlist changes (runs/placement-stability.rst gives the cause); the exit buffers now fix where those trees branch, and in signoff-12 the base's worst path is a dispatch input;
- the mend reroutes without timing, and on a layout with thousands of markers its rounds raise them, so the repair's database is then kept; a later round that raises the count also discards what an earlier round gained;
- one mutant survives the drop's testbench in each of the scoreboard's bypass select, the permute's compact and issue's slot check; `make prove-mutants-fp8` proves the three change nothing at the pins on the drop's RTL, taking admission's guarantee (no op in issue waits for a pending write, asserted in every run) as given, and the sign-off command does not read these proofs. The base's testbench leaves those three and the collector's bank read enable, which the drop's `macwb` case catches at one of nine offsets only (tb/README.rst, section Not checked);
- the testbench sees issue order only through multiply-add and chain beats: an issue fault that lets the younger op of a context take beat b while the older op's next beat is also b passed every run when applied by hand, and a fault that costs the op behind its first turn would stay within the latency limits (tb/README.rst, section Not checked);
- port paths through the Liberty views differ from sign-off by up to 68 ps for setup (the disp\_ and ld\_ inputs read up to 68 ps worse, other inputs up to 66 ps better, outputs about 25 ps worse) and 14 ps for hold, and the axi\_ ports by up to 341 ps, so the cluster keeps those margins or times the ports flat (doc/integration.rst).

## Building and testing

The test command is `bash .ci/run`, which runs `make ci` (scripts/ci.sh) in two lanes side by side. The base's lane runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the four-state start check, the flow through global placement with its own fault checks, the equivalence check of the placed netlist, the early sign-off on the placed design, the scan shift through every chain of the placed netlist, and the floorplan, frozen-floorplan and SLVT checks. The final drop's lane builds the patched copy (`make fp8-src`) and runs its function checks, all thirteen bench runs in the four-state simulator with a wrong model that must fail, its four-state start, the proofs of its three surviving mutants (`make prove-mutants-fp8`, each with a case that must fail), and its synthesis with the early sign-off on the synthesized netlist. Each of the project's own checks also runs on a bad input that it must fail. It prints `ci: N passed, N failed`. On a fresh clone of commit 4b9bb6c with an empty home folder it ended 23 of 23 in 32 minutes at low priority beside the drop's sign-off run of signoff-12 (12 minutes on an otherwise idle machine at 3047ed9).

`make signoff` (scripts/signoff.sh) builds both revisions from the sources to GDS and runs the sign-off command and the project's own checks on each. The base's layout comes first, because the drop takes its outline, macros and pins from the base's final DEF; then the base's sign-off and checks run beside the drop's layout (seven threads), sign-off and checks, with the two sign-off runs taking turns because each needs about 32 GB, and each revision's hand-off views are built and compared with sign-off. Every step runs even when an earlier one fails, and the run ends with each level's verdict and `signoff: N passed, N failed`. From an empty build folder it took 4 h 1 min on 15 cores in signoff-12: 26 minutes for the base's layout, 100 for its sign-off with the drop's layout beside it, 100 for the drop's sign-off (the timing audit's time-out is most of each) and 10 for the drop's own checks. A stage whose inputs' content is unchanged is not built again, and `SIGNOFF_LEVELS=svu` or `svu_fp8` judges one level on layouts already built. `SIGNOFF_ARGS=--record` renews runs/signoff.csv.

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
