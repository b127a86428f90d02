Specification
=============

Design
------

Orpharion-SVU is the streaming vector execution pipeline of a cluster's matrix unit. The cluster's four cores dispatch decoded streaming-mode ops to it over a valid/ready link. The block holds the vector and predicate state of four contexts, executes integer, compare and permute ops in 256-bit beats, feeds one row of the matrix array's multiply-add units and writes their results back, and drives the array's operand chain. It also carries the cluster L2's 576-bit array load bus from its west edge to its east edge through two register stages.

The block is one hard macro in ASAP7, built flat, with core_clk at 1.1 GHz. The top module is `svu_top`. Two revisions share one outline, one pin list and one macro placement: the base revision (sign-off level `svu`) and the final drop with FP8 to BF16 widening (level `svu_fp8`).

What is seen at the pins and registers, including the op word, the result of every op, the register map and the outcome wherever two requests meet, is given in the Interface specification. This document gives the structure behind it, its floorplan and clocking, and the sizes and margins that follow from them. Figures marked *derived* are computed here from the architecture and the ASAP7 data. Figures marked *estimate* rest on the first area estimate or on the typical-only SRAM view, and are replaced by measured figures from runs/ as they become available.

The RTL of the base revision is frozen (section `RTL freeze`_), and the outline with it.

State and memories
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - state
     - size
     - storage
   * - vector registers
     - 4 contexts x 32 registers x 4 beats of 256 bits = 512 beat rows
     - 8 banks, each two copies of fakeram7_64x256 (16 macros)
   * - predicates
     - 4 contexts x 16 predicates x 4 words of 32 bits = 256 words
     - two copies of fakeram7_256x32 (2 macros)
   * - live-value tables
     - one bit per row: 8 x 64 + 256 = 768 bits
     - flops, left to placement, and beside the predicate file

Beat b of vector register r of context c is stored in bank (r + b) mod 8, at row {c, b, r[4:3]}. The four beats of one register therefore lie in four different banks, and two sources whose register numbers differ modulo 8 are in different banks in every beat. Sources whose numbers are equal modulo 8 share a bank in every beat, at different rows (z3, z11 and z19 all sit in one bank).

Each bank pairs its two single-port copies with a live-value table that records which copy holds the current value of each row. In one cycle a bank serves one read and one write, with the write going to the copy that is not being read, or two writes to different rows, one in each copy. Two reads of different rows in one cycle are a bank conflict. A read returns the value from before a write to the same row in the same cycle. The predicate file is built the same way with 256 rows, and predicate word b governs beat b with one bit per byte.

The register files and the live-value tables are not reset, so a core reset leaves every register with the value it had (Interface, section Resets). After power-up a register holds an undefined value until it is written, because its live-value bits and both copies start undefined. The macros are reached only through the wrappers `svu_sram_64x256` and `svu_sram_256x32`, which own the enables and the kit's pin names. The kit has no simulation model of fakeram7_64x256, so the project keeps its own behavioural model of both memories for simulation.

Pipeline
--------

Every stage is one core_clk cycle. Issue sends one beat per cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work
   * - A
     - The dispatch port register captures an op when disp_valid and disp_ready[disp_ctx] are high.
   * - Q
     - The op is written into its context's queue (8 entries per context, 32 in all, statically partitioned). The queues hold no operands. An op accepted into an empty queue, with no op waiting at issue, enters issue directly in the next cycle and skips Q if it meets the admission rule.
   * - IS
     - An op enters issue by round-robin over the queue heads that meet the admission rule (section `Issue admission`_). Each cycle one beat passes the scoreboard, bank-conflict and store-credit checks and is given a collector slot.
   * - RA
     - Live-value lookup, copy steering, and row addresses and enables for the source banks and the predicate file, captured by the SRAMs at the end of the cycle.
   * - RD
     - SRAM access, copy select and bank-to-slot select. The three source beats and the governing predicate word are captured in the slot.
   * - EX1
     - Integer lanes: add, subtract, logic and compare to predicate, with result select and bypass into waiting slots. First stage of min, max and shift. Permute index decode. Multiply-add, chain and store beats leave the slot for their port registers (for CV in `svu_fp8`) or the store buffer.
   * - CV
     - `svu_fp8` only. Multiply-add and chain beats are widened between the conversion register and their port registers (section `Final drop`_).
   * - EX2
     - Permute crossbar. Min, max and shift results. EX1 results are carried one stage.
   * - WB
     - Integer and permute results are written to their bank, compare results to the predicate file.

Operands are read after issue rather than held in the queues, as in the vector scheduler described in Knight's Landing: Atom with AVX-512, section AVX-512 Execution. A queue entry is the op word only, which keeps the 32 entries small.

Issue keeps up to two ops in flight, from any contexts. When both have a beat ready it alternates between them. The beats of one op issue in order, and a beat of the younger op never issues before the same beat of the older one. Two store ops of one context, and two load ops of one context, keep op order, and the younger waits until the older has issued its four beats. A store's beats must leave the st\_ port before those of the next store of its context, and the load port hands its beats to the oldest load of a context. Every other pair alternates, two multiply-add or chain ops of one context included.

Operand collector
~~~~~~~~~~~~~~~~~

The collector has COLLECTOR_SLOTS entries, each holding three 256-bit operands and the predicate word of one beat. A slot is given at IS and is occupied in RA, RD and EX1, three cycles, after which it can be given again. One beat per cycle therefore needs three slots (*derived*).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - COLLECTOR_SLOTS
     - effect
   * - 2
     - within the accepted range, but issue is limited to two beats in three cycles (667 beats per 1,000 cycles), below the throughput goal
   * - 3
     - planned size, one beat per cycle
   * - 4
     - one spare slot, no gain in throughput

The parameter is set at the first synthesis to 3, the planned size, unless that synthesis shows a reason to change it, and any change is recorded in runs/.

Scoreboard and bypass
~~~~~~~~~~~~~~~~~~~~~

The scoreboard records, for each register and predicate of each context, its pending writer, the writer's issue cycle and its unit. Beat k of an op issues only when each source beat it reads is in its bank by that beat's RA, or will pass a bypass point while the beat's slot waits for its RD. A slot takes a bypassed operand at any edge after it is given and before its RD begins. In RD it captures from the banks only, so the RD path never carries the EX1 result.

