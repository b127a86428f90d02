# Orpharion-SVU

Orpharion-SVU is the streaming vector execution pipeline in the matrix unit of a server CPU cluster. It takes decoded streaming-mode ops from four cores, holds the vector and predicate state of four contexts in 18 SRAM macros, executes integer, compare and permute ops in 256-bit beats at one beat per cycle, feeds one row of the matrix array's multiply-add units and its operand chain, and carries the cluster L2's 576-bit array load bus across the block. It is one flat hard block in ASAP7 at 1.1 GHz, so its timing is flat timing. The base revision is sign-off level `svu`. The final drop with FP8 to BF16 widening (`svu_fp8`) is specified, reviewed, written as patches in eco/ and passes its function checks, and has been placed once in the base's outline, but is not yet routed.

![Routed base revision, cells by unit](runs/images/svu_units.png)

The picture is the routed base revision of run signoff-7, drawn by `make image-units`: the SRAM macros in cream (bank blocks at the north and south edges, the predicate pair under the north block), the cells coloured by the unit whose registers they serve (legend below the die), and the M7 signal wires as a grey tint. The operand collector, lanes and permute crossbar fill the east of the middle band, the issue logic, queues, write-back queue and load path its west, and the L2 stages and port registers the strips along both edges. The older picture with the M7 buses drawn in full is runs/images/svu_routed.png.

**The base revision is not signed off.** Run signoff-7 (flow of commit `c81eed3`, layout built from an empty folder by `make signoff`) ends SIGNOFF OPEN: 24 checks pass, and only the four checks behind sign-off's timing audit (clocks, sdc, constrained, exceptions) stay open, as 'tool:' rows in signoff/pending, because the audit traces each of the 3,214 ports on its own and cannot end within its 60-minute time-out on this design (runs/power-grid-and-slvt.rst). Setup is met at SS by 12.9 ps and hold at FF by 7.5 ps in both modes, with extracted parasitics; routing, LVS, DRC, static IR drop (1.99% on VDD), electrical limits and power pass; the routed netlist is proved equal to the RTL and passes the gate-level runs from every start. The project's own checks on that layout leave two misses: global routing ends with six gcell edges one track over their reserve, and two of the 576 scan link buffers stand 28 and 35.6 um from their registers (runs/signoff-7.rst). Each miss stands in signoff/pending.

