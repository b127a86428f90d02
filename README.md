# Orpharion-SVU

Orpharion-SVU is the streaming vector execution pipeline in the matrix unit of a server CPU cluster. It takes decoded streaming-mode ops from four cores, holds the vector and predicate state of four contexts in 18 SRAM macros, executes integer, compare and permute ops in 256-bit beats at one beat per cycle, feeds one row of the matrix array's multiply-add units and its operand chain, and carries the cluster L2's 576-bit array load bus across the block. It is one flat hard block in ASAP7 at 1.1 GHz. The base revision is sign-off level `svu`; the final drop with FP8 to BF16 widening (`svu_fp8`) is not started. The block is flat, so each revision is one level and its timing is flat timing.

![Routed base revision](runs/images/svu_routed.png)

The picture is the routed base revision of run signoff-1: the bank blocks at the north and south edges, with the vertical bank buses on M7 (pink) running over the middle band between them, and the port strips along the west and east edges.

**The design is not signed off.** Run signoff-1 took the frozen RTL from an empty build folder through routing to a GDS and ran the whole sign-off command on it. The router left 925 violations after 16 iterations, and the sign-off command could not read the routed netlist, because the scan enable tree gave a buffer and its net one name, so its netlist checks, power and IR drop did not run; LVS finds 178 shorts and 41 open nets. Function, coverage, mutants, size, placement, macros and the power grid pass. Every miss stands in signoff/pending, and runs/signoff-1.rst has the report lines.

