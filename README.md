# Orpharion-SVU

Orpharion-SVU is the streaming vector execution pipeline in the matrix unit of a server CPU cluster. It takes decoded streaming-mode ops from four cores, holds the vector and predicate state of four contexts in 18 SRAM macros, executes integer, compare and permute ops in 256-bit beats at one beat per cycle, feeds one row of the matrix array's multiply-add units and its operand chain, and carries the cluster L2's 576-bit array load bus across the block. It is one flat hard block in ASAP7 at 1.1 GHz. The base revision is sign-off level `svu`; the final drop with FP8 to BF16 widening (`svu_fp8`) is specified, reviewed and written as patches in eco/, and passes its function checks, but is not yet laid out. The block is flat, so each revision is one level and its timing is flat timing.

![Routed base revision](runs/images/svu_routed.png)

The picture is the routed base revision of run signoff-6: the bank blocks at the north and south edges, with the vertical bank buses on M7 (pink) running over the middle band between them, and the port strips along the west and east edges.

**The design is not signed off.** Run signoff-6 (layout of commit `7fb6d3b`, verdict SIGNOFF OPEN) is the whole sign-off command on a layout built from an empty folder. Every check that ran to its end passes except the electrical check, on one listed pin: setup and hold are met in both modes at every corner with extracted parasitics (setup +6.8 ps at SS, hold +1.4 ps at FF), routing is clean, LVS, DRC, static IR drop (1.99% on VDD) and power pass, the routed netlist is proved equal to the RTL and passes the gate-level runs, and the SLVT share is 21.4%. One scan input has 367 ps of slew against 320 ps, on a scan link that the restitch takes from an L2 stage 1 register's held output net across the block (signoff/pending). The timing audit behind sign-off's clocks, sdc, constrained and exceptions checks cannot end on this design: it traces each of the 3,214 ports alone at about 5 s each, against a 60-minute time-out, so those four checks stand as 'tool:' rows in signoff/pending, with the early sign-off in CI (sdc, constrained, exceptions on the placed design), `make clock-report` and the slack check as stand-ins (runs/power-grid-and-slvt.rst). Every miss stands in signoff/pending.

