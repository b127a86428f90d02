# Orpharion-SVU

Orpharion-SVU is the streaming vector execution pipeline in the matrix unit of a server CPU cluster. It takes decoded streaming-mode ops from four cores, holds the vector and predicate state of four contexts in 18 SRAM macros, executes integer, compare and permute ops in 256-bit beats at one beat per cycle, feeds one row of the matrix array's multiply-add units and its operand chain, and carries the cluster L2's 576-bit array load bus across the block. It is one flat hard block in ASAP7 at 1.1 GHz. The base revision is sign-off level `svu`; the final drop with FP8 to BF16 widening (`svu_fp8`) is not started. The block is flat, so each revision is one level and its timing is flat timing.

![Routed base revision](runs/images/svu_routed.png)

The picture is the routed base revision of run signoff-4: the bank blocks at the north and south edges, with the vertical bank buses on M7 (pink) running over the middle band between them, and the port strips along the west and east edges.

**The design is not signed off.** Run signoff-3 (commit `e541208`, verdict SIGNOFF FAIL) was the first whole sign-off run whose netlist checks ran: setup and hold met in both modes at every corner with extracted parasitics, and LVS, DRC on the deck's windows, slew and load and parasitics passed, with 8 router markers on M4 beside the bank macros. It also showed that the flow had changed the function: the scan restitch after the clock tree moved a chain's last link at buffers that the last flop shared with its own loads, so two outputs and 206 registers of the routed netlist differed from the synthesized netlist. Commit `73c317f` mends the restitch, and run signoff-4 rebuilt the clock tree and everything after it with it (checks run with `--only`, runs/signoff-3.rst): sign-off's rtl, equiv, structure and crossings checks pass, so the routed netlist matches the RTL, the scan shift passes through all 16 chains, and power on the sustained workload was measured for the first time (0.236 W); static IR drop on VDD is 4.20%, over the 2.5% limit. The same rebuild routed worse, though (410 router violations and 47 markers after the repair, 11 LVS shorts), and its hold repair after the tree left 34.2% SLVT cells, over the 28% limit. The gate-level runs of both routed netlists fail at their first cycle from some random starts on the cfg_clken checks, for which reading the RTL found a power-up hazard in the cfg_clk divider (signoff/pending). Every miss stands in signoff/pending.

