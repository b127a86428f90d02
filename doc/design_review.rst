Design review
=============

The plan was reviewed before any design work, against the requirements and the plan alone, by people who had no part in the plan. The review was made by reading and calculation. Concrete cases were worked through the plan step by step (area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock, reset and power plans, and the design's own hazards), its budgets were recomputed, and only faults that could be shown with a failing case were reported. No flow or simulation was run for the review. Every finding below was fixed in the plan before the Specification was written. The last column names the test or run that checks each fix, and its results are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - checked by
   * - 1
     - Multiply-add write-back credits taken at issue are held for the round trip from IS to the bank write, 10 to 11 cycles with MAC_LATENCY 4. Four credits then allow 4 beats per 10 to 11 cycles, 360 to 400 beats per 1,000 cycles on a stream of independent multiply-add ops, against the goal of 1,000.
     - high
     - No credit at issue. A result is written in the cycle after it arrives when its bank has a write port free, and otherwise waits in a four-beat write-back buffer that drains in any order, at most two per cycle. The bound is derived in Specification, section Multiply-add write-back.
     - `test=workload` (multiply-add-heavy phases at 1,000 beats per 1,000 cycles), `test=macwb`, the RTL assertion on the write-back buffer bound
   * - 2
     - Waiting on every pending destination write stalls accumulating chains. ADD z1, z1, z2 followed by ADD z1, z1, z3 in one context issue 9 cycles apart, 444 beats per 1,000 cycles.
     - high
     - An op waits on a pending destination only when its writer is a multiply-add or a load, or the op is a load. The scoreboard entry passes to the newer writer, and the older writer's writes do not clear it.
     - `test=dependent` (one-context accumulating chains, vector and predicate, at full rate with results checked)
   * - 3
     - A core reset clears the L2 stage valids, and l2_in\_ has no ready. A 20-cycle core reset in mid-traffic loses about 22 beats of the array's load data, and the port accepts transfers into logic in reset.
     - high
     - The L2 stages have no reset. L2 traffic passes through a reset of either domain.
     - `test=core_reset` and `test=cfg_reset`, each with the L2 bus streaming and every beat checked at l2_out\_
   * - 4
     - Three sources in one bank (MAC z4 = z3 x z11 + z19, or a merging ADD z8 = z0 + z16 that also reads the old z8) need three reads of one bank, but IS is held for one extra cycle only.
     - medium
     - IS is held one more cycle for each further row in the bank, up to two, so a three-row conflict takes 12 cycles. The old destination of a merging op counts among the at most three sources.
     - `test=conflicts` (two- and three-row conflicts, issue cycles 8 and 12 checked)
   * - 5
     - The cfg_clk divider has no workable reset. Without one, a four-state simulation stays unknown on cfg_clk and the AXI4-Lite outputs. On a core reset cfg_clk stops, and on a cfg reset with the gate closed the cfg registers never see an edge.
     - medium
     - The toggle keeps dividing during a cfg reset and is loaded closed for one cycle when the synchronized request falls, which gives it a known phase from R4 on. The cfg logic is reset on cfg_clk edges, over known edges up to R9. The core reset leaves the divider alone. This replaces the first fix, which held the toggle open during a cfg reset (finding 15).
     - the four-state start check (tests/xstart) and its failing case, a divider without the forced gap; `test=cfg_reset` and `test=core_reset` with AXI4-Lite traffic running (finding 15)
   * - 6
     - Transfers are accepted into logic in reset. An AXI4-Lite write to a core-domain counter during a core reset gets OKAY and is lost. disp_ready and ld_ready, registered on the same reset as the logic behind them, accept a transfer at the reset edge.
     - medium
     - The AXI4-Lite slave holds arready and awready low for core-domain registers while the core reset is asserted. disp_ready and ld_ready fall one cycle before the logic behind them enters reset and rise in the first cycle after it leaves.
     - `test=core_reset` and `test=cfg_reset` (a transfer offered on every port in every cycle around assertion and release, an access in the first cycle after the reset ends)
   * - 7
     - With the four beats of an op issued back to back, beat k of a dependent op issues at least 4 cycles behind beat k of its producer, so the EX1 bypass is never used and the required two-cycle dependent issue never happens.
     - medium
     - Issue keeps up to two ops in flight and alternates their beats, the younger never overtaking the same beat of the older. Beat k of a dependent add, subtract, logic or compare issues 2 cycles behind through the EX1 bypass, and the EX2 and WB bypasses give 3 and 4 cycles.
     - `test=dependent` (issue spacing of each class observed at the ports, for example an ADD feeding a CHAIN), mutants in the bypass selects in the sign-off mutation run
   * - 8
     - The accept-to-array latency of 8 cycles holds only on an idle pipe. Behind the ops of three other contexts a multiply-add reaches the array after about 16 cycles (17 with the conversion stage), so a maximum taken over the sustained run fails.
     - high
     - The figure is the latency of an op that finds its queue empty and no op waiting at issue, which skips Q: 5 cycles from the accept edge to the pins in the base revision, 6 with the conversion stage, at most 2 more with one op mid-issue. It is measured by directed cases, not over the sustained run.
     - `test=latency` (idle and with one op mid-issue, both revisions, FIGURE accept_to_array_cycles)
   * - 9
     - The EX1 path (clock to Q, slot select, 32-bit add, result select, predication, bypass wire, capture mux, OCV and setup) is about 1,090 ps in RVT and 815 ps in LVT, not the 450 ps budgeted. The RD path is about 720 ps, not 550 ps.
     - medium
     - Budgets restated against 879 ps. The lanes are LVT with SLVT on the adder and bypass cone, counted against the 28% SLVT share. Min, max and shift results move to EX2.
     - the flow's placed timing at SS with these paths reported (runs/ records), the SLVT share check
   * - 10
     - The predicate macros (8.36 x 42 um, pins on one long edge) cannot face the lanes from the 24 um gap between the north bank columns. At 8,000 um2 of cells the core is 233.5 um wide, and the gap of 20.5 um leaves under 4 um beside the two macros.
     - medium
     - Both predicate copies sit unturned in the middle band, against the north bank block near the centre, with pins facing the lanes. The gap between the bank columns is about 10 um.
     - the floorplan check (scripts/check_floorplan.py: orientation, overlap, pin sides)
   * - 11
     - With horizontal buses on M6 alone, a cut east of the collector carries about 2,590 wires (multiply-add, chain, and the east banks' read and write buses) against about 2,260 M6 tracks before power straps.
     - medium
     - Horizontal buses use M4 and M6 in the middle band, vertical buses M7 and M5 between the straps over the macros. Specification, section Track demand and supply, gives the demand and supply for each cut. Its count, which adds the load beats and the second side write channel, is about 3,200 wires against about 4,510 tracks.
     - global-route overflow per layer at the first placement (runs/ record)
   * - 12
     - The flop estimate of 10,500 is low. The named storage alone is about 11,700 flops before the scoreboard, CSRs and counters.
     - medium
     - About 12,000 flops, in 16 chains of about 750.
     - the first synthesis count in runs/
   * - 13
     - A store buffer of eight beats has no margin. A per-op credit check needs the loop length minus one plus four beats, which is 8 with a five-cycle loop and 9 with one more stage to the pins.
     - medium
     - The depth is derived from the credit loop in Specification, section Store buffer: a credit is held five cycles, and with two store ops alternating seven credits are held when the next op needs four, so the buffer holds 11 beats.
     - `test=backpressure` (stores at full rate with st_ready high, and with st_ready toggling)
   * - 14
     - Found while the RTL was written, after the plan review. Live-value tables that reset to copy 0 make every register read its copy 0 after a core reset, whatever copy held its last value, so a core reset corrupts register state that the interface keeps.
     - medium
     - The live-value tables are not reset. A core reset keeps every register's value (Interface, section Resets), and a register is undefined after power-up until written.
     - the four-state start check (tests/xstart), which shows that no control output depends on the unreset tables after reset; `test=core_reset`, which compares every register and predicate after the reset (finding 19)
   * - 15
     - Found in the RTL after the plan review, in the first fix of finding 5. With the toggle held open, cfg_clk runs at the core_clk rate during a cfg reset and cfg_clken is high in every cycle, while every AXI4-Lite path is timed at the cfg_clk period of 1,818 ps (900 ps outside the block, 918 ps inside). On entry the first reset edge clears rvalid and the master samples it 909 ps later. On exit the toggle is still open in the first cycle, so an awvalid launched at the last reset edge has 909 ps for 1,818 ps of path. Either side can capture a wrong or metastable control value. Timing analysis sees only the divided clock, and zero-delay simulation passes.
     - high
     - cfg_clken is never high in two consecutive cycles, in any state, and a cfg_clk edge is skipped at most once, at R4 of a cfg reset (finding 5). The cfg reset acts on cfg_clk edges in three steps: the AXI4-Lite readies are cleared at the first cfg_clk edge from F4 on, the valids at the next, and the cfg logic is reset from the edge after that to R9. A held access is taken at R11 (Interface, section Resets; Specification, section Clocks, resets and modes).
     - the RTL assertion that cfg_clken high is followed by cfg_clken low, in every simulation; the four-state start check (tests/xstart), which drives cfg resets of 1 to 12 edges in both divider phases against the edges of Interface, section Resets, and fails on the RTL before this fix; the testbench's check in every run that cfg_clken is never high in two consecutive cycles, which fails on the RTL of the first fix; `test=cfg_reset`, with 48 cfg resets of 1 to 12 edges in mid-traffic in both divider phases against the edges of Interface, section Resets
   * - 16
     - Found after the plan review, on the RTL. Both issue places can be held by ops that wait for load data. Contexts 0 and 1 each dispatch LD z1 followed by ADD z2 = z1 + z3, and context 2 dispatches LD z1. The two adds take both places while they wait, so context 2's load never issues and ld_ready[2] stays low. A load unit that offers context 2's beat first and keeps it on the pins until it is taken, as valid/ready allows, never sends the beats that the adds wait for, and the block stops. In the same way, one context whose load data comes late holds both places with its waiting ops and stops the other three contexts.
     - high
     - An op enters issue only when no load or multiply-add write is pending on a register that it reads or writes, its store credits are there and its context has load room; until then it waits in its own context's queue (Specification, section Issue admission). Assertions in issue check that no op there waits for such a write, for store credit or for load room.
     - `test=progress` (the held-beat case above, which must end with every result checked, and FIGURE held_load_beats_per_kcycle at least 990 while one context's load data is held for 400 cycles), which failed on the RTL before the fix and passes with 1000
   * - 17
     - Found after the plan review, on the RTL. A newer pipe op writes a register whose older pipe write is still in the pipe: A z1 = z2 + z3, B z5 = z1 + z4 and C z1 = z6 + z7 back to back in one context, with C's first beat issuing before B's last. If the scoreboard entry stayed with A, or A's write cleared it, B could take C's value or a reader behind C could take A's. The accumulating form (B z1 = z1 + z4) and the same sequences with a compare writing p1 carry the same hazard.
     - high
     - As Specification, section Scoreboard and bypass: the entry passes to the newer writer, and the older writer's writes do not clear it.
     - `test=dependent` (each sequence alone in the pipe, with A and C of each pipe class and as compares, readers of B's and C's results checked against the model)
   * - 18
     - Found after the plan review. Context 0 has an issued load that has taken two of its four beats when core_rst_n is asserted alone. The ld\_ port carries only the context and the data, and the pin list is fixed, so the block cannot tell the two beats still held outside from beats of a load issued after the reset, and a new load of context 0 would take them.
     - medium
     - Interface, sections Load port and Resets: the load unit outside discards every load beat that it holds for the block whenever core_rst_n is asserted, and beats offered from the first cycle after the reset belong to loads issued after it. The register of the lost load is undefined until it is written again.
     - `test=core_reset` (the bench's load port model drops its beats at the reset; context 0 then loads the same register and ops read it, every result checked against the model)
   * - 19
     - Found after the plan review, following finding 14. Registers and predicates keep their values through a core reset only while each live-value table still points at the copy that holds the row. `test=core_reset` compared z0 to z15 after its resets, rows written by loads, but no predicate and no register last written while another row of its bank was read, which sends the write to the copy that is not read.
     - medium
     - None in the RTL (finding 14). The test writes every register and predicate under read traffic, asserts the core reset alone and reads all of them back.
     - `test=core_reset` (every register stored and every predicate read through COMPACT after the reset, against the model)

Findings 20 to 25 come from the review of the final drop's plan (Specification, section Final drop, and the conversion fields, sources, chain, FP8 widening and CVT_BEATS of the Interface specification), made in the same way as the base's. It was made by reading and calculation only, against the requirements and the drop's plan alone, by people who had no part in the plan, and no flow or simulation was run for it. Each fix describes what the drop's RTL does. The review also worked through the CV timing arithmetic, the latency and the multiply-add round trip, the expected tags, the write-back bound with six cycles (a search over issue sequences found at most two beats waiting, against the bound of four), the throughput, CHAIN ops that read vs3, the frozen pins, the conversion rules (all 256 codes of both formats at every k against exact arithmetic, and the 17 worked examples), reset and the reserved codes, and found no fault in them. One wording was corrected as well: steps 2 and 4 of Specification, section Multiply-add write-back, now say that an op writes a given bank in at most one of its four beats, not exactly one, because an op writing z4 never writes bank 0. The drop's testbench runs named below pass on the drop's RTL (``make sim-bench-fp8``, thirteen runs, and sign-off's bench check of `svu_fp8`).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - checked by
   * - 20
     - CV could not count CVT_BEATS for cvt_scale 3. CV was to capture cvt_fmt, cvt_half and the two 8-bit k resolved from cvt_scale, imm and bits 15:0 of c, with no cvt_scale and no count bit. Two multiply-add ops with cvt_fmt 1, one with cvt_scale 3 and one with cvt_scale 0, leave the same state in CV, but only the first is counted (Interface, section CVT_BEATS).
     - medium
     - The two k are selected in EX1, and CV captures a count flag, set for cvt_fmt 3 and for cvt_fmt 1 or 2 with cvt_scale 3 (Specification, section Final drop).
     - `test=widen` (multiply-add and chain ops with cvt_fmt 1 and 2 at cvt_scale 0 and 3, and with cvt_fmt 0 and 3 at every cvt_scale, CVT_BEATS read against the model at the end of the run); passes
   * - 21
     - Interface, section Op word, said that in `svu` cvt_fmt 3 and cvt_scale 3 are passed and counted in the same way, so a multiply-add with cvt_fmt 0 and cvt_scale 3 would be counted. Section CVT_BEATS never counts a beat with cvt_fmt 0, whatever cvt_scale is, and counts only cvt_fmt 1, 2 or 3 in `svu`.
     - low to medium
     - Reworded to match the frozen RTL, which counts a multiply-add or chain beat whose cvt_fmt is not 0: cvt_fmt 3 is sent as read and counted like 1 and 2, and cvt_half and cvt_scale have no effect in `svu`.
     - `test=csr` in `svu` (multiply-add and chain ops with every pair of cvt_fmt and cvt_scale, cvt_fmt 0 with cvt_scale 3 among them, then CVT_BEATS read against the model), passed in signoff-6's bench; in `svu_fp8` the same run and the reserved-code cases of `test=widen`, not yet run
   * - 22
     - The test plan put k at the saturation and flush edges of each class, but the range of k (-128 to 127) does not reach many of them. E4M3 subnormals (E -9 to -7) would need k of 135 or more to saturate and E5M2 subnormals 143 or more. The largest finite values cannot be flushed (E4M3 448 needs k of -135 or less, E5M2 57,344 -142 or less). With cvt_scale 1 (k -16 to 15) nothing saturates or is flushed.
     - low
     - Specification, section Final drop, lists the edges that each class can reach, and the others are run at the ends of the range with the result checked to be exact.
     - `test=widen` (every code of both formats at every k from -128 to 127 through vs3, chain data at every edge in range, every imm); passes
   * - 23
     - The utilization at freeze was given as 44.6%, where the Specification's own figure is 44.5% ((13,749 + 25,600) / 88,351). The drop was estimated at about 4,000 cells and 600 um2, against 6,108 cells and 800 um2 in the synthesis of its RTL.
     - low
     - The synthesized figures replace the estimate: 79,812 cells against 73,704 (8.3% more), 16,586 registers (1,173 more), and 36,783.5 um2 against 35,983.8 um2 of synthesized cell area. The utilization of the frozen outline is about 45.4% (*estimate*, from the synthesized area).
     - the synthesis of the drop's RTL; the drop's layout in signoff-8 placed at 46.0% and routed at 46.9% of the frozen outline
   * - 24
     - The plan said that the EX1 path keeps its length and budget, but the EX1 row of Specification, section Timing budgets, is the integer bypass path, and no row covered the path from the slot to the port registers (`svu`) or to CV (`svu_fp8`), which in the drop also selects k. Cut E was said to carry the same buses in both revisions, whereas in `svu_fp8` the chain data come from CV's a operand.
     - low
     - A row for the path from the slot to CV in `svu_fp8` (about 400 ps of 879 ps, *estimate*), k selected in EX1, and about 800 wires across cut E in place of 781 and 266. The CV row gives the 744 ps of the synthesized netlist in place of the estimate of 545 to 575 ps, which was low (106 ps of slack, most of the path being the cvt_half select fanning out to 256 multiplexers and a ripple-carry exponent adder), and the layout will show whether the half select must move into EX1.
     - the timing of the synthesized netlist of the drop's RTL at SS with ideal clocks and no wire delay, for the CV path; the first placement (fp8-place-1) missed the CV path by 0.4 ps, so the half select moved into EX1, and signoff-8's placement reads +114.5 ps into CV and +22.8 ps out of it (``make conversion-paths``)
   * - 25
     - Specification, section Performance, gave alternation as the reason for up to 2 more cycles with one op mid-issue. Alternation alone adds at most 1, and the 2 come from a dependency. A permute P accepted one edge before a multiply-add C that reads P's destination issues its first beat in cycle 1, C's first beat cannot issue before cycle 4, and C is launched at edge 8 in `svu_fp8`, the goal of 8 with no margin.
     - low
     - The dependency is given as the reason, with this case and its zero margin.
     - not yet covered: the mid-issue cases of `test=latency`, in the base's bench and in the drop's, follow an independent op of another context
