module svu_int_lane (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [1:0]  rd_class,
  input  logic [2:0]  rd_func,
  input  logic [1:0]  rd_pmode,
  input  logic        ex1_valid,
  input  logic        ex1_active,
  input  logic [31:0] ex1_a,
  input  logic [31:0] ex1_b,
  input  logic [31:0] ex1_old,
  output logic [31:0] ex1_result,
  output logic        ex1_compare,
  output logic [31:0] ex2_result
);

  localparam logic [1:0] CLASS_EX1 = 2'd0;
  localparam logic [1:0] CLASS_EX2 = 2'd1;

  localparam logic [2:0] FUNC_ADD = 3'd0;
  localparam logic [2:0] FUNC_SUB = 3'd1;
  localparam logic [2:0] FUNC_AND = 3'd2;
  localparam logic [2:0] FUNC_ORR = 3'd3;
  localparam logic [2:0] FUNC_EOR = 3'd4;
  localparam logic [2:0] FUNC_BIC = 3'd5;
  localparam logic [2:0] FUNC_MOV = 3'd6;

  localparam logic [2:0] FUNC_SMIN = 3'd0;
  localparam logic [2:0] FUNC_SMAX = 3'd1;
  localparam logic [2:0] FUNC_UMIN = 3'd2;
  localparam logic [2:0] FUNC_UMAX = 3'd3;
  localparam logic [2:0] FUNC_LSL = 3'd4;
  localparam logic [2:0] FUNC_ASR = 3'd6;

  localparam logic [2:0] FUNC_CMPEQ = 3'd0;
  localparam logic [2:0] FUNC_CMPNE = 3'd1;
  localparam logic [2:0] FUNC_CMPGT = 3'd2;
  localparam logic [2:0] FUNC_CMPGE = 3'd3;
  localparam logic [2:0] FUNC_CMPHI = 3'd4;
  localparam logic [2:0] FUNC_CMPHS = 3'd5;

  localparam logic [1:0] PMODE_NONE = 2'd0;
  localparam logic [1:0] PMODE_MERGE = 2'd1;

  // parallel-prefix (Kogge-Stone) add, carry out in bit 32
  function automatic logic [32:0] prefix_add(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] propagate;
    logic [31:0] generate_any;
    logic [31:0] propagate_all;
    logic [31:0] carry;
    propagate = a ^ b;
    generate_any = a & b;
    generate_any[0] = generate_any[0] | (propagate[0] & carry_in);
    propagate_all = propagate;
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      for (int i = 31; i >= distance; i--) begin
        generate_any[i] = generate_any[i] | (propagate_all[i] & generate_any[i - distance]);
        propagate_all[i] = propagate_all[i] & propagate_all[i - distance];
      end
    end
    carry = {generate_any[30:0], carry_in};
    return {generate_any[31], propagate ^ carry};
  endfunction

  function automatic logic [31:0] reversed(input logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = value[31 - i];
    end
    return result;
  endfunction

  // control, registered in each lane so that its flops drive one lane only
  logic [1:0] ex1_class;
  logic [2:0] ex1_func;
  logic       subtract;
  logic       sum_op;
  logic       unpredicated;
  logic       merging;

  always_ff @(posedge clk) begin
    ex1_class <= rd_class;
    ex1_func <= rd_func;
    subtract <= !((rd_class == CLASS_EX1) && (rd_func == FUNC_ADD));
    sum_op <= (rd_func == FUNC_ADD) || (rd_func == FUNC_SUB);
    unpredicated <= rd_pmode == PMODE_NONE;
    merging <= rd_pmode == PMODE_MERGE;
  end

  // predication
  logic lane_on;
  logic keep_old;

  assign lane_on = unpredicated || ex1_active;
  assign keep_old = !lane_on && merging;

  // shared adder
  logic [31:0] addend;
  logic [31:0] sum;
  logic        carry;
  logic        equal;
  logic        ge_unsigned;
  logic        ge_signed;

  assign addend = ex1_b ^ {32{subtract}};
  assign {carry, sum} = prefix_add(ex1_a, addend, subtract);

  assign equal = (ex1_a == ex1_b);
  assign ge_unsigned = carry;
  assign ge_signed = (ex1_a[31] ^ ex1_b[31]) ? ex1_b[31] : carry;

  // logic ops
  logic [31:0] logic_value;

  always_comb begin
    case (ex1_func)
      FUNC_AND: logic_value = ex1_a & ex1_b;
      FUNC_ORR: logic_value = ex1_a | ex1_b;
      FUNC_EOR: logic_value = ex1_a ^ ex1_b;
      FUNC_BIC: logic_value = ex1_a & ~ex1_b;
      FUNC_MOV: logic_value = ex1_a;
      default: logic_value = 32'd0;
    endcase
  end

  // ex1 result select
  logic take_sum;
  logic take_logic;

  assign take_sum = lane_on && sum_op;
  assign take_logic = lane_on && !sum_op;

  assign ex1_result = ({32{take_sum}} & sum) | ({32{take_logic}} & logic_value) | ({32{keep_old}} & ex1_old);

  // compare
  logic compare_value;

  always_comb begin
    case (ex1_func)
      FUNC_CMPEQ: compare_value = equal;
      FUNC_CMPNE: compare_value = !equal;
      FUNC_CMPGT: compare_value = ge_signed && !equal;
      FUNC_CMPGE: compare_value = ge_signed;
      FUNC_CMPHI: compare_value = ge_unsigned && !equal;
      FUNC_CMPHS: compare_value = ge_unsigned;
      default: compare_value = 1'b0;
    endcase
  end

  assign ex1_compare = lane_on && compare_value;

  // ex2 operand preparation
  logic        ex2_op;
  logic        shift_op;
  logic        shift_left;
  logic        take_b;
  logic [31:0] first_value;

  assign ex2_op = (ex1_class == CLASS_EX2) && lane_on;
  assign shift_op = ex2_op && ex1_func[2];
  assign shift_left = (ex1_func == FUNC_LSL);

  always_comb begin
    case (ex1_func)
      FUNC_SMIN: take_b = ge_signed;
      FUNC_SMAX: take_b = !ge_signed;
      FUNC_UMIN: take_b = ge_unsigned;
      FUNC_UMAX: take_b = !ge_unsigned;
      default: take_b = 1'b0;
    endcase
  end

  // a left shift runs through the right shifter on the reversed operand
  always_comb begin
    if (ex2_op && shift_left) begin
      first_value = reversed(ex1_a);
    end
    else if (ex2_op) begin
      first_value = ex1_a;
    end
    else begin
      first_value = ex1_result;
    end
  end

  // ex1/ex2 register
  logic        stage_clk;
  logic [31:0] first_q;
  logic [31:0] second_q;
  logic        take_b_q;
  logic        shift_q;
  logic        shift_left_q;
  logic        shift_arith_q;

  svu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (ex1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    first_q <= first_value;
    second_q <= ex1_b;
    take_b_q <= ex2_op && !ex1_func[2] && take_b;
    shift_q <= shift_op;
    shift_left_q <= shift_left;
    shift_arith_q <= (ex1_func == FUNC_ASR);
  end

  // ex2 shift and select
  logic        fill;
  logic [63:0] shift_in;
  logic [31:0] shift_out;
  logic [31:0] shift_value;
  logic [31:0] minmax_value;

  assign fill = shift_arith_q && first_q[31];
  assign shift_in = {{32{fill}}, first_q};
  assign shift_out = 32'(shift_in >> second_q[4:0]);
  assign shift_value = shift_left_q ? reversed(shift_out) : shift_out;
  assign minmax_value = take_b_q ? second_q : first_q;

  assign ex2_result = shift_q ? shift_value : minmax_value;

endmodule