The RTL is frozen at commit `65fa899` (Specification, section RTL freeze). The layout figures below come from run signoff-3 unless the row names another run: synthesis, floorplan and placement of commit `3bd8c52`, the clock tree onwards of commit `e541208`, built with eight threads; the synthesized netlist was copied from an earlier build of the same RTL and settings, and every later stage ran (runs/routing-closure.rst, runs/signoff-3.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off | met in func and shift at every corner with extracted wires; +16.2 ps placed, +0.6 ps after the tree, +4.8 ps after global routing on estimated wires | signoff-3 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | met in both modes at every corner with extracted wires | signoff-3 |
| sustained throughput, sources in different banks | >= 1,000 beats per 1,000 cycles | 1,000 | sign-off bench, `test=workload` |
| op accepted to first beat at the array pins | <= 8 cycles | 5 | sign-off bench, `test=latency` |
| utilization (cells and macros over core) | 44% at RTL freeze | 44.7% placed | signoff-3 |
| outline | rectangle, 1.4:1, east and west long | die 253.10 x 354.24 um (89,657 um2), core 250.94 x 352.08 um, frozen with the RTL | Specification, RTL freeze |
| SLVT share | <= 28% of cells | 17.8% placed; routed 19.3% in signoff-3 and 34.2% in signoff-4, a listed miss | signoff-3, signoff-4, scripts/check_vt_share.py |
| placed cells | about 50,000 planned | 93,863 placed, 98,219 routed, 73,704 synthesized (15,413 registers); a recorded miss | signoff-3 |
| scan | 16 full-scan chains, balanced | 16 chains of 963 and 964 flops, 10 lockup latches | signoff-3 |
| signal layers | M1 to M7 | M2 to M7 | signoff-3 |
| global-route overflow before detailed routing | 0 | one gcell edge one track over its reserve after the repair's incremental routes, none short of tracks; a listed miss | signoff-3 |
| detailed routing | clean | signoff-3: 65 router violations after 16 iterations, 8 markers after the repair of the routed database, LVS clean; signoff-4: 410 and 47, 11 LVS shorts | signoff-3, signoff-4 |
| slew, capacitance | Liberty's and the SDC's limits | met | signoff-3 |
| function of the routed netlist | equal to the RTL | proved (sign-off's rtl and equiv checks); signoff-3's differed in 2 outputs and 206 registers before the restitch was mended | signoff-4 |
| power on the sustained workload | no limit, about 0.19 W planned | 0.236 W on VDD at TT (estimate: the SRAMs' power is the locked 8 and 2 mW each) | signoff-4 |
| static IR drop per rail | <= 2.5% | VDD 29.4 mV (4.20%) and VSS 27.2 mV (3.88%), at the bank macros beside the column gap; a listed miss | signoff-4 |
| DRC | no rule beyond a stock block's | none on the deck's windows (signoff-2, same geometry as signoff-3) | signoff-2 |
| coverage | 90% lines and branches | 100% and 100% | signoff-3 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff-3 |

## What is closed and what is open

Closed: the specification, interface, integration notes and plan review table (19 findings, each with its fix and test); the RTL of every unit at full size, frozen at `65fa899`; the reference model and the self-checking testbench, whose twelve runs pass in Verilator and in the four-state simulator; coverage of 100% of lines and branches and the mutant check (27 of 30 and 19 of 20 caught, the survivors argued in tb/README.rst); the four-state start check and the scan shift check through all 16 chains, each with its failing case; constraints for the func and shift modes; the floorplan, power grid (M7 straps in place of stacked vias, free of the M6 width and V7 enclosure markers), scan insertion, placement, clock tree, routing, the repair of the routed database as a stage of its own (`make eco`), fill and GDS; setup and hold, slew and load, DRC and LVS at sign-off on signoff-3's layout; equivalence of the placed netlist with the RTL in CI, with the scan lockup latches bypassed where only scan inputs read them; the floorplan, scan and SLVT checks; `make signoff`; the hand-off views (`make handoff`, built once from signoff-2's layout); equality of the routed netlist with the RTL (signoff-4).

Open: a routed layout that is at once equal to the RTL and free of router markers, and a whole sign-off run on it (signoff-4 ran only the checks that the restitch fix touched); the router markers at the bank macros' corners and the LVS shorts of signoff-4; the SLVT share of signoff-4's repairs (34.2%), which the flow does not yet bound; the global-route edges over their reserve; static IR drop (4.20% on VDD in signoff-4, where the M7 straps that join M6 to the M8 mesh stand 27 um apart beside the column gap); the gate-level runs of the routed netlist and the power-up hazard of the cfg_clk divider (the toggle and the cfg_clken port register have no reset and can power up unequal, which makes cfg_clken wrong in the first cycle), which needs an RTL change or a later start of the bench's check; the timing audit behind sign-off's clocks, sdc, constrained and exceptions checks, which did not end within its time-out in signoff-3; the final drop (`svu_fp8`). The placed cell count is almost twice the planned 50,000 (15,413 registers kept, repair and hold buffers), a recorded miss. The outline is frozen at 44.7% utilization rather than 44%: sized for the frozen RTL's own area, it placed 315 ps short (Specification, section RTL freeze). The run records in runs/ give causes and what was tried.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off command's function checks (lock, design, bench, coverage, mutants), the four-state start check, the flow through global placement with its own fault checks, the equivalence check of the placed netlist, the early sign-off on the placed design, the scan shift through every chain of the placed netlist, the floorplan and scan check and the SLVT share check, each of the project's own checks also on a bad input that it must fail. It prints `ci: N passed, N failed` and takes about half an hour on 15 cores.

`make signoff` builds the layout from the sources to the GDS and its picture, then runs the whole sign-off command and the project's own checks on the final layout, each as a step that runs even when an earlier one fails, and ends with `signoff: N passed, N failed`. It takes about two hours on 15 cores and up to 36 GB. `BUILD=build/NAME` puts the layout in another folder, and `SIGNOFF_ARGS=--record` renews runs/signoff.csv.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow stages, each restarted only when its inputs' content changes; `eco` repairs the routed database |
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
