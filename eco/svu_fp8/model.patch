diff -ruN a/model/svu_model.sv b/model/svu_model.sv
--- a/model/svu_model.sv	2026-12-20 22:14:30.000000000 +0000
+++ b/model/svu_model.sv	2026-12-20 22:26:17.285980706 +0000
@@ -33,6 +33,8 @@
     int pd;
     int imm;
     int cvt_fmt;
+    int cvt_half;
+    int cvt_scale;
     int tag;
   } op_t;
 
@@ -77,6 +79,8 @@
     op.pd = int'(word[35:32]);
     op.imm = int'(word[40:36]);
     op.cvt_fmt = int'(word[42:41]);
+    op.cvt_half = int'(word[43]);
+    op.cvt_scale = int'(word[45:44]);
     op.tag = int'(word[53:46]);
     return op;
   endfunction
@@ -114,6 +118,125 @@
     endcase
   endfunction
 
+  // FP8 to BF16 widening
+  localparam int CVT_NONE = 0;
+  localparam int CVT_E4M3 = 1;
+  localparam int CVT_E5M2 = 2;
+  localparam int CVT_RESERVED = 3;
+
+  localparam int SCALE_NONE = 0;
+  localparam int SCALE_IMM = 1;
+  localparam int SCALE_VS3 = 2;
+  localparam int SCALE_RESERVED = 3;
+
+  localparam int FP8_ZERO = 0;
+  localparam int FP8_FINITE = 1;
+  localparam int FP8_INFINITY = 2;
+  localparam int FP8_NAN = 3;
+
+  typedef struct {
+    int kind;
+    bit sign;
+    int exponent;
+    bit [6:0] fraction;
+  } fp8_value_t;
+
+  function automatic bit converts(op_t op);
+    return (op.cls == CLASS_MAC || op.cls == CLASS_CHAIN)
+           && (op.cvt_fmt == CVT_E4M3 || op.cvt_fmt == CVT_E5M2);
+  endfunction
+
+  function automatic bit scale_from_vs3(op_t op);
+    return converts(op) && op.cvt_scale == SCALE_VS3;
+  endfunction
+
+  // conversion fields that the drop does not carry out
+  function automatic bit counts_in_cvt_beats(op_t op);
+    if (op.cls != CLASS_MAC && op.cls != CLASS_CHAIN)
+      return 0;
+    return op.cvt_fmt == CVT_RESERVED || (converts(op) && op.cvt_scale == SCALE_RESERVED);
+  endfunction
+
+  // an element as (-1)^sign x 1.fraction x 2^exponent, or its special class
+  function automatic fp8_value_t fp8_decode(bit [7:0] element, int fmt);
+    fp8_value_t value;
+    int width = (fmt == CVT_E4M3) ? 3 : 2;
+    int bias = (fmt == CVT_E4M3) ? 7 : 15;
+    int top = (fmt == CVT_E4M3) ? 15 : 31;
+    int field = (fmt == CVT_E4M3) ? int'(element[6:3]) : int'(element[6:2]);
+    int mantissa = (fmt == CVT_E4M3) ? int'(element[2:0]) : int'(element[1:0]);
+    value.sign = element[7];
+    value.kind = FP8_FINITE;
+    value.exponent = 0;
+    value.fraction = '0;
+    if (field == 0 && mantissa == 0) begin
+      value.kind = FP8_ZERO;
+    end else if (fmt == CVT_E4M3 && field == top && mantissa == 7) begin
+      value.kind = FP8_NAN;
+    end else if (fmt == CVT_E5M2 && field == top) begin
+      value.kind = (mantissa == 0) ? FP8_INFINITY : FP8_NAN;
+    end else if (field == 0) begin
+      int lead = 0;
+      for (int p = 0; p < width; p++)
+        if (mantissa[p])
+          lead = p;
+      value.exponent = lead + 1 - bias - width;
+      value.fraction = 7'((mantissa - (1 << lead)) << (7 - lead));
+    end else begin
+      value.exponent = field - bias;
+      value.fraction = 7'(mantissa << (7 - width));
+    end
+    return value;
+  endfunction
+
+  // The scale, saturation and flush rules may still change, so they are kept in this function
+  // alone.
+  function automatic bit [15:0] fp8_scaled(fp8_value_t value, int k);
+    int biased;
+    case (value.kind)
+      FP8_ZERO: return {value.sign, 15'h0000};
+      FP8_INFINITY: return {value.sign, 15'h7F80};
+      FP8_NAN: return {value.sign, 15'h7FC0};
+      default: ;
+    endcase
+    biased = value.exponent + k + 127;
+    if (biased > 254)
+      return {value.sign, 15'h7F7F};
+    if (biased < 1)
+      return {value.sign, 15'h0000};
+    return {value.sign, 8'(biased), value.fraction};
+  endfunction
+
+  function automatic bit [15:0] widen_element(bit [7:0] element, int fmt, int k);
+    return fp8_scaled(fp8_decode(element, fmt), k);
+  endfunction
+
+  // elements 16h to 16h+15 of the source beat become the 16 BF16 elements of the operand
+  function automatic beat_t widen_beat(beat_t source, int fmt, int half, int k);
+    beat_t result;
+    for (int j = 0; j < 16; j++)
+      result[16*j +: 16] = widen_element(source[8*(16*half + j) +: 8], fmt, k);
+    return result;
+  endfunction
+
+  // k for the a operand (or chain data) and for the b operand of one beat
+  function automatic void scale_exponents(op_t op, beat_t scale_beat, output int k_a,
+                                          output int k_b);
+    k_a = 0;
+    k_b = 0;
+    case (op.cvt_scale)
+      SCALE_IMM: begin
+        k_a = int'($signed(op.word[40:36]));
+        k_b = k_a;
+      end
+      SCALE_VS3: begin
+        k_a = int'($signed(scale_beat[7:0]));
+        k_b = int'($signed(scale_beat[15:8]));
+      end
+      default: ;
+    endcase
+  endfunction
+
   // sources read from the register banks, one entry per distinct register
   function automatic void source_list(op_t op, ref int regs[$]);
     int candidates[$];
@@ -140,7 +263,12 @@
         candidates.push_back(op.vs2);
         candidates.push_back(op.vs3);
       end
-      CLASS_CHAIN, CLASS_ST: candidates.push_back(op.vs1);
+      CLASS_CHAIN: begin
+        candidates.push_back(op.vs1);
+        if (scale_from_vs3(op))
+          candidates.push_back(op.vs3);
+      end
+      CLASS_ST: candidates.push_back(op.vs1);
       default: ;
     endcase
     foreach (candidates[i]) begin
@@ -366,7 +494,7 @@
       class_ops[op.cls]++;
       beats_issued += longint'(BEATS);
       conflicts += longint'(BEATS * conflict_cycles_per_beat(op));
-      if ((op.cls == CLASS_MAC || op.cls == CLASS_CHAIN) && op.cvt_fmt != 0)
+      if (counts_in_cvt_beats(op))
         cvt_beats += longint'(BEATS);
 
       for (int b = 0; b < BEATS; b++) begin
@@ -381,6 +509,10 @@
         bit kd = vknown[ctx][op.vd][b];
         bit kg = pknown[ctx][op.pg][b];
         bit [8:0] beat_tag = {ctx[1:0], op.vd[4:0], b[1:0]};
+        int k_a;
+        int k_b;
+        beat_t operand_a = s1;
+        beat_t operand_b = s2;
 
         case (op.cls)
           CLASS_INT, CLASS_MINMAX: begin
@@ -399,8 +531,13 @@
           end
           CLASS_MAC: begin
             mac_expect_t entry;
-            entry.a = s1;
-            entry.b = s2;
+            if (converts(op)) begin
+              scale_exponents(op, s3, k_a, k_b);
+              operand_a = widen_beat(s1, op.cvt_fmt, op.cvt_half, k_a);
+              operand_b = widen_beat(s2, op.cvt_fmt, op.cvt_half, k_b);
+            end
+            entry.a = operand_a;
+            entry.b = operand_b;
             entry.c = s3;
             entry.func = op.func[2:0];
             entry.tag = beat_tag;
@@ -410,14 +547,18 @@
             mac_expect[ctx].push_back(entry);
             if (!entry.known)
               unknown_beats++;
-            vreg[ctx][op.vd][b] = mac_row(s1, s2, s3, op.func[2:0]);
+            vreg[ctx][op.vd][b] = mac_row(operand_a, operand_b, s3, op.func[2:0]);
             vknown[ctx][op.vd][b] = entry.known;
           end
           CLASS_CHAIN: begin
             chain_expect_t entry;
-            entry.data = s1;
+            if (converts(op)) begin
+              scale_exponents(op, s3, k_a, k_b);
+              operand_a = widen_beat(s1, op.cvt_fmt, op.cvt_half, k_a);
+            end
+            entry.data = operand_a;
             entry.tag = beat_tag;
-            entry.known = k1;
+            entry.known = k1 && (k3 || !scale_from_vs3(op));
             entry.op_id = op_id;
             entry.beat = b;
             chain_expect[ctx].push_back(entry);
