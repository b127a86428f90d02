module svu_scoreboard
  import svu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // the two in-flight ops
  input  source_check_t [1:0] check,
  output logic [1:0]          ready,
  output logic [1:0][2:0]     bypass_a,
  output logic [1:0][2:0]     bypass_b,
  output logic [1:0][2:0]     bypass_c,
  output logic [1:0][2:0]     bypass_pred,
  output logic [1:0]          pending_wait,

  // pipe writers in RA, RD, EX1 and EX2
  input  logic [3:0]          stage_vector,
  input  logic [3:0]          stage_pred,
  input  logic                rd_late,
  input  beat_tag_t [3:0]     stage_tag,

  // multiply-add and load writes
  input  logic                set_valid,
  input  beat_tag_t           set_tag,
  input  logic [1:0]          clear_valid,
  input  beat_tag_t [1:0]     clear_tag,

  // registers with a write pending on any beat, for admission
  output logic [3:0][31:0]    pending_any,

  output logic [3:0]          pending_ctx
);

  // the youngest pipe writer of a source decides: in RA it stalls, in RD it stalls when its
  // result comes only at the end of EX2, otherwise its value is taken one stage later
  function automatic logic [3:0] pipe_source(
    input beat_tag_t       source,
    input logic [3:0]      writer,
    input beat_tag_t [3:0] writer_tag,
    input logic            late
  );
    logic [3:0] hit;
    logic       stall;
    logic [2:0] bypass;
    for (int i = 0; i < 4; i++) begin
      hit[i] = writer[i] && (writer_tag[i] == source);
    end
    stall = hit[0] || (hit[1] && late);
    bypass[BYPASS_EX1] = hit[1] && !hit[0];
    bypass[BYPASS_EX2] = hit[2] && !hit[1] && !hit[0];
    bypass[BYPASS_WB] = hit[3] && !hit[2] && !hit[1] && !hit[0];
    return {stall, bypass};
  endfunction

  // pending multiply-add and load writes, one bit per {ctx, beat, register}
  logic [3:0][3:0][31:0] pending;

  for (genvar e = 0; e < 2; e++) begin : op
    logic [31:0] pending_row;
    beat_tag_t   tag_a;
    beat_tag_t   tag_b;
    beat_tag_t   tag_c;
    beat_tag_t   tag_pred;
    logic [3:0]  result_a;
    logic [3:0]  result_b;
    logic [3:0]  result_c;
    logic [3:0]  result_pred;
    logic        wait_a;
    logic        wait_b;
    logic        wait_c;
    logic        wait_pred;
    logic        wait_dest;

    assign pending_row = pending[check[e].ctx][check[e].beat];

    assign tag_a = {check[e].ctx, check[e].register_a, check[e].beat};
    assign tag_b = {check[e].ctx, check[e].register_b, check[e].beat};
    assign tag_c = {check[e].ctx, check[e].register_c, check[e].beat};
    assign tag_pred = {check[e].ctx, 1'b0, check[e].pg, check[e].beat};

    assign result_a = pipe_source(tag_a, stage_vector, stage_tag, rd_late);
    assign result_b = pipe_source(tag_b, stage_vector, stage_tag, rd_late);
    assign result_c = pipe_source(tag_c, stage_vector, stage_tag, rd_late);
    assign result_pred = pipe_source(tag_pred, stage_pred, stage_tag, 1'b0);

    assign wait_a = check[e].read_a && (result_a[3] || pending_row[check[e].register_a]);
    assign wait_b = check[e].read_b && (result_b[3] || pending_row[check[e].register_b]);
    assign wait_c = check[e].read_c && (result_c[3] || pending_row[check[e].register_c]);
    assign wait_pred = check[e].read_pred && result_pred[3];
    assign wait_dest = check[e].check_dest && pending_row[check[e].dest];

    assign ready[e] = !(wait_a || wait_b || wait_c || wait_pred || wait_dest);
    assign pending_wait[e] = (check[e].read_a && pending_row[check[e].register_a])
                          || (check[e].read_b && pending_row[check[e].register_b])
                          || (check[e].read_c && pending_row[check[e].register_c])
                          || wait_dest;
    assign bypass_a[e] = {3{check[e].read_a}} & result_a[2:0];
    assign bypass_b[e] = {3{check[e].read_b}} & result_b[2:0];
    assign bypass_c[e] = {3{check[e].read_c}} & result_c[2:0];
    assign bypass_pred[e] = {3{check[e].read_pred}} & result_pred[2:0];
  end

  // set at issue, cleared one cycle after the bank write. The bit stays set while its clear
  // is registered, so a reader or a new writer of that beat, which issues only on a clear
  // bit, waits one cycle longer and never meets the clear in flight
  logic [1:0]      clear_valid_q;
  beat_tag_t [1:0] clear_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_valid_q <= '0;
    end
    else begin
      clear_valid_q <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    clear_tag_q <= clear_tag;
  end

  logic [3:0][3:0][31:0] pending_next;
  logic [3:0][3:0][31:0] pending_kept;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int b = 0; b < 4; b++) begin
        for (int r = 0; r < 32; r++) begin
          logic set;
          logic clear;
          set = set_valid && (set_tag == {2'(c), 5'(r), 2'(b)});
          clear = (clear_valid_q[0] && (clear_tag_q[0] == {2'(c), 5'(r), 2'(b)}))
               || (clear_valid_q[1] && (clear_tag_q[1] == {2'(c), 5'(r), 2'(b)}));
          pending_next[c][b][r] = (pending[c][b][r] || set) && !clear;
          pending_kept[c][b][r] = pending[c][b][r] && !clear;
        end
      end
    end
  end

  // The OR over the four beats is registered from the next state of the bits, so it never lags
  // them and stays off the admission path. The set comes last, as for the bits themselves: a
  // set and a clear of one beat never meet (asserted below).
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      pending_any <= '0;
    end
    else begin
      pending <= pending_next;
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int r = 0; r < 32; r++) begin
          pending_any[c][r] <= pending_kept[c][0][r] || pending_kept[c][1][r] || pending_kept[c][2][r] || pending_kept[c][3][r]
                            || (set_valid && (set_tag.ctx == 2'(c)) && (set_tag.reg_number == 5'(r)));
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      pending_ctx[c] = |pending[c];
    end
  end

  // the registered OR agrees with the bits
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int r = 0; r < 32; r++) begin
          assert (pending_any[c][r] == (pending[c][0][r] || pending[c][1][r] || pending[c][2][r] || pending[c][3][r]));
        end
      end
    end
  end

  // a writer never issues over a pending write of the same beat
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(set_valid && pending[set_tag.ctx][set_tag.beat][set_tag.reg_number]));
      for (int i = 0; i < 2; i++) begin
        assert (!clear_valid_q[i] || pending[clear_tag_q[i].ctx][clear_tag_q[i].beat][clear_tag_q[i].reg_number]);
        assert (!(set_valid && clear_valid_q[i] && (set_tag == clear_tag_q[i])));
      end
    end
  end

endmodule
