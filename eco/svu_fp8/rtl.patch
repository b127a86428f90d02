diff -ruN a/rtl/svu_collector.sv b/rtl/svu_collector.sv
--- a/rtl/svu_collector.sv
+++ b/rtl/svu_collector.sv
@@ -26,7 +26,7 @@
   input  logic [7:0]           is_extra,
   input  logic [4:0]           is_dest,
   input  logic [1:0]           is_beat,
-  input  logic                 is_cvt,
+  input  conversion_t          is_cvt,
   output logic [SLOTS-1:0]     slot_free,
 
   // register files
@@ -66,6 +66,7 @@
   output logic [2:0]           ex1_func,
   output logic [7:0]           ex1_extra,
   output beat_tag_t            ex1_tag,
+  output conversion_t          ex1_cvt,
   input  logic [255:0]         lane_ex1_result,
   input  logic [7:0]           lane_ex1_compare,
   input  logic [255:0]         lane_ex2_result,
@@ -79,8 +80,7 @@
 
   output logic [3:0]           busy_ctx,
   output logic                 count_beats_issued,
-  output logic                 count_conflict,
-  output logic                 count_cvt_beat
+  output logic                 count_conflict
 );
 
   function automatic logic [31:0] predicate_word(input logic [7:0] lanes);
@@ -111,7 +111,7 @@
   logic [7:0]       ra_extra;
   logic [4:0]       ra_dest;
   logic [1:0]       ra_beat;
-  logic             ra_cvt;
+  conversion_t      ra_cvt;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -181,7 +181,7 @@
   logic [7:0]       rd_extra;
   logic [4:0]       rd_dest;
   logic [1:0]       rd_beat;
-  logic             rd_cvt;
+  conversion_t      rd_cvt;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -225,7 +225,6 @@
   logic [2:0]       ex1_class;
   logic [4:0]       ex1_dest;
   logic [1:0]       ex1_beat;
-  logic             ex1_cvt;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -501,7 +500,6 @@
 
   assign count_beats_issued = ra_valid && ra_launch;
   assign count_conflict = ra_valid && !ra_launch;
-  assign count_cvt_beat = (mac_valid || chain_valid) && ex1_cvt;
 
   always_ff @(posedge clk) begin
     if (!rst) begin
diff -ruN a/rtl/svu_csr.sv b/rtl/svu_csr.sv
--- a/rtl/svu_csr.sv
+++ b/rtl/svu_csr.sv
@@ -170,7 +170,7 @@
   // ops accepted and dropped: the A register, loaded at the accept edge
   // beats issued and conflicts: the RA stage, loaded at the edge that ends the issue cycle
   // mac dropped: the result port register, loaded at the edge that ends the pin cycle
