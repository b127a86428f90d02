diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -96,7 +96,7 @@
 
 The runs are selected with ``+test=NAME`` and, for the random runs, ``+seed=N``. The clock period is taken from ``+period_ns`` (default 0.909 ns). A run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` followed by the simulator's own error line at the first mismatch. ``+trace`` adds a line for every accepted op, every port beat, every AXI cycle and every cycle around a reset, and in the ``cfg_reset`` run a line for each reset with the cycles of C1, C2, C3 and R1.
 
-All twelve runs together take about 8 seconds of simulation in Verilator, and the build about one and a half minutes on four threads. The bench has no fork...join, because the simulator's coverage build fails to compile one in a long process that it splits. To build and run one test in Verilator from the repository root::
+This copy of the bench is the final drop's (`svu_fp8`), in which multiply-add and chain beats reach their ports one cycle later and pass the FP8 widening, and the runs add ``widen``. The base revision's twelve runs together take about 8 seconds of simulation in Verilator, and the build about one and a half minutes on four threads. The bench has no fork...join, because the simulator's coverage build fails to compile one in a long process that it splits. To build and run one test in Verilator from the repository root::
 
     verilator --binary --timing -j 4 -Wno-fatal --top-module svu_tb \
         -f rtl/files.f sim/fakeram7_64x256.v sim/fakeram7_256x32.v \
@@ -112,24 +112,26 @@
 =====================  ==================================================================================================
 run                    what it checks
 =====================  ==================================================================================================
-``workload``           every op class on all four contexts with sources in different banks and every queue kept full;
-                       prints ``FIGURE sustained_beats_per_kcycle`` over 6,000 cycles from the ops accepted (four
-                       beats each), fails below 1,000, and compares it with BEATS_ISSUED and with the beats seen at
-                       the ports
-``latency``            a multiply-add and a chain op on an idle pipe, each of which must launch its first beat 5 edges
-                       after its accept edge; then each of them accepted 1, 2, 3 and 4 edges after an add, a maximum, a
-                       shift, a permute, a compare, a multiply-add, a chain op, a load and a store of its own context
-                       and of another, and after an add, maximum, shift or permute of its context whose result it reads
-                       through a bypass. Such a case must launch within 6 edges, or 7 with the dependency (alternation
-                       adds one edge at most, a dependency two, within the limit of 7 for one op mid-issue). A
-                       compare writes a predicate that neither op reads, and a chain op or a store writes nothing, so
-                       they have no dependent case. The op ahead reads z1, z2 and z6 and writes z10, z11 or p9, the
-                       op behind reads z3, z4 and z5, with the result in place of z3, so that no beat has two sources
-                       in one bank. A reader of a multiply-add or load result of its context, the load's beats offered
-                       at once, is printed as not part of the goal. Prints ``FIGURE accept_to_array_cycles`` once, the
-                       worst of the idle and mid-issue cases, and a ``latency:`` line for each class ahead. A chain op
-                       whose tag field names a register with a load pending in its context reaches its port as fast as
-                       on an idle pipe, since a chain op writes no register
+``workload``           every op class on all four contexts with sources in different banks and every queue kept full,
+                       with half the multiply-add and chain ops converted, from every scale source, and some with the
+                       reserved codes; prints ``FIGURE sustained_beats_per_kcycle`` over 6,000 cycles from the ops
+                       accepted (four beats each), fails below 1,000, and compares it with BEATS_ISSUED and with the
+                       beats seen at the ports
+``latency``            a multiply-add and a chain op on an idle pipe, plain and converted, each of which must launch
+                       its first beat 6 edges after its accept edge; then the plain ones accepted 1, 2, 3 and 4 edges
+                       after an add, a maximum, a shift, a permute, a compare, a multiply-add, a chain op, a load and a
+                       store of its own context and of another, and after an add, maximum, shift or permute of its
+                       context whose result it reads through a bypass. Such a case must launch within 7 edges, or 8
+                       with the dependency (alternation adds one edge at most, a dependency two, within the limit of 8
+                       for one op mid-issue). A compare writes a predicate that neither op reads, and a chain op or a
+                       store writes nothing, so they have no dependent case. The op ahead reads z1, z2 and z6 and
+                       writes z10, z11 or p9, the op behind reads z3, z4 and z5, with the result in place of z3, so
+                       that no beat has two sources in one bank. A reader of a multiply-add or load result of its
+                       context, the load's beats offered at once, is printed as not part of the goal. Prints
+                       ``FIGURE accept_to_array_cycles`` once, the worst of the idle and mid-issue cases, and a
+                       ``latency:`` line for each class ahead. A chain op whose tag field names a register with a load
+                       pending in its context reaches its port as fast as on an idle pipe, since a chain op writes no
+                       register
 ``conflicts``          sources in one bank at two and three rows, and the old destination of a merging op as a second or
                        third row: the op and an independent follower take 12 or 16 issue cycles, and CONFLICTS grows by 4
                        or 8; sources that name one register cause no conflict; a two-row multiply-add of context 2 while
@@ -138,7 +140,7 @@
 ``dependent``          every integer, minimum, maximum, shift and permute function feeding a chain op: beat ``k`` of the
                        chain op leaves no later than the issue pattern of a consumer two cycles (integer) or three cycles
                        (the others) behind its producer; multiply-add, load and compare producers; a chain op right
-                       behind a multiply-add of its result, whose first beat must leave at least 11 cycles after the
+                       behind a multiply-add of its result, whose first beat must leave at least 12 cycles after the
                        multiply-add's last beat, because the op enters issue only once all four result beats are written;
                        an add feeding a chain op in context 1 at the same spacing while context 0 holds three loads
                        awaiting beats, a chain op and two more loads, so that the fourth load takes the last load room
@@ -150,6 +152,11 @@
                        behind
 ``macwb``              a stream in which half the ops are multiply-adds at 1,000 beats per 1,000 cycles, their
                        results read again by chain and store ops, and readers right behind a multiply-add;
+                       a multiply-add whose beat 3 writes bank 0 beside and ahead of two ops writing z5 and two
+                       writing z0 that read bank 0, swept over nine offsets so that the result meets four refusing
+                       cycles six cycles after its issue, each case stored; the same with ops that read z1 alone,
+                       so that bank 0 has pipe writes and no read: at each offset the reader of the result must
+                       leave as late beside adds of z1 and z1 as beside moves of z1;
                        multiply-add results and load beats of another context arriving together, swept over
                        12 offsets and two load registers so that both reach one bank or two banks in one cycle,
                        each pair stored at once, while a chain op waits for the last two beats of a held load;
@@ -199,6 +206,17 @@
                        that read it while contexts 1 to 3 stream independent ops with sources in different banks: prints
                        ``FIGURE held_load_beats_per_kcycle`` from their ops accepted in a window of 400 cycles and fails
                        below 990, which is one beat per cycle less one op for the ends of the window
+``widen``              (`svu_fp8` only) z0 and z1 of every context hold the 256 codes, each code once. Every code of
+                       both formats meets every k from -128 to 127 at ``mac_op_a`` and at ``mac_op_b``, with k from
+                       bytes 0 and 1 of vs3, a different k in each beat and the other 30 bytes random; every imm
+                       (k from -16 to 15) at both operands and at the chain port; no scale, the reserved scale
+                       source and the reserved format; chain data at k of -128, -1, 0, 1 and 127 and at the
+                       saturation and flush edges of every exponent of both formats, both halves throughout. A chain
+                       op with k from vs3 in the bank of vs1 leaves its beats two cycles apart and grows CONFLICTS
+                       by 4; without a format, or with another scale source, it reads vs1 alone; it waits while a
+                       load of its vs3 is held, and one with imm does not. 256 conversion ops on four contexts must
+                       keep ``mac_op_`` and ``chain_`` busy in every cycle of a 400-cycle window. The multiply-add
+                       results are stored at the end, and CVT_BEATS is read against the model
 =====================  ==================================================================================================
 
 Every run starts by loading all vector registers and writing all predicates, and waits until STATUS shows every context idle, since the compares leave nothing at the ports; most end by storing every register and, through COMPACT, every predicate, so that results of ops that leave no beat at a port are checked as well. The ``conflicts`` and ``dependent`` runs pass one op through the pipe before they time anything, so that their spacing checks do not depend on the idle latency, which the ``latency`` run checks.
@@ -209,38 +227,63 @@
 * BEATS_ISSUED, CONFLICTS and CVT_BEATS count events that the pins do not show at a known edge, so they are checked only when the block is idle.
 * The ready outputs may fall before F3 for other reasons (a full queue, a load without room), so only their level from F4 on is checked.
 * The case of a multiply-add result whose bank has a read and a pipe write in its arrival cycle is produced by the dense stream of the ``macwb`` run, not aimed at a cycle, since the bank activity is not visible at the pins. The results and load beats written together in that run are aimed by sweeping their offset, not by observing the cycle.
-* Four changes to the RTL that the mutant check draws are not caught:
+* Three changes to the RTL that the mutant check draws are not caught. No run can show them, and the check's own proof does not settle them in its time, so ``make prove-mutants-fp8`` proves them with the open formal tools on copies of the drop's RTL, each beside a case that must fail (results under Coverage and mutants):
 
-  - an EX2 bypass of the first source taken when the beat does not read that source, in a later read group of a bank-conflict beat or in a load: in the first case a pipe writer of that source in EX1 then was in RD when the first group issued, so the first group took the same value through the EX1 bypass, and a load uses no source operand;
-  - COMPACT with exactly 25 bits set in its predicate word: compares are the only writers of predicates and set only bit 4\ *i* for lane *i* (Interface, section Op classes), so a written word has at most eight bits set, and a predicate never written holds an undefined value;
-  - a read of bank 0 enabled in RA whenever a beat reads its second source: the data read is not used, and bank 0 then takes one write fewer in that cycle, so a multiply-add result or load beat for bank 0 can be written a cycle or more later. At the pins this shows only as a later issue of an op that reads the register, and the bench has no cycle-exact model of the bank write ports to predict that issue;
-  - a read group after the first of a bank-conflict beat also waiting for a free collector slot. Only reasoning, not a proof, says that with three slots such a group always finds one free: the group waits at most two cycles behind the beat's first group, because a pipe writer's bypass is at most three cycles behind the writer's beat and that beat issues before the reader's first group, and middle groups go ahead of other beats, so at most one other slot is given in between.
+  - an EX2 bypass of the first source taken when the beat does not read that source (``u_issue.bypass_a``), in a later read group of a bank-conflict beat or in a load. In the first case a pipe writer of that source in EX1 then was in RD when the first group issued, so the first group took the same value through the EX1 bypass, and a load uses no source operand. The proof shows that wherever the mutant's select differs, the beat is a load or the second read group of a beat whose first group, in the cycle before and in the same slot, took the first source through the EX1 bypass from a writer with an EX1 result. That the slot then already holds the EX2 value, and that a load's first operand reaches no output, is read from the collector and the lanes, not proved;
+  - COMPACT with exactly 25 bits set in its predicate word (``u_permute.compact_zero``): compares are the only writers of predicates and set only bit 4\ *i* for lane *i* (Interface, section Op classes), so a written word has at most eight bits set. The proof shows the mutated permute equal to the design for every such word. A predicate never written holds an undefined value, which can have 25 bits set, so the mutant is not equivalent from every power-up state, and no test can aim at it;
+  - a read group after the first of a bank-conflict beat also waiting for a free collector slot (``u_issue.in_flight[0].slot_ok``). A later group keeps the slot of its first group, and by the issue rules it waits only for a pipe writer that stalls it, one cycle at most, or for a read group of the other op in flight. The proof shows that with three slots one is then always free, for issue, scoreboard and collector with any legal op offered, and its case with two slots fails.
+
+  Both proofs on issue take admission's guarantee as given: no op in issue waits for a pending multiply-add or load write, which the RTL asserts in every run but which is not proved.
 * The write-back buffer bound and the store buffer depth are internal and are not observed.
 * A CTRL or SCRATCH write taken at C1 cannot be read back, because C3 resets the register before R11, the first edge that can take a read. Only its response is checked, and the effect of a CTRL write at C1 on ``disp_ready`` between C1 and C3 is inside the four cycles that the bench allows after a change of the enables. Counter clears taken at C1 are checked.
 * The bench changes the reset pins at the falling clock edge, so a pin change that the synchronizer takes one edge late is not simulated. A cfg reset overlaps a core reset only at power-up, and an AXI request to a core-domain register is checked at R11 only when the core reset ended at least eight edges before.
 * Scan ports are held at 0 and not checked.
-* Conversion is checked only as a pass-through with counting, as the base revision defines it.
+* The ``macwb`` case of a result refused for four cycles is aimed by sweeping the offset of the pipe ops, not
+  observed, for the same reason, and so is its case without a read of bank 0. That case compares two passes
+  rather than predicting a cycle: it holds the bank activity equal and changes only whether the pipe ops read
+  a second source. With the mutant check's bank 0 read applied by hand, only the first of the nine offsets showed
+  it (14 cycles against 13): at the later ones the reader waits behind the pipe ops for longer than the result
+  is held. The same sweep with the two ops writing z5 alone, or with the pipe ops offered up to three cycles
+  before the multiply-add, showed it at no offset, so the case catches that change by one alignment only.
+* The ``widen`` run first checks the model's conversion against the examples of the Interface document, section
+  FP8 widening, so a wrong model fails there before any beat is compared. The port beats are then compared with
+  the model alone.
 * Only multiply-add and chain beats show their issue cycle at the pins. Pipe ops, loads and stores take a place in issue as well, but the bench cannot tell when such an op has issued its last beat. A multiply-add or chain beat is therefore checked only against the older multiply-add and chain ops of its context, and the limit of two ops in issue only counts multiply-add and chain ops.
 * Issue that lets the younger op of a context take beat *b* while the older op's next beat is also *b* was applied to the RTL by hand and passed every run, and a probe with a chain op right behind a multiply-add whose beats have two rows in one bank, the second row a permute result. The younger reaches the older's beat number only while the older stalls in issue, and no run was found to bring that about.
 * Every ``latency`` case starts from an idle pipe and runs with the design's three collector slots. In every independent case the op behind takes its first beat at once, so a change that makes it lose its first turn to the op ahead, one edge within the limit, is not caught.
 * The issue order of pipe ops is not visible at the pins. The ``dependent`` run's newer-writer cases rely on the issue rules (two ops in flight whose beats alternate) for C's first beat to issue before B's last, and the run does not observe it. Under those rules a reader never finds two writers of one beat in the stages that the scoreboard compares, so these cases pass whichever writer the bypass select prefers (a scoreboard in which the older writer wins, with the priority of the bypass select reversed, was simulated in Verilator and passed every run).
 * Which copy of its bank holds a row is not visible either. The ``core_reset`` run's fill makes writes meet reads of other rows of their banks, but the number of rows in the second copy at the reset is not checked.
 * The ``progress`` run measures throughput while the load data of one context is held, for about 450 cycles. Throughput with holds on two or three contexts at once, and with longer holds, is not measured.
-* Under issue admission no op waits in issue for load data, so the ``conflicts`` run no longer has a conflicting op beside an op that has read its first row and waits for the next. An op in issue now waits between its read groups only for a pipe writer, by the reasoning above at most two cycles, and no run aims at that case.
+* Under issue admission no op waits in issue for load data, so the ``conflicts`` run no longer has a conflicting op beside an op that has read its first row and waits for the next. By the issue rules an op in issue now waits between its read groups only for a pipe writer, one cycle at most, or for a read group of the other op in flight, and no run aims at that case.
 * The mutant check simulates the RTL without its assertions. A fault in admission that lets an op wait in issue therefore shows at the pins only as timing: another context's dependent spacing, the issue of a reader behind a multiply-add, or the latency of an op taken from the dispatch register. The ``latency`` and ``dependent`` runs check these for the cases listed under Runs. In Verilator the RTL's assertions also stop any run in which an op waits in issue for a pending write, store credit or load room.
 
 Coverage and mutants
 --------------------
 
-These figures were taken with all twelve runs.
+These figures are those of the drop, taken by the sign-off command's design, bench, coverage and mutant checks on the drop's twelve runs at commit 1f8883e (``signoff run signoff/svu_fp8.toml --only design,bench,coverage,mutants -j 2``).
 
 ==============================  ======================================
 figure                          value
 ==============================  ======================================
-line coverage                   100% (918 of 918)
-branch coverage                 100% (279 of 279), one arm excluded
-mutants caught, all             27 of 30 (at least 26)
+line coverage                   100% (1004 of 1004)
+branch coverage                 100% (319 of 319), one arm excluded
+mutants caught, all             28 of 30 (at least 26)
 mutants caught, control logic   19 of 20 (at least 14)
 ==============================  ======================================
 
-The four survivors are those listed under Not checked. The excluded arm is the store buffer's index wrap for a pointer at or above the depth, which no input reaches. The exclusion leaves out two coverage points, and coverage without it was not measured.
+Before the ``macwb`` case of bank 0 pipe writes without a read, the same checks caught 27 of 30 and 19 of 20; the bank read enable (``u_collector.ra_bank_read``, bank 0 read whenever a beat reads its second source) now fails that run at its first offset. The three survivors are those listed under Not checked, with these results of ``make prove-mutants-fp8``:
+
+=================  ==================================  ====================================================  ====================================
+proof              mutant                              result                                                case that must fail, and fails
+=================  ==================================  ====================================================  ====================================
+``slot_check``     ``u_issue.in_flight[0].slot_ok``    proved by induction over 8 cycles, with invariants     two slots: a later group finds none
+                                                       of issue and the collector                             free, at cycle 8
+``bypass_check``   ``u_issue.bypass_a``                proved by induction over 8 cycles; the second read     loads not set apart: a load's
+                                                       group case is reached at cycle 16                      select differs, at cycle 11
+``compact_check``  ``u_permute.compact_zero``          proved by induction over 2 cycles, for the constant    any predicate word: a word with 25
+                                                       24 or 25 and every word with bits 4\ *i* alone         bits set differs, at cycle 1
+=================  ==================================  ====================================================  ====================================
+
+The proofs run on one clock with every clock gate open. The gated registers then load in every cycle, which changes only slot operands and predicate words, outside the cones of ``slot_check`` and ``bypass_check``, and the permute stage, which then holds the permute of the last inputs. The run took about a minute and a half.
+
+The excluded arm is the store buffer's index wrap for a pointer at or above the depth, which no input reaches. The exclusion leaves out two coverage points, and coverage without it was not measured.
diff -ruN a/tb/svu_tb.sv b/tb/svu_tb.sv
--- a/tb/svu_tb.sv
+++ b/tb/svu_tb.sv
@@ -1408,7 +1408,10 @@
     int pg = $urandom_range(7);
     int pd = 8 + $urandom_range(7);
     int tag = $urandom_range(255);
-    int cvt = ($urandom_range(7) == 0) ? 1 + $urandom_range(2) : 0;
+    int cvt = ($urandom_range(1) == 0) ? 1 + $urandom_range(1) : (($urandom_range(7) == 0) ? 3 : 0);
+    int half = $urandom_range(1);
+    int scale = $urandom_range(3);
+    int imm = $urandom_range(31);
     int rest = 100 - mac_weight;
     distinct_residues(3, vd_pipe % 8, residues);
     s1 = residues[0] + 8 * $urandom_range(1);
@@ -1416,8 +1419,8 @@
     s3 = residues[2] + 8 * $urandom_range(1);
     if (pick < mac_weight) begin
       long_rotate[c]++;
-      return encode(CLASS_MAC, $urandom_range(7), vd_long, s1, s2, s3, 0, 0, 0, 0, cvt,
-                    $urandom_range(1), $urandom_range(2), tag);
+      return encode(CLASS_MAC, $urandom_range(7), vd_long, s1, s2, s3, 0, 0, 0, imm, cvt, half,
+                    scale, tag);
     end
     pick = (pick - mac_weight) * 78 / rest;
     if (pick < 18) begin
@@ -1436,7 +1439,7 @@
                     $urandom_range(31));
     end
     if (pick < 60)
-      return encode(CLASS_CHAIN, 0, $urandom_range(31), s1, 0, 0, 0, 0, 0, 0, cvt);
+      return encode(CLASS_CHAIN, 0, $urandom_range(31), s1, 0, s3, 0, 0, 0, imm, cvt, half, scale);
     if (pick < 66) begin
       long_rotate[c]++;
       return encode(CLASS_LD, 0, vd_long);
@@ -1559,8 +1562,8 @@
   endtask
 
   // accept-to-array limits in edges
-  localparam int IDLE_EDGES = 5;
-  localparam int MID_ISSUE_EDGES = 7;
+  localparam int IDLE_EDGES = 6;
+  localparam int MID_ISSUE_EDGES = 8;
   localparam int GOAL_EDGES = 8;
 
   localparam int AHEAD_CLASSES = 9;
@@ -1592,8 +1595,9 @@
   endfunction
 
   task automatic run_latency();
-    int idle[2];
-    string idle_names[2] = '{"multiply-add", "chain op"};
+    int idle[4];
+    string idle_names[4] = '{"multiply-add", "chain op", "converted multiply-add",
+                             "converted chain op"};
     string behind_names[2] = '{"multiply-add", "chain op"};
     string ahead_names[AHEAD_CLASSES] = '{"an add", "a maximum", "a shift", "a permute",
                                           "a compare", "a multiply-add", "a chain op", "a load",
@@ -1621,6 +1625,17 @@
     idle[1] = beat_delay(2, 0, 2);
     drain();
 
+    // converted beats take the same stage as the others
+    push_op(0, encode(CLASS_MAC, 0, 20, 1, 2, 3, 0, 0, 0, 0, 1, 1, 2), 8);
+    wait_port(8, 0);
+    idle[2] = beat_delay(8, 0, 8);
+    drain();
+
+    push_op(1, encode(CLASS_CHAIN, 0, 21, 4, 0, 5, 0, 0, 0, 0, 2, 0, 2), 9);
+    wait_port(9, 0);
+    idle[3] = beat_delay(9, 0, 9);
+    drain();
+
     foreach (idle[i]) begin
       $display("latency: %s on an idle pipe, %0d edges", idle_names[i], idle[i]);
       if (idle[i] != IDLE_EDGES)
@@ -1914,7 +1929,8 @@
     // An op right behind a multiply-add of its result, on an idle pipe, enters issue only once
     // all four result beats are written. Beat 3 is offered for writing two cycles after it is
     // at the mac_res_ pins, which is four after its operands, and the reader's beat then needs
-    // IS, RA, RD, EX1 and its port register. The reader takes the result as each of its sources.
+    // IS, RA, RD, EX1, CV and its port register. The reader takes the result as each of its
+    // sources.
     for (int source = 0; source < 3; source++) begin
       int gap;
       mark += 10;
@@ -1928,8 +1944,8 @@
       gap = beat_delay(mark + 1, 0, mark) - beat_delay(mark, 3, mark);
       $display("dependent: an op reading a multiply-add result as source %0d leaves %0d cycles after the multiply-add's last beat",
                source + 1, gap);
-      if (gap < 11)
-        fail($sformatf("an op reading a multiply-add result as source %0d left %0d cycles after the multiply-add's last beat, expected at least 11",
+      if (gap < 12)
+        fail($sformatf("an op reading a multiply-add result as source %0d left %0d cycles after the multiply-add's last beat, expected at least 12",
                        source + 1, gap));
       drain();
     end
@@ -2073,6 +2089,8 @@
     end
     drain();
 
+    refused_results();
+    second_source_reads();
     side_writes();
     two_write_rows();
 
@@ -2080,6 +2098,69 @@
     check_counters();
   endtask
 
+  // A multiply-add beat for bank 0 issued six cycles before a run of four pipe writes to bank 0,
+  // with reads of bank 0 in the same cycles. M (context 3) writes z13, whose beat 3 is in bank
+  // 0, and A and B (contexts 1 and 2) enter issue beside it and after it, so that their beats
+  // 3 of z5 and then beat 0 of C and D, which write z0 and read z7 and z6 or z8 and z7, meet
+  // bank 0 in consecutive cycles. The offset of A from M is swept, since issue is not seen
+  // at the pins.
+  task automatic refused_results();
+    int mark = 800;
+    for (int d = 0; d < 9; d++) begin
+      push_op(3, encode(CLASS_MAC, d % 8, 13, 1, 2, 4), mark);
+      wait_mark(mark);
+      wait_cycles(d);
+      push_op(1, encode(CLASS_INT, 0, 5, 2, 3));
+      push_op(2, encode(CLASS_INT, 1, 5, 3, 2));
+      push_op(1, encode(CLASS_INT, 4, 0, 7, 6));
+      push_op(2, encode(CLASS_INT, 0, 0, 8, 7));
+      push_op(3, encode(CLASS_ST, 0, 0, 13, 0, 0, 0, 0, 0, 0, 0, 0, 0, d));
+      for (int c = 1; c < 3; c++) begin
+        push_op(c, encode(CLASS_ST, 0, 0, 5, 0, 0, 0, 0, 0, 0, 0, 0, 0, d));
+        push_op(c, encode(CLASS_ST, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, d));
+      end
+      drain();
+      mark++;
+    end
+  endtask
+
+  // The same run of four pipe writes to bank 0 around the arrival of M's beat 3, now with no
+  // read of bank 0: the pipe ops read z1 alone, in banks 1 to 4, so bank 0 has a pipe write and
+  // no read and takes the result as it arrives. In one pass the ops add z1 to itself, which reads
+  // it as both sources, and in the other they move it, which reads it as the first only. The
+  // bank activity of the two passes is the same, so the chain op reading z13 right behind M
+  // must leave equally late after M's last beat in both. Each pass starts after a lone op of
+  // context 0, which leaves dispatch and issue in one state.
+  task automatic second_source_reads();
+    int mark = 900;
+    int gap[2];
+    for (int d = 0; d < 9; d++) begin
+      for (int pass = 0; pass < 2; pass++) begin
+        int func = (pass == 0) ? 0 : 6;
+        int vs2 = (pass == 0) ? 1 : 0;
+        push_op(0, encode(CLASS_CHAIN, 0, 1, 2));
+        drain();
+        push_op(3, encode(CLASS_MAC, d % 8, 13, 1, 2, 4), mark);
+        push_op(3, encode(CLASS_CHAIN, 0, 13, 13), mark + 1);
+        wait_mark(mark);
+        wait_cycles(d);
+        push_op(1, encode(CLASS_INT, func, 5, 1, vs2));
+        push_op(2, encode(CLASS_INT, func, 5, 1, vs2));
+        push_op(1, encode(CLASS_INT, func, 0, 1, vs2));
+        push_op(2, encode(CLASS_INT, func, 0, 1, vs2));
+        wait_port(mark + 1, 0);
+        gap[pass] = beat_delay(mark + 1, 0, mark) - beat_delay(mark, 3, mark);
+        drain();
+        mark += 2;
+      end
+      $display("macwb: offset %0d, the reader of a bank 0 result leaves %0d cycles after the multiply-add with adds beside it and %0d with moves",
+               d, gap[0], gap[1]);
+      if (gap[0] != gap[1])
+        fail($sformatf("offset %0d: the reader of a bank 0 result left %0d cycles after the multiply-add beside adds of z1 and z1, and %0d beside moves of z1",
+                       d, gap[0], gap[1]));
+    end
+  endtask
+
   // multiply-add results and load beats at the bank write ports in one cycle, swept over their
   // offset, while a chain op waits for the last two beats of a load of another context
   task automatic side_writes();
@@ -2822,6 +2903,285 @@
     check_idle_status();
   endtask
 
+  // FP8 widening: z0 holds codes 0 to 127 and z1 codes 128 to 255 in every context, code
+  // 32b+i of each in byte i of beat b; scale registers sit in banks 2 to 7 and multiply-add
+  // results rotate through registers of banks 0 and 1 that no widening op reads
+  localparam int CODES_LOW = 0;
+  localparam int CODES_HIGH = 1;
+  int scale_regs[24] = '{2, 3, 4, 5, 6, 7, 10, 11, 12, 13, 14, 15, 18, 19, 20, 21, 22, 23,
+                         26, 27, 28, 29, 30, 31};
+  int widen_dests[6] = '{8, 9, 16, 17, 24, 25};
+  int widen_rotate[CONTEXTS] = '{0, 0, 0, 0};
+
+  typedef struct {
+    int fmt;
+    bit [7:0] element;
+    int k;
+    bit [15:0] result;
+  } widen_example_t;
+
+  // the examples of the Interface specification, and the largest finite values at k = 0
+  task automatic widen_examples();
+    widen_example_t examples[19] = '{
+      '{1, 8'h7E, 0, 16'h43E0}, '{1, 8'h7E, 119, 16'h7F60}, '{1, 8'h7E, 120, 16'h7F7F},
+      '{1, 8'hFE, 127, 16'hFF7F}, '{1, 8'h06, 0, 16'h3C40}, '{1, 8'h01, -117, 16'h0080},
+      '{1, 8'h01, -118, 16'h0000}, '{1, 8'h80, 100, 16'h8000}, '{1, 8'hFF, 3, 16'hFFC0},
+      '{2, 8'h7B, 0, 16'h4760}, '{2, 8'h7B, 113, 16'h7F7F}, '{2, 8'h03, -1, 16'h37C0},
+      '{2, 8'h01, -110, 16'h0080}, '{2, 8'h01, -111, 16'h0000}, '{2, 8'h7C, -128, 16'h7F80},
+      '{2, 8'hFC, 5, 16'hFF80}, '{2, 8'h7D, 0, 16'h7FC0}, '{1, 8'hFE, 0, 16'hC3E0},
+      '{2, 8'hFB, 0, 16'hC760}};
+    foreach (examples[i]) begin
+      bit [15:0] result = widen_element(examples[i].element, examples[i].fmt, examples[i].k);
+      if (result !== examples[i].result)
+        fail($sformatf("model widens element %h of format %0d with k %0d to %h, the specification gives %h",
+                       examples[i].element, examples[i].fmt, examples[i].k, result, examples[i].result));
+    end
+  endtask
+
+  function automatic void load_codes();
+    beat_t low[BEATS];
+    beat_t high[BEATS];
+    for (int b = 0; b < BEATS; b++)
+      for (int i = 0; i < 32; i++) begin
+        low[b][8*i +: 8] = 8'(32 * b + i);
+        high[b][8*i +: 8] = 8'(128 + 32 * b + i);
+      end
+    for (int c = 0; c < CONTEXTS; c++) begin
+      push_load(c, CODES_LOW, low);
+      push_load(c, CODES_HIGH, high);
+    end
+  endfunction
+
+  // a scale beat carries k_a in byte 0 and k_b in byte 1; the rest must be ignored
+  function automatic void load_scales(int c, int r, int k_a[BEATS], int k_b[BEATS]);
+    beat_t data[BEATS];
+    for (int b = 0; b < BEATS; b++) begin
+      data[b] = random_beat();
+      data[b][7:0] = 8'(k_a[b]);
+      data[b][15:8] = 8'(k_b[b]);
+    end
+    push_load(c, r, data);
+  endfunction
+
+  function automatic int widen_dest(int c);
+    return widen_dests[widen_rotate[c]++ % 6];
+  endfunction
+
+  // both halves of both code registers through a and b, in one format with one scale source
+  function automatic void widen_macs(int c, int fmt, int scale, int vs3, int imm, int func);
+    for (int half = 0; half < 2; half++) begin
+      push_op(c, encode(CLASS_MAC, (func + half) % 8, widen_dest(c), CODES_LOW, CODES_HIGH, vs3, 0, 0,
+                        0, imm, fmt, half, scale));
+      push_op(c, encode(CLASS_MAC, (func + half + 4) % 8, widen_dest(c), CODES_HIGH, CODES_LOW, vs3, 0,
+                        0, 0, imm, fmt, half, scale));
+    end
+  endfunction
+
+  function automatic void widen_chains(int c, int fmt, int scale, int vs3, int imm);
+    for (int half = 0; half < 2; half++)
+      for (int r = CODES_LOW; r <= CODES_HIGH; r++)
+        push_op(c, encode(CLASS_CHAIN, 0, 2 * half + r, r, 0, vs3, 0, 0, 0, imm, fmt, half, scale));
+  endfunction
+
+  // Every code of both formats meets every k at a and at b. Context c takes the scale sets
+  // 64c to 64c+63; set s gives beat b the exponents s+64b and s+64b+97, so that neighbouring
+  // beats differ. Each set is loaded two sets ahead of its readers.
+  task automatic widen_sweep();
+    int k_a[BEATS];
+    int k_b[BEATS];
+    for (int c = 0; c < CONTEXTS; c++)
+      for (int j = 0; j < 66; j++) begin
+        if (j < 64) begin
+          for (int b = 0; b < BEATS; b++) begin
+            k_a[b] = 64 * c + j + 64 * b;
+            k_b[b] = k_a[b] + 97;
+          end
+          load_scales(c, scale_regs[j % 24], k_a, k_b);
+        end
+        if (j >= 2)
+          for (int fmt = 1; fmt <= 2; fmt++)
+            widen_macs(c, fmt, 2, scale_regs[(j - 2) % 24], 0, j + fmt);
+      end
+    drain(60000);
+  endtask
+
+  // every imm, with the multiply-add's own addend in vs3
+  task automatic widen_imm();
+    for (int imm = 0; imm < 32; imm++) begin
+      int c = imm % CONTEXTS;
+      for (int fmt = 1; fmt <= 2; fmt++) begin
+        widen_macs(c, fmt, 1, scale_regs[imm % 24], imm, imm);
+        widen_chains(c, fmt, 1, scale_regs[imm % 24], imm);
+      end
+    end
+    drain();
+  endtask
+
+  // no scale, the reserved scale source (k = 0, counted) and the reserved format (as read,
+  // counted); cvt_half and the scale fields have no effect without a format
+  task automatic widen_reserved();
+    for (int c = 0; c < CONTEXTS; c++) begin
+      for (int fmt = 1; fmt <= 2; fmt++)
+        for (int scale = 0; scale < 4; scale += 3) begin
+          widen_macs(c, fmt, scale, scale_regs[c], 21, c);
+          widen_chains(c, fmt, scale, scale_regs[c], 21);
+        end
+      for (int fmt = 0; fmt < 4; fmt += 3)
+        for (int scale = 0; scale < 4; scale++) begin
+          widen_macs(c, fmt, scale, scale_regs[c], 9, scale);
+          widen_chains(c, fmt, scale, scale_regs[c], 9);
+        end
+    end
+    drain();
+  endtask
+
+  function automatic void add_k(ref int list[$], input int k);
+    if (k < -128 || k > 127)
+      return;
+    foreach (list[i])
+      if (list[i] == k)
+        return;
+    list.push_back(k);
+  endfunction
+
+  // Chain data through the scale of vs3 at the ends of the range of k and at the saturation and
+  // flush edges of every exponent of both formats. Set g gives beat b edge g+b, so every code
+  // meets every edge.
+  task automatic widen_chain_edges();
+    int edges[$];
+    int k_a[BEATS];
+    int k_b[BEATS];
+    int sets;
+    add_k(edges, -128);
+    add_k(edges, 127);
+    for (int k = -1; k <= 1; k++)
+      add_k(edges, k);
+    for (int exponent = -16; exponent <= 15; exponent++) begin
+      add_k(edges, 127 - exponent);
+      add_k(edges, 128 - exponent);
+      add_k(edges, -126 - exponent);
+      add_k(edges, -127 - exponent);
+    end
+    sets = edges.size();
+    $display("widen: chain data at %0d values of k", sets);
+    for (int g = 0; g < sets + 8; g++) begin
+      int c = g % CONTEXTS;
+      if (g < sets) begin
+        for (int b = 0; b < BEATS; b++) begin
+          k_a[b] = edges[(g + b) % sets];
+          k_b[b] = -k_a[b] - 1;
+        end
+        load_scales(c, scale_regs[(g / CONTEXTS) % 24], k_a, k_b);
+      end
+      if (g >= 8)
+        for (int fmt = 1; fmt <= 2; fmt++)
+          widen_chains(c, fmt, 2, scale_regs[((g - 8) / CONTEXTS) % 24], 0);
+    end
+    drain();
+  endtask
+
+  // conversion ops of every kind back to back on four contexts, with their scale registers
+  // already written
+  task automatic widen_rate();
+    longint ports_start;
+    int window_start;
+    longint figure;
+    for (int i = 0; i < 64; i++)
+      for (int c = 0; c < CONTEXTS; c++) begin
+        int fmt = 1 + (i + c) % 2;
+        int scale = (i / 2) % 4;
+        int vs3 = scale_regs[(i + 5 * c) % 24];
+        if (i % 3 == 2)
+          push_op(c, encode(CLASS_CHAIN, 0, i % 32, CODES_LOW + i % 2, 0, vs3, 0, 0, 0, i % 32, fmt,
+                            (i / 4) % 2, scale));
+        else
+          push_op(c, encode(CLASS_MAC, i % 8, widen_dest(c), CODES_LOW + i % 2, CODES_HIGH - i % 2, vs3,
+                            0, 0, 0, i % 32, fmt, (i / 4) % 2, scale));
+      end
+    wait_cycles(100);
+    ports_start = port_beats_total;
+    window_start = cycle;
+    wait_cycles(400);
+    if (pending_total() < 8)
+      fail("the conversion stream ran dry inside the measurement window");
+    figure = (port_beats_total - ports_start) * 1000 / (cycle - window_start);
+    $display("widen: %0d conversion beats per 1,000 cycles at mac_op_ and chain_", figure);
+    if (figure < 1000)
+      fail($sformatf("conversion ops back to back at %0d beats per 1,000 cycles, below 1,000", figure));
+    drain();
+  endtask
+
+  // A chain op with its scale from vs3 reads vs3 as a second source: in the bank of vs1 at
+  // another row it takes two issue cycles per beat, and it waits for a pending load of vs3.
+  // Without a format or with another scale source it reads vs1 alone.
+  task automatic widen_chain_sources();
+    int k_a[BEATS] = '{-3, 4, 120, -120};
+    int k_b[BEATS] = '{0, 0, 0, 0};
+    int mark = 700;
+    bit [1:0] resp;
+    int handshake;
+    axi_read(ADDR_CONFLICTS, conflicts_seen, resp, handshake);
+    load_scales(0, 8, k_a, k_b);
+    load_scales(0, 16, k_a, k_b);
+    drain();
+
+    push_op(0, encode(CLASS_CHAIN, 0, 1, CODES_LOW, 0, 8, 0, 0, 0, 0, 1, 0, 2), mark);
+    push_op(0, encode(CLASS_CHAIN, 0, 2, 28), mark + 1);
+    wait_port(mark + 1, 3);
+    for (int b = 1; b < BEATS; b++)
+      if (beat_delay(mark, b, mark) - beat_delay(mark, b - 1, mark) < 2)
+        fail($sformatf("chain op with vs3 in the bank of vs1: beats %0d and %0d left %0d cycles apart, expected at least 2",
+                       b - 1, b, beat_delay(mark, b, mark) - beat_delay(mark, b - 1, mark)));
+    $display("widen: chain op with vs3 in the bank of vs1, beats at %0d %0d %0d %0d", beat_delay(mark, 0, mark),
+             beat_delay(mark, 1, mark), beat_delay(mark, 2, mark), beat_delay(mark, 3, mark));
+    drain();
+    expect_conflicts(4, "chain op with vs3 in the bank of vs1");
+
+    push_op(0, encode(CLASS_CHAIN, 0, 1, CODES_LOW, 0, 8, 0, 0, 0, 0, 2, 1, 2));
+    push_op(0, encode(CLASS_CHAIN, 0, 1, CODES_LOW, 0, 16, 0, 0, 0, 0, 2, 1, 2));
+    push_op(1, encode(CLASS_MAC, 3, 24, CODES_LOW, CODES_HIGH, 8, 0, 0, 0, 0, 1, 0, 2));
+    drain();
+    expect_conflicts(12, "two chain ops and a multiply-add with vs3 in the bank of vs1");
+
+    for (int fmt = 0; fmt < 4; fmt++)
+      for (int scale = 0; scale < 4; scale++)
+        if (!((fmt == 1 || fmt == 2) && scale == 2))
+          push_op(0, encode(CLASS_CHAIN, 0, 1, CODES_LOW, 0, 8, 0, 0, 0, 5, fmt, 0, scale));
+    push_op(0, encode(CLASS_CHAIN, 0, 1, 3, 0, 3, 0, 0, 0, 0, 1, 0, 2));
+    drain();
+    expect_conflicts(0, "chain ops that do not read vs3, or name one register twice");
+
+    // a load of vs3 held at the port
+    ld_hold[2] = 1'b1;
+    load_scales(2, 12, k_a, k_b);
+    push_op(2, encode(CLASS_CHAIN, 0, 1, CODES_LOW, 0, 12, 0, 0, 0, 0, 1, 1, 1), mark + 2);
+    push_op(2, encode(CLASS_CHAIN, 0, 1, CODES_HIGH, 0, 12, 0, 0, 0, 0, 2, 0, 2), mark + 3);
+    wait_port(mark + 2, 3);
+    wait_mark(mark + 3);
+    wait_cycles(40);
+    if (port_cycle.exists(mark_to_id[mark + 3] * 4))
+      fail("a chain op with its scale from vs3 left while the load of vs3 was held");
+    ld_hold[2] = 1'b0;
+    wait_port(mark + 3, 3);
+    drain();
+  endtask
+
+  task automatic run_widen();
+    widen_examples();
+    init_registers();
+    load_codes();
+    drain();
+    widen_sweep();
+    widen_imm();
+    widen_reserved();
+    widen_chain_edges();
+    widen_chain_sources();
+    widen_rate();
+    dump_registers(1);
+    check_counters();
+    check_idle_status();
+  endtask
+
   int run_index = -1;
   int seed = 1;
 
@@ -2837,8 +3197,8 @@
   endtask
 
   initial begin
-    string names[11] = '{"workload", "latency", "conflicts", "dependent", "macwb", "backpressure",
-                         "core_reset", "cfg_reset", "csr", "random", "progress"};
+    string names[12] = '{"workload", "latency", "conflicts", "dependent", "macwb", "backpressure",
+                         "core_reset", "cfg_reset", "csr", "random", "progress", "widen"};
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     trace = $test$plusargs("trace");
@@ -2863,5 +3223,6 @@
   initial begin wait (running && run_index == 8); run_csr(); finish_run(); end
   initial begin wait (running && run_index == 9); run_random(seed); finish_run(); end
   initial begin wait (running && run_index == 10); run_progress(); finish_run(); end
+  initial begin wait (running && run_index == 11); run_widen(); finish_run(); end
 
 endmodule