The RTL was frozen at commit `65fa899` and changed once since, at commit `8768466` (Specification, section RTL freeze). The figures below come from run signoff-7 (runs/signoff-7.rst, runs/signoff.csv) unless the row names another run. Since signoff-7 the flow has changed once in what it builds, at commit `4321082` (the scan link buffers join their registers' region), which no whole run has yet built; commit `7c161a7` only restructures the floorplan script, whose files for signoff-7's layout it writes unchanged.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off | +12.9 ps at SS, met in func and shift at every corner with extracted wires; the flow's own timing on sign-off's extraction reads the same (`make rc-timing`) | signoff-7 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0; the block's goal +5 ps at FF (Specification, section Timing margins) | +7.5 ps at FF, both modes, every corner | signoff-7 |
| sustained throughput, sources in different banks | >= 1,000 beats per 1,000 cycles | 1,000 (base), 1,000 (final drop) | sign-off bench `test=workload`; `make sim-bench-fp8` |
| op accepted to first beat at the array pins | <= 8 cycles | 5 (base), 6 (final drop) | sign-off bench `test=latency` |
| utilization (cells and macros over core) | 44% at RTL freeze | 44.8% placed, 45.7% routed; final drop 45.8% placed | signoff-7; fp8-place-1 |
| outline | rectangle, 1.4:1, east and west long; die at most 89,658 um2 | die 253.10 x 354.24 um (89,657 um2), core 250.94 x 352.08 um, frozen with the RTL; the final drop places in it with every macro and pin unmoved | Specification, RTL freeze; fp8-place-1 |
| SLVT share | <= 28% of cells | 16.5% placed, 22.2% routed | signoff-7, scripts/check_vt_share.py |
| cells | first estimate 50,000 placed; planned 92,000 placed and 100,000 routed at three collector slots (Specification, section Cell count) | 93,999 placed, 100,962 routed, 73,911 synthesized; final drop 79,812 synthesized, 100,167 placed | signoff-7, scripts/cell_makeup.py; fp8-place-1 |
| scan | 16 full-scan chains, balanced | 16 chains of 963 and 964 flops; shift passes through every chain of the routed netlist | signoff-7 |
| signal layers | M1 to M7 | M2 to M7 | signoff-7 |
| global-route overflow before detailed routing | 0 | six gcell edges one track over their reserve, at the channel mouth ends; a listed miss | signoff-7 |
| detailed routing | clean | 213 router markers after 24 iterations, none after the repair; sign-off's routing check passes | signoff-7 |
| slew, capacitance | Liberty's and the SDC's limits | met (13 of 13) | signoff-7 |
| clocks at the port registers | within 30 ps of the mean at every corner; clock-pin slew at TT within 60 ps | 16.6 ps at SS, 13.9 at TT, 12.0 at FF; slew 38.3 ps at TT, by the project's clock check (sign-off's audit open, 'tool:') | signoff-7 |
| function of the routed netlist | equal to the RTL | proved (sign-off's rtl and equiv checks); gate-level runs pass from every start | signoff-7 |
| power on the sustained workload | no limit, about 0.19 W planned | 233.8 mW at TT (estimate: the SRAMs' power is the locked 8 and 2 mW each) | signoff-7 |
| static IR drop per rail | <= 2.5% | VDD 13.9 mV (1.99%), VSS 13.4 mV (1.91%) | signoff-7 |
| DRC | no rule beyond a stock block's | none on the deck's windows | signoff-7 |
| LVS | clean | clean | signoff-7 |
| coverage | 90% lines and branches | 100% and 100% (base and final drop) | signoff-7; CI |
| mutants | 85% all, 70% control | 90% (27 of 30) and 95% (19 of 20); the final drop passes too | signoff-7; CI |

The stand-ins for the audited checks, on signoff-7's layout: `make early-final` runs the sign-off command's early checks (sdc, constrained, exceptions, in both modes) on the final layout with its chains stitched; `make check-clocks` holds every port register's clock arrival within 30 ps of the mean at SS, TT and FF and the clock-pin slew at TT within 60 ps, on sign-off's SPEF, and fails on a register clocked 60 ps late (`make test-check-clocks`). On signoff-7 both pass: the early checks 22 of 22 (sdc), 19 of 19 (constrained) and 3 of 3 (exceptions); the port registers within 16.6 ps of the mean at SS, 13.9 at TT and 12.0 at FF, and clock-pin slew at most 38.3 ps at TT (runs/signoff-7.rst).

## What is closed and what is open

Closed: the specification, interface, integration notes and the plan review table (19 findings of the base's plan and 6 of the final drop's, each with its fix and test); the RTL of every unit at full size; the reference model and the self-checking testbench, whose runs pass in Verilator and in the four-state simulator, on the RTL and on the routed netlist from every random start; coverage and the mutant check; the four-state start check and the scan shift check through all 16 chains, each with its failing case; constraints for the func and shift modes; the floorplan, power grid, scan, placement, clock tree, routing and the repair of the routed database (`make repair`), with margins derived from the measured gap between its extraction and sign-off's (runs/timing-correlation.rst); the floorplan, scan, SLVT, clock and frozen-floorplan checks, each with its failing case; `make signoff`. For the base revision: setup, hold (with the block's +5 ps goal), electrical limits, routing, LVS, DRC, IR drop, power and the routed netlist's function at sign-off on one layout (signoff-7). For the final drop: its specification and review, its RTL, model and testbench as patches on the frozen base, thirteen runs passing, coverage and mutants in CI, and a first placement in the base's outline with every macro and pin unmoved (runs/fp8-placement-1.rst).

Open:
- the timing audit behind sign-off's clocks, sdc, constrained and exceptions checks ('tool:' rows in signoff/pending), with the stand-ins above;
- global routing leaves six gcell edges one track over their reserve, at the ends of the channel mouth blockages, where the bank write muxes gather (runs/placement-stability.rst; a bank write region and padding of the muxes were tried and made routing worse);
- two scan link buffers stand 28 and 35.6 um from their registers, outside the L2 region (fix made at commit `4321082`, after signoff-7, not yet run: each buffer joins its register's region);
- placement timing still swings with the tree that repair builds for the bank write data (runs/placement-stability.rst gives the cause; no fix kept);
- the final drop: its conversion path misses by 0.4 ps at placement (the half select belongs in EX1), and its routing, sign-off and hand-off views are not done; 
- the hand-off views of the base are built from signoff-7's layout, but port paths through its Liberty views read 73 to 126 ps better for setup and 18 to 93 ps for hold than sign-off's flat timing, not yet explained (runs/port-timing-views.rst).

The outline is frozen at 44.8% placed utilization rather than 44%: sized for the frozen RTL's own area, it placed 315 ps short (Specification, section RTL freeze).

## Building and testing

The test command is `bash .ci/run`, which runs `make ci` (scripts/ci.sh) in two lanes side by side. The base's lane runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the four-state start check, the flow through global placement with its own fault checks, the equivalence check of the placed netlist, the early sign-off on the placed design, the scan shift through every chain of the placed netlist, and the floorplan, frozen-floorplan and SLVT checks. The final drop's lane builds the patched copy (`make fp8-src`) and runs its function checks, all thirteen bench runs in the four-state simulator with a wrong model that must fail, its four-state start, and its synthesis with the early sign-off on the synthesized netlist. Each of the project's own checks also runs on a bad input that it must fail. It prints `ci: N passed, N failed` and took about 25 minutes on 15 cores (21 of 21 on commit 26128d5).

`make signoff` builds the layout from the sources to the GDS and its pictures, times it on sign-off's extraction, then runs the whole sign-off command and the project's own checks on the final layout, each as a step that runs even when an earlier one fails, and ends with `signoff: N passed, N failed`. It takes about three hours on 15 cores and up to 36 GB. `BUILD=build/NAME` puts the layout in another folder, and `SIGNOFF_ARGS=--record` renews runs/signoff.csv.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `repair`, `final`, `gds` | the flow stages, each restarted only when its inputs' content changes; `repair` repairs the routed database; eco/ holds only the final drop's patch |
| `make handoff` | GDS, LEF abstract, netlist, func SDC, and Liberty and SPEF at the slow and the fast corner, in build/svu/handoff |
| `make signoff` | the layout to GDS, the sign-off command and the project's own checks |
| `make image`, `image-route`, `image-units` | the pictures of the placed and the routed layout, and of the routed cells by unit |
| `make rc-timing` | sign-off's extraction of the final layout, and timing of both modes at SS and FF on it |
| `make early-final`, `check-clocks`, `test-check-clocks` | stand-ins for the audited checks: the early sign-off on the final layout, the project's clock check and its failing case |
| `make cell-makeup` | the placed and routed cells by the step that put them there |
| `make fp8-src`, `sim-bench-fp8`, `test-sim-bench-fp8`, `fp8-xstart`, `fp8-lint` | the final drop's patched copy and its simulations |
| `make place-fp8`, `layout-fp8`, `check-frozen-fp8`, `test-check-frozen` | the final drop's placement or layout in the base's floorplan, and the check that it keeps the base's outline, macros and pins |
| `make ci-flow`, `test-ci-flow` | the flow's own checks, and the same check failing on a bad summary |
| `make check-floorplan`, `check-floorplan-final`, `test-check-floorplan` | the floorplan and scan check on the placed and the final layout, and the check failing on a pin on the wrong edge |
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
| tests/ | the four-state start check, the scan shift check and the bad inputs of the project's own checks |
| eco/ | the final drop `svu_fp8`: its new module and the patches on the frozen RTL, model and testbench, with the make include that applies them |
| constraints/ | SDC by mode |
| flow/ | flow settings, floorplan script, power grid, scan, clock tree and routing hooks |
| scripts/ | the floorplan and scan check, the SLVT check, the CI and sign-off drivers |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configuration, limits and the open items |
| runs/ | the table of runs, a record of each run that decided something, and the layout pictures |