An add, subtract, logic or compare result exists at the end of the producer's EX1, three cycles after the producer's beat issued. The consumer's slot must take it no later than the end of the consumer's RA, which is one cycle after the consumer's issue. Beat k of a dependent integer op therefore issues two cycles behind beat k of its producer, and the producer's lane add, result select, predication and bypass wire into the consumer's slot form one path in the producer's EX1 cycle (see `Timing budgets`_).

Two-op alternation is what lets this happen at full rate. With only one op in flight, the four beats of the producer would issue back to back, and the consumer's beat k would come at least four cycles after the producer's beat k. With alternation the issue order is, for example, P0 P1 C0 P2 C1 P3 C2 C3, with no empty cycle.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - producer
     - bypass point
     - consumer beat k issues, behind producer beat k
   * - add, subtract, logic, compare
     - end of EX1
     - 2 cycles
   * - min, max, shift, permute
     - end of EX2
     - 3 cycles
   * - any pipe result
     - WB
     - 4 cycles
   * - multiply-add, load
     - none
     - after all four beats are written to their banks (section `Issue admission`_)

Issue is in order within a context. An op waits for a pending write to its destination only when that write comes from a multiply-add or a load, or when the op is itself a load. Pipe results are written in issue order at WB, so back-to-back pipe ops may write one register, and an accumulating chain (ADD z1, z1, z2 followed by ADD z1, z1, z3) runs at one beat per cycle. When a newer pipe op writes a register with a pending pipe write, the scoreboard entry passes to the newer writer, and the older writer's writes do not clear it. Load data is written only after every older op of its context has read its sources.

The pending multiply-add and load writes are kept as one bit for each beat of each register of each context. For admission the scoreboard also keeps, for each register of each context, a bit that is set while a write is pending on any of its four beats. That bit is registered from the next state of the four beat bits, so it never lags them.

Issue admission
~~~~~~~~~~~~~~~

The two places in issue are shared by the four contexts, so an op must not hold one while it waits for something that only another port can give. An op therefore enters issue only when it can issue without waiting for a multiply-add result, a load beat, store credit or load room. The op at the head of a context's queue enters issue only when:

* no multiply-add or load write is pending on any beat of a register that it reads (vs1, vs2 and vs3 as its class reads them, and the old destination of a merging op), or of its destination when it writes a vector register. A multiply-add or load op of the same context that is in issue and has not yet launched all four beats counts as pending on its destination.
* for a store op, the store buffer has credit for its four beats and no other store op in issue has yet to take its credits.
* for a load op, its context has room for one more issued load (each context holds up to four loads awaiting beats), counting the load ops of that context in issue whose first beat has not yet issued.

The round-robin passes over a head that fails the rule, so an op of another context enters instead. The op that fails waits in its own queue, and disp_ready of its context falls only when that queue is full, a dropped op being counted as an entry at its accept edge and the next edge (Interface, section Op word).

An op that entered issue whatever its sources' state would wait there. For example, contexts 0 and 1 each dispatch LD z1 followed by ADD z2, z1, z3, and context 2 dispatches LD z1. Both loads issue, the two adds take both places and wait for their load data, and the load of context 2 cannot issue, so ld_ready[2] stays low. If the memory side offers the beat of context 2 first and holds it, as a valid/ready sender may, no op moves again. Even without a hang, one cache miss would stop the ops of all four contexts, and so would a store op waiting for credit while st_ready is low, or a load op waiting for room.

With the rule an op in issue waits only for pipe writers and bank conflicts, which resolve within a few cycles. The pending, store-credit and load-room checks remain in issue and are always met there. Assertions in the RTL check this in every testbench run.

The cost is latency for the readers of multiply-add and load results. Such a reader enters issue only once all four beats of the result are written, rather than issuing beat k as soon as beat k is written. With the four beats written on consecutive cycles, each beat of the reader leaves four cycles later than a wait per beat would allow. Ops whose registers have no multiply-add or load write pending are not affected.

The rule sits on the path from the queue heads to the issue places and the queue pointers, so it is kept shallow. The head of each queue is held in a register of its own. Each register that the head op names takes one 32-to-1 select of its context's registered pending bits and is compared with the destinations of the multiply-add and load ops in issue. The op in the A register, which may skip Q, is checked once against its own context. The round-robin then gives one grant per context, which selects the op for the free issue place and moves its queue.

Bank conflicts
~~~~~~~~~~~~~~

An op reads at most three source registers, the old destination of a merging op counted among them. Sources that name one register share a read. A beat whose sources fall in one bank at two or three different rows holds IS for one or two more cycles and reads the further rows then. Such an op takes eight or twelve cycles to issue instead of four (the cases are listed in the Interface specification, section Where requests meet).

Bank writes
-----------

Pipe results (integer, compare and permute) are written at the fixed WB stage, one per cycle, so they never collide with each other. Multiply-add results and load beats use the bank write ports that pipe writes leave, through two side write channels, with priority to buffered results, then the arriving result, then the oldest load beat. Load beats are held at the port by ld_ready.

Multiply-add write-back
~~~~~~~~~~~~~~~~~~~~~~~

The multiply-add row returns each result exactly MAC_LATENCY cycles (4) after its operands, in order, with the operand tag. A shadow pipeline of expected tags, cleared by the core reset, matches each returning result. A result that arrives without an expected entry is dropped and counted.

A beat issued in cycle u reads its banks in cycle u+2 and, for a pipe op, writes its result in u+5. A multiply-add beat's operands are at the pins in u+4, its result is at the pins in u+8 and in the result port register in u+9, and it is offered for writing in u+10. A bank takes two writes in a cycle with neither a read nor a pipe write, one write with either, and none with both. No credit is taken at issue for multiply-add results, so their round trip does not limit throughput. A result that its bank cannot take waits in a write-back buffer of four beats, whose entries drain in any order, at most two per cycle. The bound of four follows from the bank rotation (*derived*):

