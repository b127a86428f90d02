# Orpharion-SVU

Orpharion-SVU is the streaming vector execution pipeline in the matrix unit of a server CPU cluster. It takes decoded streaming-mode ops from four cores, holds the vector and predicate state of four contexts in 18 SRAM macros, executes integer, compare and permute ops in 256-bit beats at one beat per cycle, feeds one row of the matrix array's multiply-add units and its operand chain, and carries the cluster L2's 576-bit array load bus across the block. It is one flat hard block in ASAP7 at 1.1 GHz. It comes in two revisions with one outline, one pin list and one macro placement: the base revision, sign-off level `svu`, and the final drop with FP8 to BF16 widening on the multiply-add and chain operands, level `svu_fp8`, whose RTL and test changes are patches in eco/ on the frozen base.

![Routed base revision, cells by unit](runs/images/svu_units.png)

The picture is the routed base revision of run signoff-9 (the same as signoff-8's), drawn by `make image-units`: the SRAM macros in cream (bank blocks at the north and south edges, the predicate pair under the north block), the cells coloured by the unit whose registers they serve (legend below the die), and the M7 signal wires as a grey tint. The operand collector, lanes and permute crossbar fill the east of the middle band, the issue logic, queues, write-back queue and load path its west, and the L2 stages and port registers the strips along both edges. The final drop's picture from the same run is runs/images/svu_fp8_units.png.

**Release 1.0 is commit `56e6754`, with run signoff-9 (runs/signoff-9.rst). Neither revision is signed off.** Signoff-9 is one `make signoff SIGNOFF_ARGS=--record` on a fresh clone of that commit, from an empty build folder and an empty home folder, which built both revisions from their RTL to GDS and judged each in 4 h 37 min. The base revision ends SIGNOFF OPEN: 24 checks pass, the lock check among them, and only the four checks behind sign-off's timing audit (clocks, sdc, constrained, exceptions) stay open as 'tool:' rows in signoff/pending, because the audit traces each of the 3,214 ports on its own and cannot end within its 60-minute time-out on a design of this size (runs/power-grid-and-slvt.rst); it was tried again in signoff-9 and timed out again. The final drop ends SIGNOFF OPEN as well: 25 checks pass, the frozen check among them (pins, pin order and outline unchanged from the base's final layout), and only the same four 'tool:' rows stay open. The project's own checks pass on both, 30 of 31 steps, except the drop's global routing, which leaves six gcell edges one track over their reserve (listed in signoff/pending). Every figure in the table below is signoff-9's, and each equals that of signoff-8 (runs/signoff-8.rst), which built the same layouts stage by stage at commits `bb331e8` and `d50e8f9`. The commits after `56e6754` add tests, proofs and notes and change no layout input; the drop's mutant figure with them comes from CI at `3ca1b98`.