-  // cvt beats: EX1, two cycles ahead of the port register's pin cycle, delayed by two
+  // cvt beats: CV, two cycles ahead of the port register's pin cycle, delayed by two
   // st stalls: the registered stall, loaded at the edge that ends the stall cycle
   assign count_in = {
     count_st_stall,
diff -ruN a/rtl/svu_dispatch.sv b/rtl/svu_dispatch.sv
--- a/rtl/svu_dispatch.sv
+++ b/rtl/svu_dispatch.sv
@@ -68,7 +68,10 @@
   logic [3:0] pd;
   logic [4:0] imm;
   logic [1:0] cvt_fmt;
+  logic       cvt_half;
+  logic [1:0] cvt_scale;
   logic [7:0] tag;
+  conversion_t cvt;
 
   assign func = a_word[OPW_OPCODE +: 3];
   assign op_class = a_word[OPW_OPCODE + 3 +: 3];
@@ -81,7 +84,10 @@
   assign pd = a_word[OPW_PD +: 4];
   assign imm = a_word[OPW_IMM +: 5];
   assign cvt_fmt = a_word[OPW_CVT_FMT +: 2];
+  assign cvt_half = a_word[OPW_CVT_HALF];
+  assign cvt_scale = a_word[OPW_CVT_SCALE +: 2];
   assign tag = a_word[OPW_TAG +: 8];
+  assign cvt = '{fmt: cvt_fmt, half: cvt_half, scale: cvt_scale, imm: imm};
 
   // defined opcodes, decoded at the port so that the drop count comes from a flop
   logic [2:0] disp_class;
@@ -109,6 +115,7 @@
   always_comb begin
     case (op_class)
       CLASS_MAC: extra = {3'd0, vs3};
+      CLASS_CHAIN: extra = {3'd0, vs3};
       CLASS_CMP: extra = {4'd0, pd};
       CLASS_PERM: extra = {3'd0, imm};
       default: extra = tag;
@@ -133,7 +140,7 @@
 
   assign read_a = reads_a(op_class);
   assign read_b = reads_b(op_class, func);
-  assign read_c = reads_c(op_class, pmode);
+  assign read_c = reads_c(op_class, pmode, cvt);
   assign source_c = register_c(op_class, vd, extra);
 
   assign same_ab = vs1 == vs2;
@@ -177,7 +184,7 @@
     extra: extra,
     pg: pg,
     pmode: pmode,
-    cvt: (cvt_fmt != 2'd0) && ((op_class == CLASS_MAC) || (op_class == CLASS_CHAIN)),
+    cvt: cvt,
     group_b: group_b,
     group_c: group_c,
     last_group: last_group
diff -ruN a/rtl/svu_issue.sv b/rtl/svu_issue.sv
--- a/rtl/svu_issue.sv
+++ b/rtl/svu_issue.sv
@@ -59,7 +59,7 @@
   output logic [7:0]           is_extra,
   output logic [4:0]           is_dest,
   output logic [1:0]           is_beat,
-  output logic                 is_cvt,
+  output conversion_t          is_cvt,
 
   output logic [3:0]           busy_ctx
 );
@@ -101,7 +101,7 @@
     assign loads[e] = op.op_class == CLASS_LD;
     assign read_a = reads_a(op.op_class);
     assign read_b = reads_b(op.op_class, op.func);
-    assign read_c = reads_c(op.op_class, op.pmode);
+    assign read_c = reads_c(op.op_class, op.pmode, op.cvt);
     assign read_pred = reads_pred(op.op_class, op.func, op.pmode);
 
     assign launch[e] = entry_group[e] == op.last_group;
diff -ruN a/rtl/svu_mac_port.sv b/rtl/svu_mac_port.sv
--- a/rtl/svu_mac_port.sv
+++ b/rtl/svu_mac_port.sv
@@ -7,7 +7,7 @@
   input  logic         rst,
   input  logic         test_enable,
 
-  // beat leaving the slot in EX1
+  // beat leaving CV
   input  logic         beat_valid,
   input  logic [255:0] beat_a,
   input  logic [255:0] beat_b,
diff -ruN a/rtl/svu_opq.sv b/rtl/svu_opq.sv
--- a/rtl/svu_opq.sv
+++ b/rtl/svu_opq.sv
@@ -70,7 +70,7 @@
     logic held_dest;
     held_a = reads_a(candidate.op_class) && held(ctx, candidate.vs1);
     held_b = reads_b(candidate.op_class, candidate.func) && held(ctx, candidate.vs2);
-    held_c = (candidate.op_class == CLASS_MAC) && held(ctx, candidate.extra[4:0]);
+    held_c = reads_vs3(candidate.op_class, candidate.cvt) && held(ctx, candidate.extra[4:0]);
     held_dest = (writes_vector(candidate.op_class) || writes_pending(candidate.op_class)) && held(ctx, candidate.vd);
     return !(held_a || held_b || held_c || held_dest)
         && ((candidate.op_class != CLASS_ST) || store_open)
diff -ruN a/rtl/svu_pkg.sv b/rtl/svu_pkg.sv
--- a/rtl/svu_pkg.sv
+++ b/rtl/svu_pkg.sv
@@ -11,6 +11,8 @@
   localparam int OPW_PD = 32;
   localparam int OPW_IMM = 36;
   localparam int OPW_CVT_FMT = 41;
+  localparam int OPW_CVT_HALF = 43;
+  localparam int OPW_CVT_SCALE = 44;
   localparam int OPW_TAG = 46;
   localparam int OPW_USED = 54;
 
@@ -48,7 +50,21 @@
   localparam int CONTEXTS = 4;
   localparam int QUEUE_DEPTH = 8;
 
-  // a queued op; extra holds vs3 (multiply-add), pd (compare), imm (permute) or tag (store)
+  // conversion codes
+  localparam logic [1:0] CVT_E4M3 = 2'd1;
+  localparam logic [1:0] CVT_E5M2 = 2'd2;
+  localparam logic [1:0] CVT_SCALE_IMM = 2'd1;
+  localparam logic [1:0] CVT_SCALE_VS3 = 2'd2;
+
+  // conversion fields of a multiply-add or chain op
+  typedef struct packed {
+    logic [1:0] fmt;
+    logic       half;
+    logic [1:0] scale;
+    logic [4:0] imm;
+  } conversion_t;
+
+  // a queued op; extra holds vs3 (multiply-add, chain), pd (compare), imm (permute) or tag (store)
   typedef struct packed {
     logic [2:0] op_class;
     logic [2:0] func;
@@ -58,7 +74,7 @@
     logic [7:0] extra;
     logic [3:0] pg;
     logic [1:0] pmode;
-    logic       cvt;
+    conversion_t cvt;
     logic       group_b;
     logic [1:0] group_c;
     logic [1:0] last_group;
@@ -102,9 +118,16 @@
     endcase
   endfunction
 
-  // third operand: vs3 of a multiply-add or the old vd of a merging integer op
-  function automatic logic reads_c(input logic [2:0] op_class, input logic [1:0] pmode);
-    return (op_class == CLASS_MAC) || (((op_class == CLASS_INT) || (op_class == CLASS_INT_EX2)) && (pmode == PMODE_MERGE));
+  // vs3 is read by a multiply-add, and by a chain op that takes its scale from it
+  function automatic logic reads_vs3(input logic [2:0] op_class, input conversion_t cvt);
+    logic widened;
+    widened = (cvt.fmt == CVT_E4M3) || (cvt.fmt == CVT_E5M2);
+    return (op_class == CLASS_MAC) || ((op_class == CLASS_CHAIN) && widened && (cvt.scale == CVT_SCALE_VS3));
+  endfunction
+
+  // third operand: vs3, or the old vd of a merging integer op
+  function automatic logic reads_c(input logic [2:0] op_class, input logic [1:0] pmode, input conversion_t cvt);
+    return reads_vs3(op_class, cvt) || (((op_class == CLASS_INT) || (op_class == CLASS_INT_EX2)) && (pmode == PMODE_MERGE));
   endfunction
 
   function automatic logic reads_pred(input logic [2:0] op_class, input logic [2:0] func, input logic [1:0] pmode);
@@ -114,7 +137,7 @@
   endfunction
 
   function automatic logic [4:0] register_c(input logic [2:0] op_class, input logic [4:0] vd, input logic [7:0] extra);
-    return (op_class == CLASS_MAC) ? extra[4:0] : vd;
+    return ((op_class == CLASS_MAC) || (op_class == CLASS_CHAIN)) ? extra[4:0] : vd;
   endfunction
 
   // results written at WB through the pipe
diff -ruN a/rtl/svu_top.sv b/rtl/svu_top.sv
--- a/rtl/svu_top.sv
+++ b/rtl/svu_top.sv
@@ -244,7 +244,7 @@
   logic [7:0]                 is_extra;
   logic [4:0]                 is_dest;
   logic [1:0]                 is_beat;
-  logic                       is_cvt;
+  conversion_t                is_cvt;
 
   svu_issue #(
     .SLOTS (COLLECTOR_SLOTS)
@@ -360,6 +360,7 @@
   logic [2:0]        ex1_func;
   logic [7:0]        ex1_extra;
   beat_tag_t         ex1_tag;
+  conversion_t       ex1_cvt;
   logic [255:0]      lane_ex1_result;
   logic [7:0]        lane_ex1_compare;
   logic [255:0]      lane_ex2_result;
@@ -431,6 +432,7 @@
     .ex1_func           (ex1_func),
     .ex1_extra          (ex1_extra),
     .ex1_tag            (ex1_tag),
+    .ex1_cvt            (ex1_cvt),
     .lane_ex1_result    (lane_ex1_result),
     .lane_ex1_compare   (lane_ex1_compare),
     .lane_ex2_result    (lane_ex2_result),
@@ -441,8 +443,7 @@
     .load_release       (load_release),
     .busy_ctx           (pipe_busy),
     .count_beats_issued (count_beats_issued),
-    .count_conflict     (count_conflict),
-    .count_cvt_beat     (count_cvt_beat)
+    .count_conflict     (count_conflict)
   );
 
   // register files
@@ -505,6 +506,39 @@
     .ex2_result  (perm_result)
   );
 
+  // FP8 widening in CV, ahead of the multiply-add and chain port registers
+  logic         cv_mac_beat;
+  logic         cv_chain_beat;
+  logic [255:0] cv_a;
+  logic [255:0] cv_b;
+  logic [255:0] cv_c;
+  logic [2:0]   cv_func;
+  beat_tag_t    cv_tag;
+  logic [3:0]   widen_busy;
+
+  svu_fp8_widen u_fp8_widen (
+    .clk            (core_clk),
+    .rst            (core_rst),
+    .test_enable    (scan_en),
+    .mac_valid      (mac_beat),
+    .chain_valid    (chain_beat),
+    .beat_a         (ex1_a),
+    .beat_b         (ex1_b),
+    .beat_c         (ex1_c),
+    .beat_func      (ex1_func),
+    .beat_tag       (ex1_tag),
+    .beat_cvt       (ex1_cvt),
+    .cv_mac_valid   (cv_mac_beat),
+    .cv_chain_valid (cv_chain_beat),
+    .cv_a           (cv_a),
+    .cv_b           (cv_b),
+    .cv_c           (cv_c),
+    .cv_func        (cv_func),
+    .cv_tag         (cv_tag),
+    .busy_ctx       (widen_busy),
+    .count_cvt_beat (count_cvt_beat)
+  );
+
   // multiply-add row, write-back buffer and chain
   logic         result_valid;
   beat_tag_t    result_tag;
@@ -518,12 +552,12 @@
     .clk               (core_clk),
     .rst               (core_rst),
     .test_enable       (scan_en),
-    .beat_valid        (mac_beat),
-    .beat_a            (ex1_a),
-    .beat_b            (ex1_b),
-    .beat_c            (ex1_c),
-    .beat_func         (ex1_func),
-    .beat_tag          (ex1_tag),
+    .beat_valid        (cv_mac_beat),
+    .beat_a            (cv_a),
+    .beat_b            (cv_b),
+    .beat_c            (cv_c),
+    .beat_func         (cv_func),
+    .beat_tag          (cv_tag),
     .mac_op_valid      (mac_op_valid),
     .mac_op_a          (mac_op_a),
     .mac_op_b          (mac_op_b),
@@ -572,9 +606,9 @@
     .clk         (core_clk),
     .rst         (core_rst),
     .test_enable (scan_en),
-    .beat_valid  (chain_beat),
-    .beat_data   (ex1_a),
-    .beat_tag    (ex1_tag),
+    .beat_valid  (cv_chain_beat),
+    .beat_data   (cv_a),
+    .beat_tag    (cv_tag),
     .chain_valid (chain_valid),
     .chain_data  (chain_data),
     .chain_tag   (chain_tag)
@@ -662,7 +696,7 @@
       status_q <= '0;
     end
     else begin
-      status_q <= {~(issue_busy | pipe_busy | pending_ctx | store_busy), queue_empty};
+      status_q <= {~(issue_busy | pipe_busy | pending_ctx | store_busy | widen_busy), queue_empty};
     end
   end
 
