module svu_collector
  import svu_pkg::*;
#(
  parameter int SLOTS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  // issue
  input  logic                 is_valid,
  input  logic                 is_launch,
  input  logic                 is_alloc,
  input  logic [SLOTS-1:0]     is_slot,
  input  logic [2:0]           is_read,
  input  logic [2:0][7:0]      is_bank,
  input  logic [2:0][5:0]      is_row,
  input  logic [2:0][2:0]      is_bypass,
  input  logic                 is_pred_read,
  input  logic [7:0]           is_pred_row,
  input  logic [2:0]           is_pred_bypass,
  input  logic [1:0]           is_ctx,
  input  logic [2:0]           is_class,
  input  logic [2:0]           is_func,
  input  logic [1:0]           is_pmode,
  input  logic [7:0]           is_extra,
  input  logic [4:0]           is_dest,
  input  logic [1:0]           is_beat,
  input  logic                 is_cvt,
  output logic [SLOTS-1:0]     slot_free,

  // register files
  output logic [7:0]           bank_read,
  output logic [7:0][5:0]      bank_read_row,
  input  logic [7:0][255:0]    bank_data,
  output logic                 pred_read,
  output logic [7:0]           pred_read_row,
  input  logic [31:0]          pred_data,
  output logic [7:0]           pipe_write,
  output logic [5:0]           pipe_row,
  output logic [255:0]         pipe_data,
  output logic                 pred_write,
  output logic [7:0]           pred_write_row,
  output logic [31:0]          pred_write_data,

  // dest tags of RA, RD, EX1 and EX2 for the scoreboard
  output logic [3:0]           stage_vector,
  output logic [3:0]           stage_pred,
  output logic                 rd_late,
  output beat_tag_t [3:0]      stage_tag,

  // execute
  output logic                 lane_valid,
  output logic [1:0]           lane_class,
  output logic [2:0]           lane_func,
  output logic [1:0]           lane_pmode,
  output logic [7:0]           lane_active,
  output logic [255:0]         lane_a,
  output logic [255:0]         lane_b,
  output logic [255:0]         lane_old,
  output logic                 perm_valid,
  output logic [255:0]         ex1_a,
  output logic [255:0]         ex1_b,
  output logic [255:0]         ex1_c,
  output logic [31:0]          ex1_pred,
  output logic [2:0]           ex1_func,
  output logic [7:0]           ex1_extra,
  output beat_tag_t            ex1_tag,
  input  logic [255:0]         lane_ex1_result,
  input  logic [7:0]           lane_ex1_compare,
  input  logic [255:0]         lane_ex2_result,
  input  logic [255:0]         perm_result,

  // beats that leave at EX1
  output logic                 mac_valid,
  output logic                 chain_valid,
  output logic                 store_valid,
  output logic                 load_release,

  output logic [3:0]           busy_ctx,
  output logic                 count_beats_issued,
  output logic                 count_conflict,
  output logic                 count_cvt_beat
);

  function automatic logic [31:0] predicate_word(input logic [7:0] lanes);
    logic [31:0] word;
    word = '0;
    for (int i = 0; i < 8; i++) begin
      word[4 * i] = lanes[i];
    end
    return word;
  endfunction

  function automatic logic late_result(input logic [2:0] op_class);
    return (op_class == CLASS_INT_EX2) || (op_class == CLASS_PERM);
  endfunction

  // RA stage
  logic             ra_valid;
  logic             ra_launch;
  logic [SLOTS-1:0] ra_slot;
  logic [2:0]       ra_read;
  logic [2:0][7:0]  ra_bank;
  logic             ra_pred_read;
  logic [7:0]       ra_pred_row;
  logic [1:0]       ra_ctx;
  logic [2:0]       ra_class;
  logic [2:0]       ra_func;
  logic [1:0]       ra_pmode;
  logic [7:0]       ra_extra;
  logic [4:0]       ra_dest;
  logic [1:0]       ra_beat;
  logic             ra_cvt;

  always_ff @(posedge clk) begin
    if (rst) begin
      ra_valid <= 1'b0;
    end
    else begin
      ra_valid <= is_valid;
    end
  end

  always_ff @(posedge clk) begin
    ra_launch <= is_launch;
    ra_slot <= is_slot;
    ra_read <= is_read;
    ra_bank <= is_bank;
    ra_pred_read <= is_pred_read;
    ra_pred_row <= is_pred_row;
    ra_ctx <= is_ctx;
    ra_class <= is_class;
    ra_func <= is_func;
    ra_pmode <= is_pmode;
    ra_extra <= is_extra;
    ra_dest <= is_dest;
    ra_beat <= is_beat;
    ra_cvt <= is_cvt;
  end

  // source reads
  // The banks read in RA and their rows are registered as such at IS. The live-value lookup, the write
  // arbitration and the banks' write data select follow them in the same cycle, and decoded in RA from
  // the three read ports they began the worst path at placement (route-12).
  logic [BANKS-1:0]      ra_bank_read;
  logic [BANKS-1:0][5:0] ra_bank_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      ra_bank_read <= '0;
    end
    else begin
      for (int j = 0; j < BANKS; j++) begin
        ra_bank_read[j] <= is_valid && ((is_read[0] && is_bank[0][j]) || (is_read[1] && is_bank[1][j]) || (is_read[2] && is_bank[2][j]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < BANKS; j++) begin
      ra_bank_row[j] <= ({6{is_read[0] && is_bank[0][j]}} & is_row[0]) | ({6{is_read[1] && is_bank[1][j]}} & is_row[1]) | ({6{is_read[2] && is_bank[2][j]}} & is_row[2]);
    end
  end

  assign bank_read = ra_bank_read;
  assign bank_read_row = ra_bank_row;

  assign pred_read = ra_valid && ra_pred_read;
  assign pred_read_row = ra_pred_row;

  // RD stage
  logic             rd_valid;
  logic             rd_launch;
  logic [SLOTS-1:0] rd_slot;
  logic [2:0][7:0]  rd_bank;
  logic [1:0]       rd_ctx;
  logic [2:0]       rd_class;
  logic [2:0]       rd_func;
  logic [1:0]       rd_pmode;
  logic [7:0]       rd_extra;
  logic [4:0]       rd_dest;
  logic [1:0]       rd_beat;
  logic             rd_cvt;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end
    else begin
      rd_valid <= ra_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_launch <= ra_launch;
    rd_slot <= ra_slot;
    rd_bank <= ra_bank;
    rd_ctx <= ra_ctx;
    rd_class <= ra_class;
    rd_func <= ra_func;
    rd_pmode <= ra_pmode;
    rd_extra <= ra_extra;
    rd_dest <= ra_dest;
    rd_beat <= ra_beat;
    rd_cvt <= ra_cvt;
  end

  // bank-to-slot select
  logic [2:0][255:0] bank_value;

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      bank_value[x] = '0;
      for (int j = 0; j < BANKS; j++) begin
        bank_value[x] = bank_value[x] | ({256{rd_bank[x][j]}} & bank_data[j]);
      end
    end
  end

  // EX1 stage
  logic             ex1_valid;
  logic [SLOTS-1:0] ex1_slot;
  logic [1:0]       ex1_ctx;
  logic [2:0]       ex1_class;
  logic [4:0]       ex1_dest;
  logic [1:0]       ex1_beat;
  logic             ex1_cvt;

  always_ff @(posedge clk) begin
    if (rst) begin
      ex1_valid <= 1'b0;
    end
    else begin
      ex1_valid <= rd_valid && rd_launch;
    end
  end

  always_ff @(posedge clk) begin
    ex1_slot <= rd_slot;
    ex1_ctx <= rd_ctx;
    ex1_class <= rd_class;
    ex1_func <= rd_func;
    ex1_extra <= rd_extra;
    ex1_dest <= rd_dest;
    ex1_beat <= rd_beat;
    ex1_cvt <= rd_cvt;
  end

  // EX2 stage
  logic       ex2_vector;
  logic       ex2_pred;
  logic       ex2_perm;
  beat_tag_t  ex2_tag;
  logic [7:0] ex2_compare;

  always_ff @(posedge clk) begin
    if (rst) begin
      ex2_vector <= 1'b0;
      ex2_pred <= 1'b0;
    end
    else begin
      ex2_vector <= ex1_valid && writes_vector(ex1_class);
      ex2_pred <= ex1_valid && (ex1_class == CLASS_CMP);
    end
  end

  always_ff @(posedge clk) begin
    ex2_perm <= ex1_class == CLASS_PERM;
    ex2_tag <= {ex1_ctx, ex1_dest, ex1_beat};
    ex2_compare <= lane_ex1_compare;
  end

  logic [255:0] ex2_value;

  assign ex2_value = ex2_perm ? perm_result : lane_ex2_result;

  // WB stage
  logic         wb_vector;
  logic         wb_pred;
  beat_tag_t    wb_tag;
  logic [7:0]   wb_bank;
  logic [255:0] wb_value;
  logic [7:0]   wb_compare;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_vector <= 1'b0;
      wb_pred <= 1'b0;
    end
    else begin
      wb_vector <= ex2_vector;
      wb_pred <= ex2_pred;
    end
  end

  always_ff @(posedge clk) begin
    wb_tag <= ex2_tag;
    wb_bank <= 8'(1) << bank_of(ex2_tag.reg_number, ex2_tag.beat);
    wb_value <= ex2_value;
    wb_compare <= ex2_compare;
  end

  assign pipe_write = {8{wb_vector}} & wb_bank;
  assign pipe_row = row_of(wb_tag.ctx, wb_tag.reg_number, wb_tag.beat);
  assign pipe_data = wb_value;
  assign pred_write = wb_pred;
  assign pred_write_row = {wb_tag.ctx, wb_tag.reg_number[3:0], wb_tag.beat};
  assign pred_write_data = predicate_word(wb_compare);

  // slots
  logic [SLOTS-1:0][2:0][255:0] slot_operand;
  logic [SLOTS-1:0][31:0]       slot_pred;
  logic [SLOTS-1:0]             slot_busy;

  for (genvar s = 0; s < SLOTS; s++) begin : slot
    // capture selects, one-hot, registered a cycle ahead: a bypass in RA (from the stage fixed
    // by the producer's distance) takes priority over the bank read of an earlier read group
    logic [2:0][2:0] from_bypass;
    logic [2:0]      from_bank;
    logic [2:0]      pred_from_bypass;
    logic            pred_from_bank;
    logic [2:0]      bypass_next;
    logic            pred_bypass_next;

    always_comb begin
      for (int x = 0; x < 3; x++) begin
        bypass_next[x] = is_valid && is_slot[s] && (|is_bypass[x]);
      end
      pred_bypass_next = is_valid && is_slot[s] && (|is_pred_bypass);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        from_bypass <= '0;
        from_bank <= '0;
        pred_from_bypass <= '0;
        pred_from_bank <= 1'b0;
      end
      else begin
        for (int x = 0; x < 3; x++) begin
          from_bypass[x] <= {3{is_valid && is_slot[s]}} & is_bypass[x];
          from_bank[x] <= ra_valid && ra_slot[s] && ra_read[x] && !bypass_next[x];
        end
        pred_from_bypass <= {3{is_valid && is_slot[s]}} & is_pred_bypass;
        pred_from_bank <= ra_valid && ra_slot[s] && ra_pred_read && !pred_bypass_next;
      end
    end

    for (genvar x = 0; x < 3; x++) begin : operand
      logic         operand_clk;
      logic [255:0] value;

      svu_clock_gate u_gate (
        .clk         (clk),
        .enable      ((|from_bypass[x]) || from_bank[x]),
        .test_enable (test_enable),
        .gated_clk   (operand_clk)
      );

      always_ff @(posedge operand_clk) begin
        value <= ({256{from_bypass[x][BYPASS_EX1]}} & lane_ex1_result)
               | ({256{from_bypass[x][BYPASS_EX2]}} & ex2_value)
               | ({256{from_bypass[x][BYPASS_WB]}} & wb_value)
               | ({256{from_bank[x]}} & bank_value[x]);
      end

      assign slot_operand[s][x] = value;
    end

    logic        pred_clk;
    logic [31:0] pred_value;

    svu_clock_gate u_pred_gate (
      .clk         (clk),
      .enable      ((|pred_from_bypass) || pred_from_bank),
      .test_enable (test_enable),
      .gated_clk   (pred_clk)
    );

    always_ff @(posedge pred_clk) begin
      pred_value <= ({32{pred_from_bypass[BYPASS_EX1]}} & predicate_word(lane_ex1_compare))
                  | ({32{pred_from_bypass[BYPASS_EX2]}} & predicate_word(ex2_compare))
                  | ({32{pred_from_bypass[BYPASS_WB]}} & predicate_word(wb_compare))
                  | ({32{pred_from_bank}} & pred_data);
    end

    assign slot_pred[s] = pred_value;

    // a slot is held from its beat's first read group to its EX1
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_busy[s] <= 1'b0;
      end
      else if (is_valid && is_alloc && is_slot[s]) begin
        slot_busy[s] <= 1'b1;
      end
      else if (ex1_valid && ex1_slot[s]) begin
        slot_busy[s] <= 1'b0;
      end
    end
  end

  // lowest free slot
  always_comb begin
    slot_free = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s] || (ex1_valid && ex1_slot[s])) begin
        slot_free = '0;
        slot_free[s] = 1'b1;
      end
    end
  end

  // slot read in EX1, for the ports and the crossbar
  always_comb begin
    ex1_a = '0;
    ex1_b = '0;
    ex1_c = '0;
    ex1_pred = '0;
    for (int s = 0; s < SLOTS; s++) begin
      ex1_a = ex1_a | ({256{ex1_slot[s]}} & slot_operand[s][0]);
      ex1_b = ex1_b | ({256{ex1_slot[s]}} & slot_operand[s][1]);
      ex1_c = ex1_c | ({256{ex1_slot[s]}} & slot_operand[s][2]);
      ex1_pred = ex1_pred | ({32{ex1_slot[s]}} & slot_pred[s]);
    end
  end

  // slot read in EX1 for the lanes, a copy with its own select flops for each lane and operand,
  // so that the lane inputs and their selects drive little else
  logic [7:0][3:0][SLOTS-1:0] lane_slot;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int x = 0; x < 4; x++) begin
        lane_slot[i][x] <= rd_slot;
      end
    end
  end

  always_comb begin
    lane_a = '0;
    lane_b = '0;
    lane_old = '0;
    lane_active = '0;
    for (int i = 0; i < 8; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        lane_a[32 * i +: 32] = lane_a[32 * i +: 32] | ({32{lane_slot[i][0][s]}} & slot_operand[s][0][32 * i +: 32]);
        lane_b[32 * i +: 32] = lane_b[32 * i +: 32] | ({32{lane_slot[i][1][s]}} & slot_operand[s][1][32 * i +: 32]);
        lane_old[32 * i +: 32] = lane_old[32 * i +: 32] | ({32{lane_slot[i][2][s]}} & slot_operand[s][2][32 * i +: 32]);
        lane_active[i] = lane_active[i] | (lane_slot[i][3][s] && slot_pred[s][4 * i]);
      end
    end
  end

  // lane control, taken from RD and registered in each lane
  assign lane_valid = ex1_valid && ((ex1_class == CLASS_INT) || (ex1_class == CLASS_INT_EX2));
  assign lane_func = rd_func;
  assign lane_pmode = rd_pmode;

  always_comb begin
    case (rd_class)
      CLASS_INT_EX2: lane_class = LANE_EX2;
      CLASS_CMP: lane_class = LANE_CMP;
      default: lane_class = LANE_EX1;
    endcase
  end

  assign perm_valid = ex1_valid && (ex1_class == CLASS_PERM);
  assign mac_valid = ex1_valid && (ex1_class == CLASS_MAC);
  assign chain_valid = ex1_valid && (ex1_class == CLASS_CHAIN);
  assign store_valid = ex1_valid && (ex1_class == CLASS_ST);
  assign load_release = ex1_valid && (ex1_class == CLASS_LD);
  assign ex1_tag = {ex1_ctx, ex1_dest, ex1_beat};

  // scoreboard view of the stages
  assign stage_vector[0] = ra_valid && ra_launch && writes_vector(ra_class);
  assign stage_vector[1] = rd_valid && rd_launch && writes_vector(rd_class);
  assign stage_vector[2] = ex1_valid && writes_vector(ex1_class);
  assign stage_vector[3] = ex2_vector;
  assign stage_pred[0] = ra_valid && ra_launch && (ra_class == CLASS_CMP);
  assign stage_pred[1] = rd_valid && rd_launch && (rd_class == CLASS_CMP);
  assign stage_pred[2] = ex1_valid && (ex1_class == CLASS_CMP);
  assign stage_pred[3] = ex2_pred;
  assign rd_late = late_result(rd_class);
  assign stage_tag[0] = {ra_ctx, ra_dest, ra_beat};
  assign stage_tag[1] = {rd_ctx, rd_dest, rd_beat};
  assign stage_tag[2] = ex1_tag;
  assign stage_tag[3] = ex2_tag;

  // status and counts
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      busy_ctx[c] = (ra_valid && (ra_ctx == 2'(c)))
                  || (rd_valid && (rd_ctx == 2'(c)))
                  || (ex1_valid && (ex1_ctx == 2'(c)))
                  || ((ex2_vector || ex2_pred) && (ex2_tag.ctx == 2'(c)))
                  || ((wb_vector || wb_pred) && (wb_tag.ctx == 2'(c)));
    end
  end

  assign count_beats_issued = ra_valid && ra_launch;
  assign count_conflict = ra_valid && !ra_launch;
  assign count_cvt_beat = (mac_valid || chain_valid) && ex1_cvt;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(is_valid && is_alloc && ((is_slot & ~slot_free) != '0)));
      assert (!(is_valid && ((is_slot == '0) || ((is_slot & (is_slot - 1'b1)) != '0))));
    end
  end

endmodule
