module svu_permute (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ex1_valid,
  input  logic [2:0]   ex1_func,
  input  logic [4:0]   ex1_imm,
  input  logic [255:0] ex1_a,
  input  logic [255:0] ex1_b,
  input  logic [31:0]  ex1_pred,
  output logic [255:0] ex2_result
);

  localparam logic [2:0] FUNC_TBL = 3'd0;
  localparam logic [2:0] FUNC_ZIP1 = 3'd1;
  localparam logic [2:0] FUNC_ZIP2 = 3'd2;
  localparam logic [2:0] FUNC_UZP1 = 3'd3;
  localparam logic [2:0] FUNC_UZP2 = 3'd4;
  localparam logic [2:0] FUNC_EXT = 3'd5;
  localparam logic [2:0] FUNC_COMPACT = 3'd6;

  logic [31:0][7:0] a_byte;
  logic [31:0][7:0] b_byte;

  assign a_byte = ex1_a;
  assign b_byte = ex1_b;

  // compact: set-bit positions in each group of eight predicate bits
  logic [3:0]           local_count [4][32];
  logic [3:0][7:0][2:0] group_position;
  logic [3:0][3:0]      group_total;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      local_count[0][p] = {3'd0, ex1_pred[p]};
    end
    for (int level = 0; level < 3; level++) begin
      for (int p = 0; p < 32; p++) begin
        if ((p % 8) >= (1 << level)) begin
          local_count[level + 1][p] = local_count[level][p] + local_count[level][p - (1 << level)];
        end
        else begin
          local_count[level + 1][p] = local_count[level][p];
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_total[g] = local_count[3][8 * g + 7];
      for (int r = 0; r < 8; r++) begin
        group_position[g][r] = 3'd0;
        for (int b = 0; b < 8; b++) begin
          if (ex1_pred[8 * g + b] && (local_count[3][8 * g + b] == 4'(r + 1))) begin
            group_position[g][r] = group_position[g][r] | 3'(b);
          end
        end
      end
    end
  end

  // compact: group bases and the source of each output byte
  logic [4:0][5:0]  group_base;
  logic [31:0][4:0] compact_index;
  logic [31:0]      compact_zero;

  assign group_base[0] = 6'd0;
  assign group_base[1] = {2'd0, group_total[0]};
  assign group_base[2] = {2'd0, group_total[0]} + {2'd0, group_total[1]};
  assign group_base[3] = {2'd0, group_total[0]} + {2'd0, group_total[1]} + {2'd0, group_total[2]};
  assign group_base[4] = group_base[2] + ({2'd0, group_total[2]} + {2'd0, group_total[3]});

  // output j can come only from groups j / 8 and above, since the base of
  // group g is at most 8g
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic [2:0] offset;
      compact_index[j] = 5'd0;
      for (int g = j / 8; g < 4; g++) begin
        offset = 3'(j) - group_base[g][2:0];
        if ((group_base[g] <= 6'(j)) && (6'(j) < group_base[g + 1])) begin
          compact_index[j] = compact_index[j] | {2'(g), group_position[g][offset]};
        end
      end
      compact_zero[j] = (6'(j) >= group_base[4]);
    end
  end

  // premix and byte index
  logic [31:0][7:0] premix;
  logic [31:0][4:0] index;
  logic [31:0]      zero;

  always_comb begin
    premix = a_byte;
    index = '0;
    zero = '0;
    case (ex1_func)
      FUNC_TBL: begin
        for (int j = 0; j < 32; j++) begin
          index[j] = b_byte[j][4:0];
          zero[j] = |b_byte[j][7:5];
        end
      end
      FUNC_ZIP1: begin
        for (int k = 0; k < 16; k++) begin
          premix[16 + k] = b_byte[k];
          index[2 * k] = 5'(k);
          index[2 * k + 1] = 5'(16 + k);
        end
      end
      FUNC_ZIP2: begin
        for (int k = 0; k < 16; k++) begin
          premix[k] = a_byte[16 + k];
          premix[16 + k] = b_byte[16 + k];
          index[2 * k] = 5'(k);
          index[2 * k + 1] = 5'(16 + k);
        end
      end
      FUNC_UZP1: begin
        for (int i = 0; i < 16; i++) begin
          premix[2 * i + 1] = b_byte[2 * i];
          index[i] = 5'(2 * i);
          index[16 + i] = 5'(2 * i + 1);
        end
      end
      FUNC_UZP2: begin
        for (int i = 0; i < 16; i++) begin
          premix[2 * i] = a_byte[2 * i + 1];
          premix[2 * i + 1] = b_byte[2 * i + 1];
          index[i] = 5'(2 * i);
          index[16 + i] = 5'(2 * i + 1);
        end
      end
      FUNC_EXT: begin
        for (int k = 0; k < 32; k++) begin
          if (5'(k) < ex1_imm) begin
            premix[k] = b_byte[k];
          end
          index[k] = 5'(k) + ex1_imm;
        end
      end
      FUNC_COMPACT: begin
        index = compact_index;
        zero = compact_zero;
      end
      default: begin
        zero = '1;
      end
    endcase
  end

  // ex1/ex2 register
  logic             stage_clk;
  logic [31:0][7:0] premix_q;
  logic [31:0][4:0] index_q;
  logic [31:0]      zero_q;

  svu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (ex1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    premix_q <= premix;
    index_q <= index;
    zero_q <= zero;
  end

  // crossbar
  logic [31:0][7:0] result_byte;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      result_byte[j] = zero_q[j] ? 8'd0 : premix_q[index_q[j]];
    end
  end

  assign ex2_result = result_byte;

endmodule
