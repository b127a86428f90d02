package svu_pkg;

  // op word fields
  localparam int OPW_OPCODE = 0;
  localparam int OPW_VD = 6;
  localparam int OPW_VS1 = 11;
  localparam int OPW_VS2 = 16;
  localparam int OPW_VS3 = 21;
  localparam int OPW_PG = 26;
  localparam int OPW_PMODE = 30;
  localparam int OPW_PD = 32;
  localparam int OPW_IMM = 36;
  localparam int OPW_CVT_FMT = 41;
  localparam int OPW_TAG = 46;
  localparam int OPW_USED = 54;

  // op classes
  localparam logic [2:0] CLASS_INT = 3'd0;
  localparam logic [2:0] CLASS_INT_EX2 = 3'd1;
  localparam logic [2:0] CLASS_CMP = 3'd2;
  localparam logic [2:0] CLASS_PERM = 3'd3;
  localparam logic [2:0] CLASS_MAC = 3'd4;
  localparam logic [2:0] CLASS_CHAIN = 3'd5;
  localparam logic [2:0] CLASS_LD = 3'd6;
  localparam logic [2:0] CLASS_ST = 3'd7;

  // functions
  localparam logic [2:0] FUNC_MOV = 3'd6;
  localparam logic [2:0] FUNC_CMP_LAST = 3'd5;
  localparam logic [2:0] FUNC_COMPACT = 3'd6;
  localparam logic [2:0] FUNC_LAST = 3'd6;

  // predication
  localparam logic [1:0] PMODE_NONE = 2'd0;
  localparam logic [1:0] PMODE_MERGE = 2'd1;

  // lane class codes
  localparam logic [1:0] LANE_EX1 = 2'd0;
  localparam logic [1:0] LANE_EX2 = 2'd1;
  localparam logic [1:0] LANE_CMP = 2'd2;

  // bypass source, one-hot
  localparam int BYPASS_EX1 = 0;
  localparam int BYPASS_EX2 = 1;
  localparam int BYPASS_WB = 2;

  localparam int BANKS = 8;
  localparam int CONTEXTS = 4;
  localparam int QUEUE_DEPTH = 8;

  // a queued op; extra holds vs3 (multiply-add), pd (compare), imm (permute) or tag (store)
  typedef struct packed {
    logic [2:0] op_class;
    logic [2:0] func;
    logic [4:0] vd;
    logic [4:0] vs1;
    logic [4:0] vs2;
    logic [7:0] extra;
    logic [3:0] pg;
    logic [1:0] pmode;
    logic       cvt;
    logic       group_b;
    logic [1:0] group_c;
    logic [1:0] last_group;
  } queued_op_t;

  // dest tag {ctx, reg, beat}, also the multiply-add and chain tag
  typedef struct packed {
    logic [1:0] ctx;
    logic [4:0] reg_number;
    logic [1:0] beat;
  } beat_tag_t;

  // one in-flight op's checks for its current beat and read group
  typedef struct packed {
    logic [1:0] ctx;
    logic [1:0] beat;
    logic [4:0] register_a;
    logic [4:0] register_b;
    logic [4:0] register_c;
    logic [4:0] dest;
    logic [3:0] pg;
    logic       read_a;
    logic       read_b;
    logic       read_c;
    logic       read_pred;
    logic       check_dest;
  } source_check_t;

  function automatic logic reads_a(input logic [2:0] op_class);
    return op_class != CLASS_LD;
  endfunction

  function automatic logic reads_b(input logic [2:0] op_class, input logic [2:0] func);
    case (op_class)
      CLASS_INT: return func != FUNC_MOV;
      CLASS_INT_EX2: return 1'b1;
      CLASS_CMP: return 1'b1;
      CLASS_PERM: return func != FUNC_COMPACT;
      CLASS_MAC: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // third operand: vs3 of a multiply-add or the old vd of a merging integer op
  function automatic logic reads_c(input logic [2:0] op_class, input logic [1:0] pmode);
    return (op_class == CLASS_MAC) || (((op_class == CLASS_INT) || (op_class == CLASS_INT_EX2)) && (pmode == PMODE_MERGE));
  endfunction

  function automatic logic reads_pred(input logic [2:0] op_class, input logic [2:0] func, input logic [1:0] pmode);
    logic governed;
    governed = (op_class == CLASS_INT) || (op_class == CLASS_INT_EX2) || (op_class == CLASS_CMP);
    return (governed && (pmode != PMODE_NONE)) || ((op_class == CLASS_PERM) && (func == FUNC_COMPACT));
  endfunction

  function automatic logic [4:0] register_c(input logic [2:0] op_class, input logic [4:0] vd, input logic [7:0] extra);
    return (op_class == CLASS_MAC) ? extra[4:0] : vd;
  endfunction

  // results written at WB through the pipe
  function automatic logic writes_vector(input logic [2:0] op_class);
    return (op_class == CLASS_INT) || (op_class == CLASS_INT_EX2) || (op_class == CLASS_PERM);
  endfunction

  // results tracked by pending bits
  function automatic logic writes_pending(input logic [2:0] op_class);
    return (op_class == CLASS_MAC) || (op_class == CLASS_LD);
  endfunction

  function automatic logic [2:0] bank_of(input logic [4:0] reg_number, input logic [1:0] beat);
    return reg_number[2:0] + {1'b0, beat};
  endfunction

  function automatic logic [5:0] row_of(input logic [1:0] ctx, input logic [4:0] reg_number, input logic [1:0] beat);
    return {ctx, beat, reg_number[4:3]};
  endfunction

endpackage