1. One pipe write per cycle means that at most one bank refuses results in any cycle. Every other bank takes at least one result per cycle.
2. Each op writes a given bank in at most one of its four beats (an op writing z4 never writes bank 0). With at most two ops in flight, one bank receives pipe writes in at most four consecutive cycles, and only when beat 3 of the two ops in flight and beat 0 of the two ops that follow them all write that bank (for example two ops writing z5 followed by two ops writing z0, all four writing bank 0). A result therefore waits at most four cycles for its bank. A multiply-add beat for bank 0 issued five cycles before the first of those pipe beats, with readers of bank 0 in the cycles concerned, waits exactly four.
3. A result offered in cycle t was issued in t-10 and is refused by the pipe beat issued in t-5. Results offered to one bank in consecutive cycles come from different ops. In a run of four refusing cycles, the two ops that end and the two that start leave room in the cycles five earlier for only one multiply-add op with a beat for that bank, and in a run of two or three at most two such ops fit. One run therefore refuses at most two results.
4. After its run the bank takes at least one result per cycle, so those two results drain within two cycles. Each op writes the bank at most once, so every further refused result needs a new multiply-add op and a new pipe op for that bank, with the multiply-add beat issued five cycles before the pipe beat. With at most two ops in flight, these enter issue only as the ops of the earlier run leave it, and the next refusal comes after the earlier results have drained.
5. Results for other banks wait only while the two-per-cycle limit or a bank with one free port holds them behind older results, which is at most two cycles while the two refused results drain, so at most two of them wait.

At most two refused results and two held results wait at once, four beats. The RTL checks this bound with an assertion that no result is pushed into a full buffer, in every testbench run. A reader of a buffered result waits until the result is written, as for any multiply-add result.

The cycles above are those of `svu`. In `svu_fp8` a multiply-add beat issued in cycle u has its operands at the pins in u+5, its result at the pins in u+9 and in the result port register in u+10, and is offered for writing in u+11, while pipe results are still written in u+5. A result offered in cycle t was then issued in t-11 and is refused by the pipe beat issued in t-5, six cycles after it, and the bound of four holds by the same steps with six cycles in place of five (*derived*). In step 2 the multiply-add beat that waits exactly four is issued six cycles before the first pipe beat. In step 3, the two ops that end a run of four need six more beats before it, so the later of them enters issue at least three cycles before the run, and the place beside the earlier one holds only the op whose last beat falls in the cycles six earlier: an op that began there could not issue its four beats before the later op entered. One multiply-add op fits, as in `svu`. In a run of three, three multiply-add ops with a beat for the bank in the three cycles six earlier would leave one of them with three beats to issue after those cycles, in the same three cycles before the run in which the run's first op to end needs its other three beats, so at most two fit. Steps 4 and 5 do not depend on the distance.

Store buffer
~~~~~~~~~~~~

