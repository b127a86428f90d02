module svu_dispatch
  import svu_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            rst_early,
  input  logic            test_enable,

  input  logic            disp_valid,
  output logic [3:0]      disp_ready,
  input  logic [1:0]      disp_ctx,
  input  logic [63:0]     disp_op,

  input  logic [3:0]      ctx_enable,
  input  logic [3:0][3:0] queue_count,

  // the op in the A register, decoded
  output logic            op_valid,
  output logic [1:0]      op_ctx,
  output queued_op_t      op,

  output logic            count_ops_accepted,
  output logic            count_ops_dropped
);

  // A register
  logic                accept;
  logic                word_clk;
  logic                a_valid;
  logic [1:0]          a_ctx;
  logic [OPW_USED-1:0] a_word;
  logic                a_legal;
  logic                disp_legal;

  assign accept = disp_valid && disp_ready[disp_ctx];

  svu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end
    else begin
      a_valid <= accept;
    end
  end

  always_ff @(posedge word_clk) begin
    a_ctx <= disp_ctx;
    a_word <= disp_op[OPW_USED-1:0];
    a_legal <= disp_legal;
  end

  // fields
  logic [2:0] op_class;
  logic [2:0] func;
  logic [4:0] vd;
  logic [4:0] vs1;
  logic [4:0] vs2;
  logic [4:0] vs3;
  logic [3:0] pg;
  logic [1:0] pmode;
  logic [3:0] pd;
  logic [4:0] imm;
  logic [1:0] cvt_fmt;
  logic [7:0] tag;

  assign func = a_word[OPW_OPCODE +: 3];
  assign op_class = a_word[OPW_OPCODE + 3 +: 3];
  assign vd = a_word[OPW_VD +: 5];
  assign vs1 = a_word[OPW_VS1 +: 5];
  assign vs2 = a_word[OPW_VS2 +: 5];
  assign vs3 = a_word[OPW_VS3 +: 5];
  assign pg = a_word[OPW_PG +: 4];
  assign pmode = a_word[OPW_PMODE +: 2];
  assign pd = a_word[OPW_PD +: 4];
  assign imm = a_word[OPW_IMM +: 5];
  assign cvt_fmt = a_word[OPW_CVT_FMT +: 2];
  assign tag = a_word[OPW_TAG +: 8];

  // defined opcodes, decoded at the port so that the drop count comes from a flop
  logic [2:0] disp_class;
  logic [2:0] disp_func;

  assign disp_func = disp_op[OPW_OPCODE +: 3];
  assign disp_class = disp_op[OPW_OPCODE + 3 +: 3];

  always_comb begin
    case (disp_class)
      CLASS_INT: disp_legal = disp_func <= FUNC_LAST;
      CLASS_INT_EX2: disp_legal = disp_func <= FUNC_LAST;
      CLASS_CMP: disp_legal = disp_func <= FUNC_CMP_LAST;
      CLASS_PERM: disp_legal = disp_func <= FUNC_LAST;
      CLASS_MAC: disp_legal = 1'b1;
      default: disp_legal = disp_func == 3'd0;
    endcase
    if (disp_op[OPW_PMODE +: 2] == 2'd3) begin
      disp_legal = 1'b0;
    end
  end

  logic [7:0] extra;

  always_comb begin
    case (op_class)
      CLASS_MAC: extra = {3'd0, vs3};
      CLASS_CMP: extra = {4'd0, pd};
      CLASS_PERM: extra = {3'd0, imm};
      default: extra = tag;
    endcase
  end

  // read groups: sources in one bank at different rows are read in successive cycles
  logic       read_a;
  logic       read_b;
  logic       read_c;
  logic [4:0] source_c;
  logic       same_ab;
  logic       same_ac;
  logic       same_bc;
  logic       bank_ab;
  logic       bank_ac;
  logic       bank_bc;
  logic [1:0] rows_before_c;
  logic       group_b;
  logic [1:0] group_c;
  logic [1:0] last_group;

  assign read_a = reads_a(op_class);
  assign read_b = reads_b(op_class, func);
  assign read_c = reads_c(op_class, pmode);
  assign source_c = register_c(op_class, vd, extra);

  assign same_ab = vs1 == vs2;
  assign same_ac = vs1 == source_c;
  assign same_bc = vs2 == source_c;
  assign bank_ab = vs1[2:0] == vs2[2:0];
  assign bank_ac = vs1[2:0] == source_c[2:0];
  assign bank_bc = vs2[2:0] == source_c[2:0];

  assign rows_before_c = 2'(read_a && bank_ac) + 2'(read_b && bank_bc && !(read_a && same_ab));
  assign group_b = read_a && bank_ab && !same_ab;

  always_comb begin
    if (read_a && same_ac) begin
      group_c = 2'd0;
    end
    else if (read_b && same_bc) begin
      group_c = 2'(group_b);
    end
    else begin
      group_c = rows_before_c;
    end
  end

  always_comb begin
    last_group = 2'd0;
    if (read_b && group_b) begin
      last_group = 2'd1;
    end
    if (read_c && (group_c > last_group)) begin
      last_group = group_c;
    end
  end

  assign op = '{
    op_class: op_class,
    func: func,
    vd: vd,
    vs1: vs1,
    vs2: vs2,
    extra: extra,
    pg: pg,
    pmode: pmode,
    cvt: (cvt_fmt != 2'd0) && ((op_class == CLASS_MAC) || (op_class == CLASS_CHAIN)),
    group_b: group_b,
    group_c: group_c,
    last_group: last_group
  };

  assign op_valid = a_valid && a_legal;
  assign op_ctx = a_ctx;

  // ready: room for one more op behind the A register and an op accepted now
  logic [3:0] ready_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [3:0] held;
      logic       taken;
      held = queue_count[c] + 4'(a_valid && (a_ctx == 2'(c)));
      taken = accept && (disp_ctx == 2'(c));
      ready_q[c] <= !rst_early && ctx_enable[c] && ((held <= 4'd6) || ((held == 4'd7) && !taken));
    end
  end

  assign disp_ready = ready_q;

  assign count_ops_accepted = a_valid;
  assign count_ops_dropped = a_valid && !a_legal;

endmodule
