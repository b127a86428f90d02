module svu_store
  import svu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // store beat leaving the slot in EX1
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [1:0]   beat_ctx,
  input  logic [7:0]   beat_op_tag,
  input  logic [1:0]   beat_number,

  // credits for a whole op, taken when its first beat issues
  input  logic         credit_take,
  output logic         credit_ok,

  output logic         st_valid,
  input  logic         st_ready,
  output logic [1:0]   st_ctx,
  output logic [7:0]   st_tag,
  output logic [1:0]   st_beat,
  output logic [255:0] st_data,

  output logic [3:0]   busy_ctx,
  output logic         count_st_stall
);

  // depth from the credit loop: a beat's credit is back at issue five cycles after the beat
  // issued. Store ops of two contexts alternate their beats two cycles apart, so when the next
  // op's first beat issues in such a stream seven credits are still held, and it needs four more.
  // The pop reaches the credit count a cycle late, but credit_ok adds it back in that cycle, so
  // the loop and the depth are unchanged.
  localparam int DEPTH = 11;

  typedef struct packed {
    logic [1:0]   ctx;
    logic [7:0]   op_tag;
    logic [1:0]   beat;
    logic [255:0] data;
  } store_beat_t;

  store_beat_t [DEPTH-1:0] entry;
  logic [3:0]              head;
  logic [3:0]              tail;
  logic [DEPTH-1:0]        occupied;
  logic [3:0]              credits;
  logic [3:0]              head_index;
  logic [3:0]              tail_index;
  logic                    pop;
  logic                    pop_q;
  logic                    port_valid;

  // the pointers never pass DEPTH - 1; the wrap keeps every index in range by construction
  function automatic logic [3:0] wrap(input logic [3:0] pointer);
    return (pointer >= 4'(DEPTH)) ? pointer - 4'(DEPTH) : pointer;
  endfunction

  assign head_index = wrap(head);
  assign tail_index = wrap(tail);

  assign pop = occupied[head_index] && (!port_valid || st_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      occupied <= '0;
      credits <= 4'(DEPTH);
    end
    else begin
      if (pop) begin
        head <= (head_index == 4'(DEPTH - 1)) ? 4'd0 : head_index + 4'd1;
        occupied[head_index] <= 1'b0;
      end
      if (beat_valid) begin
        tail <= (tail_index == 4'(DEPTH - 1)) ? 4'd0 : tail_index + 4'd1;
        occupied[tail_index] <= 1'b1;
      end
      credits <= credits - (credit_take ? 4'd4 : 4'd0) + 4'(pop_q);
    end
  end

  // st_ready reaches only the pop; the credit count takes the pop from a register
  always_ff @(posedge clk) begin
    if (rst) begin
      pop_q <= 1'b0;
    end
    else begin
      pop_q <= pop;
    end
  end

  assign credit_ok = (credits >= 4'd4) || ((credits == 4'd3) && pop_q);

  for (genvar i = 0; i < DEPTH; i++) begin : buffer
    logic        entry_clk;
    store_beat_t value;

    svu_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && (tail_index == 4'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {beat_ctx, beat_op_tag, beat_number, beat_data};
    end

    assign entry[i] = value;
  end

  // port register
  logic        port_clk;
  store_beat_t port;

  svu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end
    else begin
      port_valid <= pop || (port_valid && !st_ready);
    end
  end

  always_ff @(posedge port_clk) begin
    port <= entry[head_index];
  end

  assign st_valid = port_valid;
  assign st_ctx = port.ctx;
  assign st_tag = port.op_tag;
  assign st_beat = port.beat;
  assign st_data = port.data;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      busy_ctx[c] = port_valid && (port.ctx == 2'(c));
      for (int i = 0; i < DEPTH; i++) begin
        if (occupied[i] && (entry[i].ctx == 2'(c))) begin
          busy_ctx[c] = 1'b1;
        end
      end
    end
  end

  // stall count, registered off the st_ready pin
  logic stall_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
    end
    else begin
      stall_q <= port_valid && !st_ready;
    end
  end

  assign count_st_stall = stall_q;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(beat_valid && occupied[tail_index] && !(pop && (head_index == tail_index))));
      assert ((head < 4'(DEPTH)) && (tail < 4'(DEPTH)));
      assert (!(credit_take && !credit_ok));
    end
  end

endmodule