Store ops issue against credits for a store buffer so that back-pressure on st_ready stalls only store ops. A store op enters issue only when the buffer has credit for its four beats (section `Issue admission`_), so a store op that finds the buffer full waits in its context's queue while the ops of other contexts go on. A store op takes credits for all four of its beats when its first beat issues, and each credit returns when its beat leaves the buffer for the st\_ port register. The buffer's head moves into the port register when the port register is empty or st_ready is high at the pin, so st_ready reaches only that enable and the buffer's pop. With st_ready high, the loop of one beat runs as follows (*derived*):

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - cycle
     - stage
     - event
   * - 0
     - IS
     - credit taken (by the op's first beat)
   * - 1, 2
     - RA, RD
     - source read into the slot
   * - 3
     - EX1
     - beat leaves the slot and is written into its buffer entry at the end of the cycle
   * - 4
     - buffer
     - head entry moves into the st\_ port register at the end of the cycle, and its credit returns
   * - 5
     - IS
     - the credit can be taken again

A beat's credit is therefore held for five cycles from its issue. Issue alternates between two ops in flight, so when store ops of two contexts run together each op's four beats issue two cycles apart. When the next op's first beat issues in such a stream, seven credits of the two ops ahead of it are still held, and it needs four more: the buffer holds 7 + 4 = 11 beats. Admission checks the credit earlier, in the cycle in which the op ahead launches its last beat. In the same stream three credits of that op and four of the other op in issue are then held, seven in all, so four are free and the stream still runs at one beat per cycle. Each entry holds 268 bits (data, context, tag and beat number). This meets the minimum of eight beats of Design review, finding 13, with three to spare.

Performance
-----------

Throughput is one beat per cycle, or one vector op per four cycles, when the sources of each beat fall in different banks and no op reads or rewrites a register with a multiply-add or load write pending. The sustained workload must issue 1,000 beats per 1,000 cycles (goal `bench_sustained_beats_per_kcycle`, at least 1,000).

Latency is counted in core_clk cycles from the edge at which an op is accepted to the edge that launches its first beat onto mac_op_valid (or chain_valid). A testbench that samples the pins at rising edges sees the beat one edge later and subtracts one. For an op that finds its queue empty and no op waiting at issue, the op skips Q: A, IS, RA, RD and EX1 each take one cycle, and the port register launches the beat at the fifth edge (*derived*). In `svu_fp8` every multiply-add and chain beat also passes CV, converted or not, and is launched at the sixth edge. Throughput is the same in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - case
     - `svu`
     - `svu_fp8`
     - goal
   * - queue empty, no op waiting at issue
     - 5
     - 6
     - at most 8
   * - as above, with one op mid-issue (alternation adds at most 1, a dependency on that op at most 2)
     - at most 7
     - at most 8
     - at most 8
   * - queued behind other ops
     - about one more cycle for each beat ahead
     - same
     - not part of the goal

At its worst the second case meets the goal in `svu_fp8` with no margin. Count edges from the accept edge of a multiply-add C as 0, and let cycle n end at edge n, so that an idle op issues in cycle 2. A permute P of the same context, accepted one edge earlier, issues its first beat in cycle 1. C reads P's destination, and beat k of a reader of a permute result issues three cycles behind beat k of the permute (section `Scoreboard and bypass`_), so C's first beat issues in cycle 4 rather than 2 and is launched at edge 8 (edge 7 in `svu`). Alternation alone, with no dependency on the op in issue, delays the first beat by at most one cycle.

The table holds for three or four collector slots. With two, the first row holds and the others can be longer.

The goal `bench_max_accept_to_array_cycles` is measured by the directed latency cases, not over the sustained run, because an op queued behind the ops of three other contexts reaches the array well after 8 cycles by design. The cases of the second row put a multiply-add or a chain op behind an op of each class (integer, min/max, shift, permute, compare, multiply-add, chain, load and store), of the same context and of another, accepted one to four edges earlier. Where the op behind can read the result of the op ahead through a bypass (integer, min/max, shift and permute), each case is run with that dependency and without it. The worst of all these cases and the first row is the figure. An op that reads the result of a multiply-add or load in issue waits in its queue until the result is written (section `Scoreboard and bypass`_), so that case is not part of the goal.

Timing budgets
--------------

core_clk has a period of 909 ps. After the 30 ps setup uncertainty, 879 ps remain for a path between two registers. The two wire-bound paths inside the block and the L2 bus are budgeted as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

   * - path
     - from, through, to
     - available
     - estimate
   * - RD
     - SRAM clock, clock to data (218 ps, or 240 ps with a 10% derate of the typical-only view), copy select at the channel's exit, up to 200 um to the centre, 8:1 bank select, slot capture mux, setup and OCV
     - 879 ps
     - about 720 ps in LVT (*estimate*)
   * - EX1
     - slot flop clock to Q, slot read select, 32-bit prefix add, result select, predication, bypass wire into a slot and its capture mux, setup and OCV
     - 879 ps
     - about 815 ps in LVT, about 1,090 ps in RVT (*estimate*)
   * - L2 in
     - l2_in\_ pins (450 ps input delay) to stage 1
     - 909 - 450 - 30 = 429 ps
     - pins and stage 1 abut
   * - L2 across
     - stage 1 to stage 2, about 200 um on M6
     - 879 ps
     - repeated wire
   * - L2 out
     - stage 2 to the l2_out\_ pins (410 ps output delay)
     - 909 - 410 - 30 = 469 ps
     - pins and stage 2 abut
   * - slot to CV (`svu_fp8`)
     - slot flop clock to Q, slot read select, select of the two scale exponents k, 125 to 200 um of wire to CV at the east edge, exchange of the halves, setup and OCV
     - 879 ps
     - about 400 ps (*estimate*)
   * - CV (`svu_fp8`)
     - CV register to the mac_op\_ and chain\_ port registers through the conversion (section `Final drop`_)
     - 879 ps
     - 744 ps to the port register in the synthesized netlist of the first RTL at SS, with ideal clocks and no wire delay (estimated at 545 to 575 ps), before the half select moved into EX1

The RD path keeps about 160 ps of margin. The EX1 path keeps about 64 ps only in LVT, so the integer lanes are LVT with SLVT on the adder and bypass cone, counted against the SLVT share. Min, max and shift results are taken in EX2 to keep them off this path. The path from the slot to CV is the base's path from the slot to the port registers with the select of k and the exchange of halves added, and keeps about 480 ps of margin. The CV path kept only 106 ps before wires in the first RTL's synthesized netlist, so its half select was moved into EX1 (section `Final drop`_).

Every port is registered next to its pin. The port budgets follow from the delays in the locked limits. The tightest input is disp\_ (909 - 500 - 30 = 379 ps inside the block), and the AXI4-Lite ports have 1,818 - 900 - 30 = 888 ps on cfg_clk.

Timing margins
~~~~~~~~~~~~~~

Sign-off requires setup met at SS and hold met at SS and FF, in both modes. The block keeps more hold than that, because it is timed at the cluster through its Liberty view while its registers are timed flat, and flat timing across the edge of such a block read hold inside it 4 to 6 ps worse than the block alone. The goal at sign-off is therefore hold of at least +5 ps at FF in both modes, with setup met at SS.

The repair of the routed database times the block on its own extraction, which differs from sign-off's. On signoff-6's layout, with the same libraries, derates, SRAM derate and constraints, and with one corner or both loaded, it read setup about 11 ps worse than sign-off (median of the endpoints within 60 ps, and worse at 99 of 100 of them) and hold 0.6 ps better at the median, 4.5 ps better at the first percentile and 9 ps better at worst, over the endpoints within 20 ps (runs/timing-correlation.rst). The flow therefore times the final layout again on sign-off's extraction (``make rc-timing``), which reads what sign-off reads, and the repair keeps these margins on its own extraction:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - margin
     - ps
     - made of
   * - setup
     - 5
     - the repair's reading is already pessimistic by about 11 ps, so 5 ps only keeps the repair from stopping at zero (*derived*)
   * - hold
     - 10
     - 5 ps of the goal at sign-off, and 5 ps for the repair's optimism at the first percentile (4.5 ps) (*derived*)

The hold repair after the clock tree keeps the same 10 ps on estimated wires. The repair after global routing keeps 0 ps and mends only what misses, so that its buffers do not overflow the global route.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - clock
     - period
     - source
   * - core_clk
     - 909 ps
     - west pin
   * - cfg_clk
     - 1,818 ps
     - core_clk divided by two in `svu_top`, generated clock on the output of the clock gate
   * - all clocks in shift
     - 10 ns
     - core_clk pin, every clock gate open

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode.

cfg_clk is made by a toggle register that drives the enable of a clock-gate wrapper (`svu_clock_gate`) on core_clk. The generated clock is declared on the gate's output. cfg_clk is synchronous to core_clk, so paths between the two domains are timed, not synchronized, at one core_clk period. The toggle register drives cfg_clken itself and is placed by the pin. cfg_clken is therefore high exactly in the core_clk cycles that end with a cfg_clk rising edge, from power-up on, and the outside AXI4-Lite master uses it as its enable on core_clk.

Timing analysis sees cfg_clk only as core_clk divided by two, and the AXI4-Lite ports are budgeted at its period (1,818 ps, 900 ps of it outside the block). Two cfg_clk edges one core_clk cycle apart would halve every AXI4-Lite path, which neither timing analysis nor a zero-delay simulation shows. The divider is therefore built so that cfg_clken is never high in two consecutive cycles, in any state:

* The toggle keeps dividing through a cfg reset, and the core reset does not touch it.
* In the cycle in which the synchronized cfg reset request has fallen and the next stage is still high (the cycle ending at R3 in the edge count of Interface, section Resets), the toggle is loaded closed. This can only lengthen a gap, to three core_clk cycles when the edge at R4 is skipped. It also fixes the phase after every cfg reset (edges at R5, R7 and so on), which makes cfg_clk known in a four-state simulation that starts unknown.
* An assertion in `svu_top` checks at every core_clk edge that cfg_clken high is followed by cfg_clken low, in every simulation of the RTL.

core_rst_n and cfg_rst_n each pass a two-stage synchronizer wrapper (`svu_reset_sync`) on core_clk and become synchronous resets, because ASAP7 scan flops have no asynchronous reset. The wrapper also gives an early reset, one cycle ahead of the one it gives the logic. In the core domain the early reset clears the disp_ready and ld_ready registers, so no transfer is accepted into logic in reset.

The cfg domain is reset on cfg_clk edges, in three steps one cfg_clk edge apart:

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - step
     - register
     - clears or resets
   * - 1
     - core_clk register loaded with the early reset or the reset, so high from F4 to R5
     - the AXI4-Lite ready registers, while step 1 or step 2 is high
   * - 2
     - cfg_clk register, step 1 one cfg_clk edge later
     - the valid and response registers
   * - 3
     - cfg_clk register, step 2 one cfg_clk edge later
     - CTRL, SCRATCH and the counter clear

The order keeps every handshake output low at each edge at which the logic behind it is in reset, and a request taken at the edge at which the readies are cleared still shows its response at the next edge. Steps 2 and 3 are counted in cfg_clk edges, so the gap at R4 cannot bring two steps onto one edge, as a chain of core_clk stages would for a short pulse. Step 1 lasts to R5, the first cfg_clk edge after the forced gap, so after power-up every step acts at a known edge, and the cfg logic is reset for the last time at R9. The edges that follow are given in Interface, section Resets.

The modes are `func` and `shift`. In shift, scan_en is 1 and every clock gate's test enable is open, so cfg_clk runs at the core_clk rate.

Clock gates are inserted in the RTL through the wrapper, one per enable group:

* collector slots
* queue entries
* L2 stages
* port registers
* counters

Scan
~~~~

Full scan has 16 chains of equal length. About 12,000 flops give chains of about 750 flops (*estimate*, replaced by the first synthesis count). The chains are stitched by placement after the first global placement. No chain ends on a synchronizer's first stage, because in capture that flop samples an asynchronous pin and would drive scan_out directly.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle whose height is 1.4 times its width, with east and west as the long edges. It is sized at RTL freeze for 44% utilization of the base revision, counted as standard-cell plus macro area over core area on the placed netlist.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - value
   * - 16 x fakeram7_64x256 (33.25 x 46.8 um)
     - 16 x 1,556.1 = 24,898 um2
   * - 2 x fakeram7_256x32 (8.36 x 42 um)
     - 2 x 351.1 = 702 um2
   * - macros
     - 25,600 um2
   * - standard cells
     - about 9,000 um2 (*estimate*)
   * - core area at 44%
     - 34,600 / 0.44 = 78,640 um2
   * - core width
     - sqrt(78,640 / 1.4) = 237 um
   * - core height
     - 1.4 x 237 = 332 um

One bank row across the core needs, from west to east:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - width
   * - west strip
     - 20 um
   * - west bank: copy 0, channel, copy 1
     - 33.25 + 20 + 33.25 = 86.5 um
   * - gap between the bank columns
     - 10 um
   * - east bank: copy 0, channel, copy 1
     - 86.5 um
   * - east strip
     - 20 um
   * - total
     - 223 um

The two banks and the strips take 213 um, and 223 um with the gap. The row fits for a core of at least 223 um width, which at 44% utilization and 1.4:1 means at least 223 x 223 x 1.4 x 0.44 - 25,600 = 5,030 um2 of cells (*derived*). At the first estimate the row leaves 14 um, which widens the strips. The outline is recomputed at RTL freeze from the synthesized cell area.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - region
     - place
     - contents
   * - north bank block
     - rows touching the north edge, 2 x 46.8 um with 0.288 um between them, 93.9 um tall
     - banks 0 to 3, two rows of two banks
   * - south bank block
     - rows touching the south edge, 93.9 um tall
     - banks 4 to 7
   * - bank
     - copy 0 mirrored (pins east), a channel of about 20 um, copy 1 (pins west)
     - the bank's write data muxes in the channel, beside the pins they drive; its copy select and live-value table where placement puts them, mostly at and below the channel's exit
   * - channel mouth
     - 30 um beyond each channel's exit, kept free of cells for the bank buses, with an 8 um band at its far end
     - in the band, one buffer for each shared write net, driving that channel's muxes
   * - write driver strip
     - middle band, between the mouths, halfway between the south bank block and the predicate file
     - the drivers of the three shared write buses
   * - middle band
     - between the bank blocks, full width, 332 - 187.8 = 144.2 um tall in the plan (the track counts below take 144.6 um, from abutted macro rows)
     - from west to east: port registers, queues and CSRs, then issue and scoreboard, then the collector, bank select, lanes and crossbar at the centre, then the multiply-add, chain and result registers and the write-back buffer near the east edge
   * - predicate file
     - middle band, 0.288 um below the north bank block, near the centre
     - both copies unturned (R0 or MY), pins facing the lanes
   * - west and east strips
     - about 20 um beside the bank blocks
     - L2 stages 1 and 2 at the north ends, port registers

Each bank channel faces 1,042 macro signal pins on M4 (521 from each copy) along 46.8 um.

Pins
~~~~

The pin counts below are counted from the port list in Interface, section Ports (*derived*).

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - edge
     - groups
     - bits
     - of which inputs
   * - west
     - disp\_ 71, ld\_ 263, st\_ 270, axi\_ 106, cfg_clken 1, l2_in\_ 577, clock and resets 3, scan\_ 33
     - 1,324
     - 989
   * - east
     - mac_op\_ 781, mac_res\_ 266, chain\_ 266, l2_out\_ 577
     - 1,890
     - 266

Pins are placed on M4 and M6 at no less than two track pitches (0.096 um on M4, 0.128 um on M6), which gives 3,456 + 2,592 = 6,048 sites along a 332 um edge. The L2 bus pins sit at the north ends of the west and east edges on M6: 577 pins take 73.9 um, within the 93.6 um of the north bank block. The other 747 west pins and 1,313 east pins sit along the middle band, whose 144.6 um hold 1,506 M4 and 1,129 M6 sites, so the east edge is filled to 50% there.

Layers
~~~~~~

Track pitches are those of the ASAP7 technology LEF and the kit's track definitions.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 60

   * - layer
     - direction
     - pitch
     - use
   * - M1 to M3
     - V, H, V
     - 36 nm
     - local wiring, M1 and M2 followpins
   * - M4
     - horizontal
     - 48 nm
     - macro pins and escapes in the bank channels, horizontal buses in the middle band
   * - M5
     - vertical
     - 48 nm
     - escapes in the bank channels, vertical buses between the straps over the macros, power straps
   * - M6
     - horizontal
     - 64 nm
     - horizontal buses in the middle band, the L2 bus over the north bank block, power straps
   * - M7
     - vertical
     - 64 nm
     - vertical buses (bank read and write buses), power straps over the bank macros and the edge strips
   * - M8, M9
     - H, V
     - 80 nm
     - power mesh only, M9 straps are the supply pins

Macro obstructions stop at M4. Global routing gives the 0.288 um gaps between two macro rows no capacity on M2 to M4, because the router cannot use the few tracks there beside the macros' obstructions. Signal routing ends at M7. The L2 bus crosses over the north bank block on M6 (1,462 tracks over 93.6 um for 577 wires), away from the crossbar in the middle band.

Track demand and supply
~~~~~~~~~~~~~~~~~~~~~~~

Horizontal traffic across the middle band is counted at two vertical cuts: W between issue and the collector, and E between the collector and the multiply-add port registers. The eight bank read buses reach the bank select at the centre after copy select at their channels' exits. The write-back buffer, with the two side write channels, sits near the east edge, and load beats travel from the west port to it.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - bus
     - direction
     - cut W
     - cut E
   * - bank read buses of the four banks on the far side, 4 x 256
     - to the centre
     - 1,024
     - 1,024
   * - multiply-add operands a, b, c, with func, tag and valid
     - east
     -
     - 781
   * - chain data, tag and valid
     - east
     -
     - 266
   * - pipe write bus (WB)
     - from the centre
     - 256
     - 256
   * - load beats to the write-back buffer
     - east
     - 256
     - 256
   * - side write channels to the west banks, 2 x 256
     - west
     - 512
     - 512
   * - store beats to the store buffer, with context, tag and beat
     - west
     - 268
     -
   * - row addresses, enables, result tags and issue control (*estimate*)
     - both
     - about 150
     - about 100
   * - demand
     -
     - about 2,470
     - about 3,200

Supply across the middle band's 144.6 um is 3,012 M4 tracks and 2,259 M6 tracks. The via stacks from the M2 followpins to the M5 straps block about one M4 track in every followpin pitch (0.27 um, 5.6 tracks), which leaves 2,477 M4 tracks for through routes. The power grid may take at most 10% of the M6 tracks across the middle band, which leaves 2,033. The cuts stay clear of the predicate file, whose macros block M4 over 42 um of the band's height.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - cut
     - demand
     - M4
     - M6
     - demand / supply
   * - W
     - about 2,470
     - 2,477
     - 2,033
     - 55%
   * - E
     - about 3,200
     - 2,477
     - 2,033
     - 71%

All figures in these two tables are *derived* from the bus widths and the track pitches. Cut E carries more than M6 alone could (2,033 tracks), so horizontal buses use M4 and M6. At the centre most buses end in the bank select, lanes and crossbar. The through traffic there (the load beats, the side write channels and half of the pipe write bus, about 1,300 wires) passes beside and under the predicate file, where 1,757 M4 and 2,033 M6 tracks remain. The global-route overflow per layer at the first placement is recorded in runs/ and decides whether the buses must be spread further, for example by taking the load beats over the south bank block on M6.

Vertical traffic between a bank block and the middle band is counted per bank column (86.5 um): two read buses (512), the pipe write bus and the two side write channels shared by both banks of the column (768), and about 50 address and enable wires, about 1,330 wires in all (*derived*). The column offers 1,351 M7 tracks, of which the six M7 power strap pairs over its two macro columns take about 66, and, between the straps over the macros, most of its 1,802 M5 tracks. The M7 straps stay out of the bank channels, whose mouths carry these buses.

Each bank is synthesized as a module of its own, so that its write data muxes take the three shared buses and not each copy's write data. The shared buses leave the driver strip once for each net and reach each channel through the buffer in its mouth band, so their trees branch in the middle band and never along a bank block's edge or over the macros, where only M6 runs across. Because the copy select stands mostly below the exit, the macros' read data (1,024 wires a column) cross the exit in place of the two read buses, and about 1,700 route guides cross a north channel's exit in the layout (run bank-hier-12, runs/bank-exits.rst).

Power
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - at TT
   * - 16 x fakeram7_64x256 at 8 mW
     - 128 mW
   * - 2 x fakeram7_256x32 at 2 mW
     - 4 mW
   * - logic, with the activity of the sustained workload
     - about 60 mW (*estimate*)
   * - total
     - about 192 mW, 274 mA at 0.7 V, 2.4 W/mm2 over 0.079 mm2

The macro figures are the values assumed in the locked limits for the static IR-drop analysis. The power grid has M1 and M2 followpins, straps on M5 and M6 tied to each macro's M4 rails, M7 straps that join M6 to the M8 mesh, and a mesh on M8 and M9 whose M9 straps are the block's supply pins. The M7 straps stand in pairs (0.288 um wide) at a quarter, a half and three quarters of each macro column, over the gap between the two middle columns, and at a third and two thirds of the west and east strips, 17 pairs in all, clear of the bank channels. M8 and M9 carry no signals, so their straps (1.6 um wide) stand at a pitch of 10 um, set by the drop alone. M6 is not joined to M8 by stacked vias from M5, because the M6 pad of such a stack takes the M8 strap's width, over the 640 nm width limit of M6. The cluster's grid feeds the block at those pins, and its own drop, from the pins to any cell or macro, must stay within 2.5% of 0.7 V, 17.5 mV, on each rail. The drop in the cluster's grid is the cluster's share and is not part of this figure.

Cell count
~~~~~~~~~~

The first estimate was 47,000 synthesized and 50,000 placed cells. It counted about 12,000 registers and the logic of the units at a typical ASAP7 cell size, and no repair. The first synthesis at three collector slots, the smallest setting that meets one beat per cycle (two slots give 667 beats per 1,000 cycles, runs/collector-slots.rst), gave about 74,000 cells (73,704 at freeze) with 15,413 registers, because the store buffer, the three slots of three operands and the queues hold more state than the estimate counted, and because every register is kept. The planned size is therefore about 74,000 synthesized, 92,000 placed and 100,000 routed cells, the locked limits' planned 100,000 (108,000 with the drop). The make-up of signoff-6's layout, counted by scripts/cell_makeup.py (``make cell-makeup``), is:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - cells
     - placed
     - routed
   * - registers
     - 15,412
     - 15,412
   * - clock gates
     - 83
     - 83
   * - synthesized logic
     - 56,621
     - 54,879
   * - logic rebuilt by timing repair
     - 1,151
     - 3,715
   * - repair buffers
     - 14,476
     - 14,277
   * - port buffers
     - 3,193
     - 3,189
   * - hold buffers
     - 0
     - 5,100
   * - clock tree buffers
     - 0
     - 1,408
   * - L2 bus repeaters
     - 576
     - 576
   * - scan enable tree
     - 973
     - 970
   * - scan lockup latches
     - 0
     - 14
   * - total, as the sign-off size check counts
     - 92,485
     - 99,623
   * - taps and end caps, not counted
     - 12,460
     - 12,460

The synthesized count gains about 18,000 cells of buffering and repair by placement and 7,000 more of hold and tree buffers by routing. The synthesis of the final drop's RTL has 8.3% more cells (section `Final drop`_).

Cell mix
~~~~~~~~

At most 28% of the placed cells are SLVT. The integer lanes' adders and bypass cones take most of that share. The rest of the block is LVT or RVT as timing requires.

Revisions
---------

The base revision `svu` is signed off first and is the one that ships in the first stepping. The final drop `svu_fp8` widens FP8 (E4M3 and E5M2) to BF16 on the beat path to the multiply-add operand and chain ports, with a saturating power-of-two scale for each 32 elements, as selected by the conversion fields of the op word. Its results at the pins, the scale sources and the CVT_BEATS counter are given in the Interface specification, section FP8 widening. Every target in this document holds for both revisions.

Final drop
~~~~~~~~~~

The new module `svu_fp8_widen` sits between the collector's EX1 output and the mac_op\_ and chain\_ port registers. It holds one register stage, CV, placed at the east edge beside those port registers, and the conversion logic between CV and the port registers. Every multiply-add and chain beat takes CV, converted or not, so all of them have the same latency. In EX1 the two scale exponents of a beat, each an 8-bit k, are selected from cvt_scale, imm and bits 15:0 of the c operand (Interface, section FP8 widening), and a count flag is set for cvt_fmt 3 and for cvt_fmt 1 or 2 with cvt_scale 3. For cvt_fmt 1 or 2 with cvt_half 1, the two halves of the a and b operands are also exchanged in EX1, so that the half to be widened always reaches CV in bits 127:0. At the end of EX1, CV captures the beat's a, b and c operands, func, tag and class, cvt_fmt, the two k and the count flag. cvt_scale itself does not reach CV, so CVT_BEATS is counted from the flag (Interface, section CVT_BEATS). CV holds one beat, because EX1 sends at most one multiply-add or chain beat per cycle, and chain data is taken from its a operand, so the a converters serve both ports. Its valid bit is cleared by the core reset like the other stages, and its data registers are gated like the port registers. The port registers, the expected-tag pipeline and MAC_LATENCY are those of the base. The expected tags are still taken from the operand port register, so their pipeline is one stage longer counted from EX1 and unchanged counted from the pins. The queue entries and the stages from IS to EX1 carry cvt_fmt, cvt_half, cvt_scale and imm for multiply-add and chain ops, and a CHAIN op with cvt_fmt 1 or 2 and cvt_scale 2 reads vs3 through the c operand as a multiply-add does.

The long wire from the collector to the east edge ends in CV, where the base's ended in the port registers, and the path from the slot to CV has a budget of its own (section `Timing budgets`_). The beat crosses cut E once, with the chain data in its a operand, about 800 wires in place of the base's 781 multiply-add and 266 chain wires, so the drop lowers the demand at cut E (section `Track demand and supply`_).

Each element is widened by one function of the sign, the unscaled exponent E, the fraction f and k (Interface, section FP8 widening). The scale, saturation and flush rules await the customer's approval. The RTL keeps them in one function in `svu_fp8_widen` and the reference model in one function of its own, so that a change to them is a small patch to each.

The changes to latency and the multiply-add round trip (sections `Performance`_ and `Multiply-add write-back`_):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - event, counted from the cycle u in which a beat issues
     - `svu`
     - `svu_fp8`
   * - multiply-add operands or chain beat at the pins
     - u+4
     - u+5
   * - multiply-add result at the pins
     - u+8
     - u+9
   * - result in the result port register
     - u+9
     - u+10
   * - result offered for writing
     - u+10
     - u+11
   * - op accepted to first beat launched, queue empty, no op at issue
     - 5 edges
     - 6 edges (goal at most 8)
   * - sustained beats per 1,000 cycles
     - 1,000
     - 1,000

The write-back buffer keeps its four beats (section `Multiply-add write-back`_), and issue and the pipe are unchanged, so throughput stays one beat per cycle.

The path from CV to the port registers was budgeted at the slow corner, in LVT, as follows (*estimate*):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - delay
   * - CV register clock to Q
     - 60 ps
   * - class decode, with the leading one of a subnormal
     - 80 ps
   * - exponent add, B = E + k + 127, 10 bits
     - 150 ps
   * - compare of B for saturation (B > 254) and flush (B < 1)
     - 60 ps
   * - result select (in range, saturated, flushed, infinity, NaN), then converted or as read
     - 100 ps
   * - wire to the port register beside CV
     - 40 ps
   * - setup
     - 30 ps
   * - OCV, 5% of the path
     - 25 ps
   * - total, with 30 ps of setup uncertainty
     - about 575 ps of 909 ps, about 330 ps margin

This estimate is low. In the synthesized netlist of the first RTL of the drop, which selected the half after CV, the worst path from CV to a port register arrived at 744 ps at the slow corner with ideal clocks and no wire delay, with 106 ps of slack. About 85 ps of it was the cvt_half select, which fanned out to 256 multiplexers, and about 200 ps the exponent adder, which synthesis built as a ripple-carry adder. Its first placement (run fp8-place-1) missed this path by 0.4 ps, so the half is now selected in EX1, whose path from the slot to CV had 209 ps to spare in that placement, and CV no longer holds cvt_half.

The synthesis of the drop's RTL gives 80,741 cells, 7,037 (9.5%) more than the 73,704 of the base at freeze, of which 16,585 are registers (1,172 more), and a synthesized cell area of 36,896.3 um2 against the base's 35,983.8 um2, 912.5 um2 more. In signoff-8 the drop placed at 46.0% utilization of the frozen outline and routed at 46.9%, with 102,199 placed and 107,869 routed cells, against the base's 44.8% and 45.3% in the same run. The conversion stage's cells are held in the east port region beside the mac_op\_ and chain\_ port registers. At placement, with ideal clocks and estimated wires at SS, the path into CV keeps 114.5 ps and the path from CV to the port registers 22.8 ps, the exponent adder being most of the latter (``make conversion-paths``).

`test=widen` runs every element code of both formats, both halves and every scale source, the reserved codes, vs3 scales that differ from beat to beat, and a chain op whose vs3 shares a bank with vs1. With k from vs3 every element is run at every k from -128 to 127, which takes in the ends of the range and those of its two edges that the range reaches. An element of exponent E saturates from k = 128 - E and is flushed from k = -127 - E, so within -128 to 127 only E of 1 and above can saturate and only E of 1 and below can be flushed:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - class
     - saturated from k (128 - E)
     - flushed up to k (-127 - E)
   * - E4M3 subnormal (E -9 to -7)
     - out of range (137 to 135)
     - -118 to -120
   * - E4M3 normal (E -6 to 8)
     - 127 to 120 for E 1 to 8 (448 at 120), out of range below E 1
     - -121 to -128 for E -6 to 1, out of range above E 1
   * - E5M2 subnormal (E -16 and -15)
     - out of range (144 and 143)
     - -111 and -112
   * - E5M2 normal (E -14 to 15)
     - 127 to 113 for E 1 to 15 (57,344 at 113), out of range below E 1
     - -113 to -128 for E -14 to 1, out of range above E 1

The largest finite values cannot be flushed (that would take k of -135 or less in E4M3 and -142 or less in E5M2). An element whose edge lies outside the range is run at that end of the range, and its result is checked to be exact. With imm (k from -16 to 15) no element saturates or is flushed. `test=macwb` places the multiply-add beat six cycles ahead of the refusing pipe beats in `svu_fp8`.

The final drop is a change to the frozen base revision. Its RTL, model and testbench changes are patches in eco/ that make applies to a copy of the frozen sources, so the base revision builds exactly as frozen. The drop is placed and routed afresh inside the base revision's outline, with the same pins, pin order, macro places and power grid. Its sign-off configuration has the same limits as the base's and a [frozen] table for the pins, pin order and outline.

Verification and sign-off
-------------------------

The self-checking top-level testbench is written from this specification and the Interface specification, and checks every result against a reference model. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - checks
   * - `test=workload`
     - sustained mixed traffic with multiply-add-heavy phases, sources in different banks. Prints the throughput figure and gives the activity for the power analysis.
   * - `test=latency`
     - accept-to-array latency, idle and with one op mid-issue, for both revisions. Prints FIGURE accept_to_array_cycles.
   * - `test=conflicts`
     - two- and three-row bank conflicts, merging ops counted, with the op's issue cycles checked (8 and 12).
   * - `test=dependent`
     - dependent chains of each class, with the issue spacing of the bypass table observed at the ports, and one-context accumulating chains (vector and predicate) at full rate.
   * - `test=macwb`
     - multiply-add results whose bank has a read and a pipe write in their arrival cycle, including the four-cycle wait of section `Multiply-add write-back`_.
   * - `test=backpressure`
     - stores at full rate with st_ready high and with st_ready toggling, and load beats held by ld_ready.
   * - `test=core_reset`
     - core reset alone in mid-traffic, with the L2 bus streaming and AXI4-Lite traffic running, a transfer offered on every port in every cycle around assertion and release, and an access in the first cycle after the reset ends.
   * - `test=cfg_reset`
     - cfg resets alone of 1 to 12 edges in mid-traffic, in both divider phases, against the edges of Interface, section Resets, with accesses taken at C1 and offered at R9.
   * - `test=csr`
     - the register map and the register cases of Interface, section Where requests meet.
   * - `test=random` (seeds 1 and 2)
     - random op streams against the reference model.
   * - `test=widen` (`svu_fp8` only)
     - FP8 to BF16 widening and its scale against the reference model (section `Final drop`_).
   * - `test=progress`
     - ops of two contexts waiting for load data while a third context's load beat is held on the pins until taken, and one context's load data held for 400 cycles while the other three stream ops (section `Issue admission`_). Prints FIGURE held_load_beats_per_kcycle.

The RTL carries an assertion that no multiply-add result is pushed into a full write-back buffer, and assertions that no op in issue waits for a pending multiply-add or load write, for store credit or for load room, checked in every run.

Sign-off is the installed command `signoff`, configured in signoff/ for the levels `svu` and `svu_fp8`, with the targets in signoff/svu.limits.toml and signoff/svu_fp8.limits.toml. It runs the testbench on the RTL and the netlists with coverage and mutants, equivalence, clock-domain crossings, timing in every mode at the slow and fast corners, the physical checks, the power grid and static IR drop, and DRC and LVS. The project's own checks cover the rest:

* a scan shift simulation through every chain
* a four-state simulation in which no control output is unknown after reset
* the floorplan check (scripts/check_floorplan.py): utilization, keep-outs, pin sides, macro orientation, chains and routing layers
* the SLVT share
* the testbench figures for throughput and latency against their goals

RTL freeze
----------

The RTL of the base revision is frozen at commit 65fa899. From then on an RTL change needs a reason from a report, a review or a failing test, and the base revision's RTL is changed only by such a change; the final drop is a patch in eco/.

One such change has been made. cfg_clken came from a port register loaded with the toggle's next value, beside the toggle itself. Neither has a reset, so the two could power up unequal, and the gate-level runs of signoff-4's routed netlist from random start states showed cfg_clken high in two consecutive cycles from 4 of 30 starts (runs/power-grid-and-slvt.rst). The toggle now drives the pin, and the region of the west port registers holds it in place of the port register.

At freeze the RTL synthesizes to 73,704 cells, 15,413 of them registers. The outline is the one sized for 44% utilization, at 1.4:1 with east and west as the long edges, from 13,190 um2 of standard cells (the area of an earlier placement) and the 25,600 um2 of macros. The frozen RTL placed in it with 13,749.0 um2 of standard cells and 92,008 cells, for 44.5% utilization (run freeze-1). An outline sized for that area, 1.8 um wider and 2.4 um taller, placed the same RTL 315 ps short of the period (run final-1) where this one placed it 28.7 ps within it, so the outline stays as it is:

===========  ==================  ============
             width x height      area
===========  ==================  ============
die          253.10 x 354.24 um  89,657 um2
core         250.94 x 352.08 um  88,351 um2
===========  ==================  ============

The core is the die less a margin of 1.08 um, one row, on every side, and the height is rounded to the row grid. The utilization of the placed design in the frozen outline is reported by every run (runs/).
