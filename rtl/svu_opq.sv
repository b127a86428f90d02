module svu_opq
  import svu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  // op in the A register
  input  logic             op_valid,
  input  logic [1:0]       op_ctx,
  input  queued_op_t       op,

  // what holds an op out of issue: pending multiply-add and load writes, the multiply-add and
  // load ops in issue with beats still to launch, store credit and load room
  input  logic [3:0][31:0] pending_any,
  input  logic [1:0]       writer_valid,
  input  logic [1:0][1:0]  writer_ctx,
  input  logic [1:0][4:0]  writer_vd,
  input  logic             store_open,
  input  logic [3:0]       load_open,

  // next op for issue, round-robin over the queue heads that may enter
  output logic             cand_valid,
  output logic [1:0]       cand_ctx,
  output queued_op_t       cand_op,
  input  logic             cand_take,

  output logic [3:0][3:0]  queue_count,
  output logic [3:0]       queue_empty
);

  localparam int PTR_BITS = 3;

  queued_op_t [3:0][QUEUE_DEPTH-1:0] entry;
  logic [3:0][PTR_BITS-1:0]          head;
  logic [3:0][PTR_BITS-1:0]          tail;
  logic [3:0][3:0]                   count;
  logic [1:0]                        turn;

  // queue heads; an op for an empty queue is offered straight from the A register. The head of
  // a queue is also held in a register of its own, which keeps the entry select off admission.
  queued_op_t [3:0]       front;
  queued_op_t [3:0]       head_op;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      head_op[c] = (count[c] != 4'd0) ? front[c] : op;
    end
  end

  // An op enters issue only with no multiply-add or load write pending on the registers that it
  // reads or writes, and with store credit or load room. A merging op reads its old destination,
  // which the destination check covers. The writers in issue are compared with the register
  // numbers beside the 32-to-1 selects of the pending bits rather than folded into them.
  function automatic logic held(input logic [1:0] ctx, input logic [4:0] register);
    logic writing;
    writing = 1'b0;
    for (int e = 0; e < 2; e++) begin
      if (writer_valid[e] && (writer_ctx[e] == ctx) && (writer_vd[e] == register)) begin
        writing = 1'b1;
      end
    end
    return pending_any[ctx][register] || writing;
  endfunction

  function automatic logic admits(input queued_op_t candidate, input logic [1:0] ctx);
    logic held_a;
    logic held_b;
    logic held_c;
    logic held_dest;
    held_a = reads_a(candidate.op_class) && held(ctx, candidate.vs1);
    held_b = reads_b(candidate.op_class, candidate.func) && held(ctx, candidate.vs2);
    held_c = (candidate.op_class == CLASS_MAC) && held(ctx, candidate.extra[4:0]);
    held_dest = (writes_vector(candidate.op_class) || writes_pending(candidate.op_class)) && held(ctx, candidate.vd);
    return !(held_a || held_b || held_c || held_dest)
        && ((candidate.op_class != CLASS_ST) || store_open)
        && ((candidate.op_class != CLASS_LD) || load_open[ctx]);
  endfunction

  // The op in the A register is checked once, against its own context, and not through the
  // head select, which keeps the fan-out of the A register off this path.
  logic       a_admit;
  logic [3:0] head_admit;

  always_comb begin
    a_admit = admits(op, op_ctx);
    for (int c = 0; c < CONTEXTS; c++) begin
      if (count[c] != 4'd0) begin
        head_admit[c] = admits(front[c], 2'(c));
      end
      else begin
        head_admit[c] = op_valid && (op_ctx == 2'(c)) && a_admit;
      end
    end
  end

  // round-robin from turn over the heads that may enter, as one grant bit per context. Which
  // contexts come ahead of which depends on turn alone, so a grant is one gate behind admission.
  logic [3:0] grant;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic ahead;
      ahead = 1'b0;
      for (int k = 0; k < CONTEXTS; k++) begin
        if ((2'(k - turn) < 2'(c - turn)) && head_admit[k]) begin
          ahead = 1'b1;
        end
      end
      grant[c] = head_admit[c] && !ahead;
    end
  end

  assign cand_valid = head_admit != 4'd0;
  assign cand_ctx = {grant[2] || grant[3], grant[1] || grant[3]};

  always_comb begin
    cand_op = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      cand_op = cand_op | ({$bits(queued_op_t){grant[c]}} & head_op[c]);
    end
  end

  // queue updates
  logic [3:0] push;
  logic [3:0] pop;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic taken;
      taken = cand_take && grant[c];
      pop[c] = taken && (count[c] != 4'd0);
      push[c] = op_valid && (op_ctx == 2'(c)) && !(taken && (count[c] == 4'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      turn <= 2'd0;
    end
    else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (push[c]) begin
          tail[c] <= tail[c] + 1'b1;
        end
        if (pop[c]) begin
          head[c] <= head[c] + 1'b1;
        end
        if (push[c] && !pop[c]) begin
          count[c] <= count[c] + 4'd1;
        end
        else if (pop[c] && !push[c]) begin
          count[c] <= count[c] - 4'd1;
        end
      end
      if (cand_take) begin
        turn <= cand_ctx + 2'd1;
      end
    end
  end

  // the next head after a pop is the following entry, or the op pushed into the emptied queue
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (pop[c]) begin
        front[c] <= (count[c] != 4'd1) ? entry[c][head[c] + 1'b1] : op;
      end
      else if (push[c] && (count[c] == 4'd0)) begin
        front[c] <= op;
      end
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : context_queue
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : slot
      logic       entry_clk;
      queued_op_t value;

      svu_clock_gate u_gate (
        .clk         (clk),
        .enable      (push[c] && (tail[c] == PTR_BITS'(i))),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= op;
      end

      assign entry[c][i] = value;
    end
  end

  assign queue_count = count;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      queue_empty[c] = (count[c] == 4'd0) && !(op_valid && (op_ctx == 2'(c)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        assert (!(push[c] && (count[c] == 4'(QUEUE_DEPTH)) && !pop[c]));
      end
    end
  end

endmodule
