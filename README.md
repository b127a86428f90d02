# Orpharion-SVU

Orpharion-SVU is the streaming vector execution pipeline in the matrix unit of a server CPU cluster. It takes decoded streaming-mode ops from four cores, holds the vector and predicate state of four contexts in 18 SRAM macros, executes integer, compare and permute ops in 256-bit beats at one beat per cycle, feeds one row of the matrix array's multiply-add units and its operand chain, and carries the cluster L2's 576-bit array load bus across the block. It is one flat hard block in ASAP7 at 1.1 GHz. The base revision is sign-off level `svu`; the final drop with FP8 to BF16 widening (`svu_fp8`) is not started.

![Placed base revision](runs/images/svu_placed.png)

The picture is the placed base revision of run route-5: the register banks in the north and south bank blocks, the predicate pair under the north block at the centre, the logic in the middle band, and the port registers along the west and east edges (the L2 stages in green at the north ends).

**The design is not signed off.** It has a clock tree and global routes, but global routing still overflows on 22 gcell edges, so detailed routing, the GDS and the whole sign-off run have not been made. Layout figures come from run route-5 (RTL of commit `e008c00`; its flow was committed in `fa1a5a4` with later edits to comments and to settings of the clock-tree stage, which the next run will confirm). Testbench and mutant figures come from the sign-off command's function checks on commit `fa1a5a4`.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off | +20.3 ps placed (ideal clocks), +1.8 ps after the clock tree, -38.8 ps after global routing (estimated parasitics) | route-5 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +32.6 ps at SS and +14.8 ps at FF after global routing | route-5 |
| sustained throughput, sources in different banks | >= 1,000 beats per 1,000 cycles | 1,000 | sign-off bench, `test=workload` |
| op accepted to first beat at the array pins | <= 8 cycles | 5 | sign-off bench, `test=latency` |
| utilization (cells and macros over core) | 44% at RTL freeze | 44.5% placed, 46.2% after the tree and its hold buffers | route-5 |
| outline | rectangle, 1.4:1, east and west long | die 253.10 x 354.24 um, core 250.94 x 352.08 um (not yet frozen) | route-5 |
| SLVT share | <= 28% of cells | 18.2% placed | route-5 placement, reproduced by CI on `fa1a5a4` |
| placed cells | about 50,000 planned | 92,806 placed, 109,001 after the tree and global routing, 72,106 synthesized | route-5 |
| scan | 16 full-scan chains | 16 chains, balanced within one flop | route-5 |
| clock skew | bounded | core_clk 128 ps at SS and 93 ps at FF, cfg_clk 55 and 32 ps | route-5 |
| signal layers | M1 to M7 | global routes on M2 to M7 | route-5 |
| global-route overflow before detailed routing | 0 | 22 gcell edges, one track each | route-5 |
| static IR drop per rail | <= 2.5% | not yet measured | |
| DRC, LVS, antennas | clean | not yet run | |

## What is closed and what is open

Closed: the specification, interface, integration notes and plan review table; the RTL of every unit at full size; the reference model and the self-checking testbench, whose eleven runs pass in Verilator and in the four-state simulator; the mutant check (28 of 30 and 19 of 20 caught; the three survivors are argued in tb/README.rst to change nothing at the pins); the four-state start check; constraints for the func and shift modes; the floorplan, power grid, scan insertion and placement flow; equivalence of the placed netlist with the RTL; placed timing within the period at SS; the SLVT share check; the choice of three collector slots (runs/collector-slots.rst); the clock tree and its report.

Open, in the order of the work: the last 22 edges of global-route overflow (north bank channel ends and the middle band above the south bank block) and the 9,804 hold buffers of the clock tree stage, about half of them on scan links; then detailed routing, fill, the GDS, the whole sign-off run with its misses in signoff/pending, IR drop, coverage, RTL freeze with the frozen outline, the final drop (`svu_fp8`) and the hand-off views. The placed cell count is almost twice the planned 50,000: synthesis keeps every register (15,080 flops against about 12,000 planned) and timing repair adds about 17,000 buffers (runs/collector-slots.rst). The block is flat, so its timing is flat timing and no separate flat check is needed. The sign-off command's lines from the last CI run are in runs/signoff-ci.rst. The run records in runs/ give causes and what was tried.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off command on the function checks (lock, design, bench, mutants), the flow through global placement with its own fault checks, the equivalence check of the placed netlist, the early sign-off on the placed design, the floorplan and scan check, and the SLVT share check. It prints `ci: N passed, N failed` and takes about half an hour on 15 cores.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | the flow stages, each restarted only when its inputs' content changes |
| `make image` | the picture of the placed layout |
| `make ci-flow`, `test-ci-flow` | the flow's own checks, and the same check failing on a bad summary |
| `make check-floorplan`, `test-check-floorplan` | the floorplan and scan check, and the same check failing on a pin on the wrong edge |
| `make equiv`, `test-equiv` | equivalence of the placed netlist with the RTL, and a one-gate change that must fail |
| `make early` | the sign-off command's early checks on the placed design |
| `make sim-bench`, `xstart`, `test-xstart` | the testbench in the four-state simulator, the four-state start check and its failing case |
| `make check-vt-share`, `test-check-vt-share` | the SLVT share of the placed design, and the same check failing on a design over the limit |
| `make unit-counts COLLECTOR_SLOTS=N` | synthesis with the modules kept, for cells per unit |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator and OpenROAD, and the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, which also says which tool runs each step. The sign-off configuration is signoff/svu.toml, which includes the specification's limits in signoff/svu.limits.toml.

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface, plan review |
| rtl/ | SystemVerilog, one module per file (file list rtl/files.f) |
| sim/ | simulation models of the two SRAM macros |
| model/, tb/ | reference model and testbench (tb/README.rst) |
| tests/ | the four-state start check and the bad inputs of the project's own checks |
| constraints/ | SDC by mode |
| flow/ | flow settings, floorplan script, power grid, scan and placement hooks |
| scripts/ | the floorplan and scan check, the CI driver |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configuration and limits |
| runs/ | the table of runs, a record of each run that decided something, and the layout picture |
