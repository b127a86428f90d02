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

  // what holds an op out of issue
  input  logic [3:0][31:0] register_held,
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

  // queue heads; an op for an empty queue is offered straight from the A register
  queued_op_t [3:0]       head_op;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      head_op[c] = (count[c] != 4'd0) ? entry[c][head[c]] : op;
    end
  end

  // An op enters issue only with no multiply-add or load write pending on the registers that it
  // reads or writes, and with store credit or load room. A merging op reads its old destination,
  // which the destination check covers.
  function automatic logic admits(
    input queued_op_t  candidate,
    input logic [31:0] held,
    input logic        store_ok,
    input logic        load_ok
  );
    logic held_a;
    logic held_b;
    logic held_c;
    logic held_dest;
    held_a = reads_a(candidate.op_class) && held[candidate.vs1];
    held_b = reads_b(candidate.op_class, candidate.func) && held[candidate.vs2];
    held_c = (candidate.op_class == CLASS_MAC) && held[candidate.extra[4:0]];
    held_dest = (writes_vector(candidate.op_class) || writes_pending(candidate.op_class)) && held[candidate.vd];
    return !(held_a || held_b || held_c || held_dest)
        && ((candidate.op_class != CLASS_ST) || store_ok)
        && ((candidate.op_class != CLASS_LD) || load_ok);
  endfunction

  // The op in the A register is checked once, against its own context, and not through the
  // head select, which keeps the fan-out of the A register off this path.
  logic       a_admit;
  logic [3:0] head_admit;

  assign a_admit = admits(op, register_held[op_ctx], store_open, load_open[op_ctx]);

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (count[c] != 4'd0) begin
        head_admit[c] = admits(entry[c][head[c]], register_held[c], store_open, load_open[c]);
      end
      else begin
        head_admit[c] = op_valid && (op_ctx == 2'(c)) && a_admit;
      end
    end
  end

  always_comb begin
    cand_valid = 1'b0;
    cand_ctx = turn;
    for (int i = 3; i >= 0; i--) begin
      if (head_admit[turn + 2'(i)]) begin
        cand_valid = 1'b1;
        cand_ctx = turn + 2'(i);
      end
    end
  end

  assign cand_op = head_op[cand_ctx];

  // queue updates
  logic [3:0] push;
  logic [3:0] pop;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic taken;
      taken = cand_take && (cand_ctx == 2'(c));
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
        count[c] <= count[c] + 4'(push[c]) - 4'(pop[c]);
      end
      if (cand_take) begin
        turn <= cand_ctx + 2'd1;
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