The RTL is frozen at commit `65fa899` (Specification, section RTL freeze). Layout and sign-off figures come from run signoff-1, `make signoff` started on commit `0962d7e` with an empty build folder, its route stage and everything after it run again on commit `3795a75` on the same global route; the testbench that its sign-off ran is that of commit `09bf5d8`. The RTL and the flow up to global routing are the same in both; the route stage and those after it ran with the settings of `3795a75` (16 router iterations, the routed database written before the check for unrouted nets) and the tolerant stage summaries of `5d0cb9b` (runs/signoff-1.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off | +28.7 ps placed, +2.4 ps after the clock tree, -39.1 ps (TNS -0.64 ns) after global routing on estimated wires; sign-off with extracted wires: -37.9 ps in func at SS, 51 endpoints on the write-back path into the SRAM write data (estimate: typical-only SRAM views), every other mode and corner met | signoff-1 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | met in both modes at every corner with extracted wires | signoff-1 |
| sustained throughput, sources in different banks | >= 1,000 beats per 1,000 cycles | 1,000 | sign-off bench, `test=workload` |
| op accepted to first beat at the array pins | <= 8 cycles | 5 | sign-off bench, `test=latency` |
| utilization (cells and macros over core) | 44% at RTL freeze | 44.5% placed, 45.6% routed | signoff-1 |
| outline | rectangle, 1.4:1, east and west long | die 253.10 x 354.24 um (89,657 um2), core 250.94 x 352.08 um, frozen with the RTL | Specification, RTL freeze |
| SLVT share | <= 28% of cells | 14.1% placed, 20.1% routed | signoff-1, scripts/check_vt_share.py |
| placed cells | about 50,000 planned | 92,008 placed, 99,061 routed, 73,704 synthesized (15,413 registers); a recorded miss | signoff-1 |
| scan | 16 full-scan chains, balanced | 16 chains of 963 and 964 flops, 10 lockup latches; shift passes through every chain of the routed netlist | signoff-1, make scan-shift |
| clock skew | bounded | core_clk 17.1 ps by the tree builder's estimate; 116 ps at SS over registers and SRAM clock pins with derates (make clock-report) | signoff-1 |
| signal layers | M1 to M7 | M2 to M7 | signoff-1 |
| global-route overflow before detailed routing | 0 | one gcell edge one track over its reserve, none short of tracks; a listed miss | signoff-1 |
| detailed routing | clean | 925 router violations left after 16 iterations, 54 nets without full parasitics; a listed miss | signoff-1 |
| slew, capacitance | Liberty's and the SDC's limits | 1,007 pins over the slew limit at SS on the L2 bus between its stages (worst 527 ps against 320) | signoff-1 |
| static IR drop per rail | <= 2.5% | not measured: the sign-off command could not read the routed netlist (see below) | signoff-1 |
| DRC, LVS | clean | LVS: 178 shorts and 41 of 104,540 nets open, from the unfinished route; DRC on a fifth of the windows: 343 M6 width and 128 V7 enclosure markers of unread cause and 47 spacing markers where the route is unfinished | signoff-1 |
| coverage | 90% lines and branches | 100% and 100% | signoff-1 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff-1 |

## What is closed and what is open

Closed: the specification, interface, integration notes and plan review table (19 findings, each with its fix and test); the RTL of every unit at full size, frozen at `65fa899`; the reference model and the self-checking testbench, whose twelve runs pass in Verilator and in the four-state simulator; coverage of 100% of lines and branches and the mutant check (27 of 30 and 19 of 20 caught, the survivors argued in tb/README.rst); the four-state start check and the scan shift check through all 16 chains, each with its failing case; issue admission, so that ops waiting for load or multiply-add data stay in their own context's queue; cfg_clk edges never closer than two core_clk cycles, also through a cfg reset; constraints for the func and shift modes; the floorplan, power grid, scan insertion, placement and clock tree; the scan chains ordered again by clock leaf after the tree, which cut the hold buffers of the tree stage from 9,804 to about 3,200; equivalence of the placed netlist with the RTL; the floorplan, scan and SLVT checks; `make signoff`.

Open: the routed layout: 925 router violations after 16 iterations and one global-route edge one track over its reserve; a rebuild with the scan enable trunk nets named apart (commit `62f543c`), so that the sign-off command's netlist checks, gate-level simulation of the routed netlist, power and static IR drop run; setup at SS (-37.9 ps at sign-off on 51 endpoints of the write-back path into the SRAM write data), the slew of the L2 bus between its stages, the DRC markers of M6 width and V7 enclosure and the repair of the routed database as a scripted stage; the figures recorded with `--record`; the final drop (`svu_fp8`) and the hand-off views. The placed cell count is almost twice the planned 50,000 (15,413 registers kept, repair and hold buffers), a recorded miss. The outline is frozen at 44.5% utilization rather than 44%: sized for the frozen RTL's own area, it placed 315 ps short (Specification, section RTL freeze). The run records in runs/ give causes and what was tried.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off command's function checks (lock, design, bench, coverage, mutants), the four-state start check, the flow through global placement with its own fault checks, the equivalence check of the placed netlist, the early sign-off on the placed design, the scan shift through every chain of the placed netlist, the floorplan and scan check and the SLVT share check, each of the project's own checks also on a bad input that it must fail. It prints `ci: N passed, N failed` and takes about half an hour on 15 cores.

`make signoff` builds the layout from the sources to the GDS and its picture, then runs the whole sign-off command and the project's own checks on the final layout, each as a step that runs even when an earlier one fails, and ends with `signoff: N passed, N failed`. It takes about two hours on 15 cores and up to 36 GB. `BUILD=build/NAME` puts the layout in another folder, and `SIGNOFF_ARGS=--record` renews runs/signoff.csv.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow stages, each restarted only when its inputs' content changes |
| `make signoff` | the layout to GDS, the sign-off command and the project's own checks |
| `make image`, `image-route` | the pictures of the placed and the routed layout |
| `make ci-flow`, `test-ci-flow` | the flow's own checks, and the same check failing on a bad summary |
| `make check-floorplan`, `check-floorplan-final`, `test-check-floorplan` | the floorplan and scan check on the placed and the final layout, and the check failing on a pin on the wrong edge |
| `make check-grt-overflow` | global routing without overflow |
| `make equiv`, `test-equiv` | equivalence of the placed netlist with the RTL, and a one-gate change that must fail |
| `make early` | the sign-off command's early checks on the placed design |
| `make sim-bench`, `xstart`, `test-xstart` | the testbench in the four-state simulator, the four-state start check and its failing case |
| `make scan-netlist`, `scan-shift`, `test-scan-shift` | the scan shift through every chain (`SCAN_NETLIST=` another netlist), and its failing case |
| `make check-vt-share`, `check-vt-share-final`, `test-check-vt-share` | the SLVT share of the placed and the final layout, and the check failing on a design over the limit |
| `make clock-report` | insertion delay and skew of core_clk and cfg_clk on the built tree |
| `make unit-counts COLLECTOR_SLOTS=N` | synthesis with the modules kept, for cells per unit |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator and OpenROAD, and the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, which also says which tool runs each step. The sign-off configuration is signoff/svu.toml, which includes the specification's limits in signoff/svu.limits.toml; what it finds open stands in signoff/pending.

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, plan review |
| rtl/ | SystemVerilog, one module per file (file list rtl/files.f) |
| sim/ | simulation models of the two SRAM macros |
| model/, tb/ | reference model and testbench (tb/README.rst) |
| tests/ | the four-state start check, the scan shift check and the bad inputs of the project's own checks |
| constraints/ | SDC by mode |
| flow/ | flow settings, floorplan script, power grid, scan, clock tree and routing hooks |
| scripts/ | the floorplan and scan check, the SLVT check, the CI and sign-off drivers |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configuration, limits and the open items |
| runs/ | the table of runs, a record of each run that decided something, and the layout pictures |