The RTL was frozen at commit `65fa899` and changed once since, at commit `8768466`: cfg_clken is now driven by the cfg_clk divider's toggle itself, because a separate port register could power up unlike it (Specification, section RTL freeze). The figures below come from run signoff-6 unless the row names another run: the flow of commit `7fb6d3b` from the sources to GDS in build folder b7, eight threads, and `signoff run signoff/svu.toml -D build=build/b7 --record` (runs/signoff-6.rst). The block is flat, so its timing is flat timing.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off | met in func and shift at every corner with extracted wires: +6.8 ps at SS; +0.7 ps after the tree and -8.0 ps after global routing on estimated wires | signoff-6 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | met in both modes at every corner with extracted wires: +1.4 ps at FF | signoff-6 |
| sustained throughput, sources in different banks | >= 1,000 beats per 1,000 cycles | 1,000 | sign-off bench, `test=workload` |
| op accepted to first beat at the array pins | <= 8 cycles | 5 | sign-off bench, `test=latency` |
| utilization (cells and macros over core) | 44% at RTL freeze | 44.6% placed | signoff-6 |
| outline | rectangle, 1.4:1, east and west long | die 253.10 x 354.24 um (89,657 um2), core 250.94 x 352.08 um, frozen with the RTL | Specification, RTL freeze |
| SLVT share | <= 28% of cells | 15.3% placed, 21.4% routed (the repair's SLVT recovery had nothing to do) | signoff-6, scripts/check_vt_share.py |
| cells | first estimate 50,000 placed; planned 92,000 placed, 100,000 routed (Specification, section Cell count) | 92,485 placed, 99,623 routed, 73,911 synthesized | signoff-6, scripts/cell_makeup.py |
| scan | 16 full-scan chains, balanced | 16 chains of 963 and 964 flops; shift passes through every chain of the routed netlist | signoff-6 |
| signal layers | M1 to M7 | M2 to M7 | signoff-6 |
| global-route overflow before detailed routing | 0 | one gcell edge one track over its reserve; a listed miss | signoff-6 |
| detailed routing | clean | 50 router violations after 24 iterations, none after the repair of the routed database; sign-off's routing check passes | signoff-6 |
| slew, capacitance | Liberty's and the SDC's limits | met except one scan input, 367 ps at SS against 320 ps; a listed miss | signoff-6 |
| function of the routed netlist | equal to the RTL | proved (sign-off's rtl and equiv checks); gate-level runs pass from every start | signoff-6 |
| power on the sustained workload | no limit, about 0.19 W planned | 233.6 mW at TT (estimate: the SRAMs' power is the locked 8 and 2 mW each) | signoff-6 |
| static IR drop per rail | <= 2.5% | VDD 13.9 mV (1.99%), VSS 13.4 mV (1.91%) | signoff-6 |
| DRC | no rule beyond a stock block's | none on the deck's windows | signoff-6 |
| LVS | clean | clean | signoff-6 |
| coverage | 90% lines and branches | 100% and 100% | signoff-6 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff-6 |

## What is closed and what is open

Closed: the specification, interface, integration notes and plan review table (19 findings, each with its fix and test, and the five cases of a second review of the plan, each found already handled); the RTL of every unit at full size; the reference model and the self-checking testbench, whose twelve runs pass in Verilator and in the four-state simulator, on the RTL and on the routed netlist from every random start; coverage and the mutant check (survivors argued in tb/README.rst); the four-state start check and the scan shift check through all 16 chains, each with its failing case; constraints for the func and shift modes; the floorplan (macro rows 0.288 um apart), power grid (17 M7 pairs, M8/M9 at 10 um, static drop within the limit), scan insertion, placement, clock tree, routing, the repair of the routed database as a stage of its own (`make repair`) with the SLVT recovery, fill and GDS; equivalence of the placed netlist with the RTL in CI; the floorplan, scan and SLVT checks; `make signoff`; the hand-off views (`make handoff`, built once from signoff-2's layout). Setup and hold, routing, LVS, DRC and static IR drop at sign-off on one layout (signoff-6).

Open: the timing audit behind sign-off's clocks, sdc, constrained and exceptions checks ('tool:' rows; stand-ins below); global routing leaves one gcell edge one track over its reserve; the layout and sign-off of the final drop (`svu_fp8`). The outline is frozen at 44.6% utilization rather than 44%: sized for the frozen RTL's own area, it placed 315 ps short (Specification, section RTL freeze). The run records in runs/ give causes and what was tried.

Made since signoff-6 and not yet judged by a whole sign-off run (run signoff-7 is in progress): every scan link and scan output taken from a held L2 stage 1 net now has a buffer of its own beside the register, and the floorplan check fails on one that has not; the repair stage (`make repair`, formerly `eco`) keeps 10 ps of hold and 5 of setup, derived from the measured difference between its extraction and sign-off's (runs/timing-correlation.rst), and the final layout is timed again on sign-off's own extraction (`make rc-timing`); the drivers of the bank write data are held in a region at the centre of the middle band and the write muxes are padded (runs/placement-stability.rst); `make signoff` also runs the early sign-off on the final layout and the project's clock check as stand-ins for the audited checks.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off command's function checks (lock, design, bench, coverage, mutants), the four-state start check, the flow through global placement with its own fault checks, the equivalence check of the placed netlist, the early sign-off on the placed design, the scan shift through every chain of the placed netlist, the floorplan and scan check and the SLVT share check, each of the project's own checks also on a bad input that it must fail. It prints `ci: N passed, N failed` and takes about half an hour on 15 cores.

`make signoff` builds the layout from the sources to the GDS and its picture, then runs the whole sign-off command and the project's own checks on the final layout, each as a step that runs even when an earlier one fails, and ends with `signoff: N passed, N failed`. It takes about two hours on 15 cores and up to 36 GB. `BUILD=build/NAME` puts the layout in another folder, and `SIGNOFF_ARGS=--record` renews runs/signoff.csv.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `repair`, `final`, `gds` | the flow stages, each restarted only when its inputs' content changes; `repair` repairs the routed database; eco/ holds only the final drop's patch |
| `make handoff` | GDS, LEF abstract, netlist, func SDC, and Liberty and SPEF at the slow and the fast corner, in build/svu/handoff |
| `make signoff` | the layout to GDS, the sign-off command and the project's own checks |
| `make image`, `image-route` | the pictures of the placed and the routed layout |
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