| target | limit | `svu` | `svu_fp8` |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off, every mode and corner | +3.1 ps (func SS); shift +481.6 ps | +17.2 ps (func SS); shift +453.3 ps |
| hold at SS and FF, 8 ps uncertainty | slack >= 0; the block's goal +5 ps at FF (Specification, section Timing margins) | +6.4 ps at FF, both modes | +8.0 ps at FF, both modes |
| sustained throughput, sources in different banks | >= 1,000 beats per 1,000 cycles | 1,000 | 1,000 |
| op accepted to first beat at the array pins | <= 8 cycles | 5 | 6 |
| utilization (cells and macros over core) | 44% for the base at RTL freeze; the drop's is reported | 44.8% placed, 45.3% routed (sign-off's count 45.7% with taps) | 46.0% placed, 46.9% routed (sign-off's count 47.3%) |
| outline | rectangle, 1.4:1, east and west long; die at most 89,658 um2 | die 253.10 x 354.24 um (89,657 um2), core 250.94 x 352.08 um | the same, with every macro and pin where the base has them (frozen check) |
| SLVT share | <= 28% of cells | 23.2% | 21.0% |
| cells | planned 100,000 routed (108,000 for the drop), first estimate 50,000 placed (Specification, section Cell count) | 73,929 synthesized, 93,999 placed, 98,216 routed | 80,741 synthesized, 102,199 placed, 107,869 routed |
| scan | 16 full-scan chains, balanced | 16 chains of 963 and 964 flops; shift passes through every chain of the routed netlist | 16 chains of 1,036 and 1,037 flops; shift passes through every chain of the routed netlist |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| global-route overflow | 0 | 0 | six gcell edges one track over their reserve; a listed miss |
| detailed routing | clean | 455 router markers after 24 iterations, 2 after the repair, 0 after the mend; sign-off's routing check passes | 292, 2, 0; sign-off's routing check passes |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met (13 of 13) | met (13 of 13) |
| clocks at the port registers | within 30 ps of the mean at every corner; clock-pin slew at TT within 60 ps | 18.4 ps at SS, 15.6 at TT, 13.5 at FF; slew 34.3 ps at TT (project's clock check; sign-off's audit open, 'tool:') | 24.5 ps at SS, 22.0 at TT, 20.6 at FF; slew 38.1 ps at TT (the same check) |
| function of the routed netlist | equal to the RTL | proved (sign-off's rtl and equiv); gate-level runs pass from every start | proved (sign-off's rtl and equiv, against the patched RTL); gate-level runs pass from every start |
| power on the sustained workload | no limit, about 0.19 W planned | 233.2 mW at TT (estimate: the SRAMs' power is the locked 8 and 2 mW each) | 236.0 mW at TT (estimate, as for the base) |
| static IR drop per rail | <= 2.5% | VDD 13.9 mV (1.99%), VSS 13.4 mV (1.91%) | VDD 13.9 mV (1.99%), VSS 13.4 mV (1.91%) |
| DRC | no rule beyond a stock block's | none on the deck's windows | none on the deck's windows |
| LVS | clean | clean | clean |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% |
| mutants | 85% all, 70% control | 90% (27 of 30) and 95% (19 of 20) | 90% (27 of 30) and 95% (19 of 20) in signoff-9; 93% (28 of 30) and 95% with the bank 0 case of the `macwb` run (CI at 3ca1b98), three survivors proved to change nothing at the pins |

The stand-ins for the audited checks run on each final layout: `make early-final` runs the sign-off command's early checks (sdc, constrained, exceptions, in both modes) on the final layout with its chains stitched, and `make check-clocks` holds every port register's clock arrival within 30 ps of the mean at SS, TT and FF and the clock-pin slew at TT within 60 ps, on sign-off's SPEF, and fails on a register clocked 60 ps late (`make test-check-clocks`). On the base both pass: the early checks 22 of 22 (sdc), 19 of 19 (constrained) and 3 of 3 (exceptions), and the clock figures in the table. On the drop both pass as well: the early checks 22 of 22, 19 of 19 and 3 of 3.

## What is closed and what is open

Closed: the specification, interface, integration notes and the plan review table (19 findings of the base's plan and 6 of the final drop's, each with its fix and test); the RTL of every unit at full size; the final drop's RTL, model and testbench as patches on the frozen base; the reference model and the self-checking testbench, whose runs pass in Verilator and in the four-state simulator, on the RTL and on the routed netlist from every random start, thirteen of them on the drop; coverage and the mutant check on both revisions; the four-state start check and the scan shift check through all 16 chains, each with its failing case; constraints for the func and shift modes; the floorplan, power grid, scan, placement, clock tree, routing, the repair of the routed database (`make repair`) and the mend of its last markers (`make mend`); the floorplan, scan, SLVT, clock and frozen-floorplan checks, each with its failing case; `make signoff` for both revisions and the hand-off views of each, with the port timing through them compared with sign-off (runs/port-timing-views.rst). For the base: setup, hold with the block's +5 ps goal, electrical limits, routing, global routing without overflow, LVS, DRC, IR drop, power and the routed netlist's function at sign-off. For the drop: its specification and review, its layout in the base's outline with every macro and pin unmoved (sign-off's frozen check and the project's), its conversion stage with the half select moved into EX1, and at sign-off the same list as the base's except global routing.

Open:
- the timing audit behind sign-off's clocks, sdc, constrained and exceptions checks, for both revisions ('tool:' rows in signoff/pending), with the stand-ins above;
- the drop's global routing leaves six gcell edges one track over their reserve at the ends of the south channel mouth blockages, where the bank write muxes gather; three attempts at the cause left edges over or made detailed routing worse (runs/placement-stability.rst), and detailed routing and the mend clear the layout;
- placement timing still swings with the tree that repair builds for the bank write data (runs/placement-stability.rst gives the cause; no fix kept): the drop's first placement read -158.6 ps and signoff-8's -23.2 ps;
- the mend reroutes without timing: in the base it cost 16 ps on one bank write path, which ends at +3.1 ps;
- four mutants survive the base's frozen testbench (the scoreboard's bypass select, the collector's bank read enable, the permute's compact and issue's slot check). In the drop a `macwb` case now catches the bank read enable (28 of 30 in the drop's function checks of CI at commit 3ca1b98), and `make prove-mutants-fp8` proves the other three change nothing at the pins on the drop's RTL, taking admission's guarantee (no op in issue waits for a pending write, asserted in every run) as given; the sign-off command does not read these proofs and still counts them as survivors, and the bank read case catches its mutant at one of nine offsets only (tb/README.rst of the drop, section Not checked);
- port paths through the Liberty views read inputs up to 61 ps better for setup and 13 ps for hold than sign-off, and the axi\_ ports up to 271 ps worse, so the cluster keeps margins or times them flat (doc/integration.rst).

## Building and testing

The test command is `bash .ci/run`, which runs `make ci` (scripts/ci.sh) in two lanes side by side. The base's lane runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the four-state start check, the flow through global placement with its own fault checks, the equivalence check of the placed netlist, the early sign-off on the placed design, the scan shift through every chain of the placed netlist, and the floorplan, frozen-floorplan and SLVT checks. The final drop's lane builds the patched copy (`make fp8-src`) and runs its function checks, all thirteen bench runs in the four-state simulator with a wrong model that must fail, its four-state start, the proofs of its three surviving mutants (`make prove-mutants-fp8`, each with a case that must fail), and its synthesis with the early sign-off on the synthesized netlist. Each of the project's own checks also runs on a bad input that it must fail. It prints `ci: N passed, N failed`. On a fresh clone of commit 3ca1b98 with an empty home folder it ended 23 of 23 in 25 minutes, beside the sign-off run signoff-9 on the same 15 cores.

`make signoff` (scripts/signoff.sh) builds both revisions from the sources to GDS and runs the sign-off command and the project's own checks on each. The base's layout comes first, because the drop takes its outline, macros and pins from the base's final DEF; then the base's sign-off and checks run beside the drop's layout (seven threads), sign-off and checks, and each revision's hand-off views are built and compared with sign-off. Every step runs even when an earlier one fails, and the run ends with each level's verdict and `signoff: N passed, N failed`. From an empty build folder it took 4 h 37 min on 15 cores in signoff-9; a stage whose inputs' content is unchanged is not built again. `SIGNOFF_ARGS=--record` renews runs/signoff.csv.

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
