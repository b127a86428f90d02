module svu_load
  import svu_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            rst_early,
  input  logic            test_enable,

  input  logic            ld_valid,
  output logic [3:0]      ld_ready,
  input  logic [1:0]      ld_ctx,
  input  logic [255:0]    ld_data,

  // a load op's first beat at issue
  input  logic            issue_valid,
  input  logic [1:0]      issue_ctx,
  input  logic [4:0]      issue_vd,
  output logic [3:0]      room,
  output logic [3:0][2:0] free_loads,

  // a load op's beat in EX1: the older ops of its context have read that beat
  input  logic            release_valid,
  input  logic [1:0]      release_ctx,

  output logic            write_valid,
  output beat_tag_t       write_tag,
  output logic [7:0]      write_bank,
  output logic [255:0]    write_data,
  input  logic            write_grant
);

  localparam int LOADS = 4;

  // issued loads of each context, oldest first
  logic [3:0][LOADS-1:0][4:0] load_vd;
  logic [3:0][1:0]            load_head;
  logic [3:0][1:0]            load_tail;
  logic [3:0][2:0]            load_count;
  logic [3:0][1:0]            next_beat;

  // beats released by EX1 and not yet taken from the port
  logic [3:0][4:0]            owed;

  // port registers: the pins are registered first and the beat is taken or dropped a cycle later
  logic                       offered;
  logic [1:0]                 offered_ctx;
  logic [3:0]                 offered_ready;
  logic [3:0]                 ready_q;
  logic                       accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      offered <= 1'b0;
    end
    else begin
      offered <= ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    offered_ctx <= ld_ctx;
    offered_ready <= ready_q;
  end

  assign accept = offered && offered_ready[offered_ctx];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_head <= '0;
      load_tail <= '0;
      load_count <= '0;
      next_beat <= '0;
      owed <= '0;
    end
    else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        logic opened;
        logic taken;
        logic closed;
        opened = issue_valid && (issue_ctx == 2'(c));
        taken = accept && (offered_ctx == 2'(c));
        closed = taken && (next_beat[c] == 2'd3);
        if (opened) begin
          load_tail[c] <= load_tail[c] + 2'd1;
        end
        if (closed) begin
          load_head[c] <= load_head[c] + 2'd1;
        end
        if (taken) begin
          next_beat[c] <= next_beat[c] + 2'd1;
        end
        load_count[c] <= load_count[c] + 3'(opened) - 3'(closed);
        owed[c] <= owed[c] + 5'(release_valid && (release_ctx == 2'(c))) - 5'(taken);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      load_vd[issue_ctx][load_tail[issue_ctx]] <= issue_vd;
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      room[c] = load_count[c] != 3'(LOADS);
      free_loads[c] = 3'(LOADS) - load_count[c];
    end
  end

  // beat entries, a ring of three: the entry at fill holds the beat being decided, and the
  // entries from drain up to it hold taken beats. Three entries keep the port at one beat per cycle.
  localparam int ENTRIES = 3;

  function automatic logic [1:0] next_entry(input logic [1:0] index);
    return (index == 2'(ENTRIES - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  logic [ENTRIES-1:0]         beat_valid;
  beat_tag_t [ENTRIES-1:0]    beat_tag;
  logic [ENTRIES-1:0][7:0]    beat_bank;
  logic [ENTRIES-1:0][255:0]  beat_data;
  logic [1:0]                 fill;
  logic [1:0]                 drain;
  logic [1:0]                 capture;
  logic                       capture_enable;

  assign capture = accept ? next_entry(fill) : fill;
  assign capture_enable = ld_valid && (ready_q != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= '0;
      fill <= 2'd0;
      drain <= 2'd0;
    end
    else begin
      if (accept) begin
        beat_valid[fill] <= 1'b1;
        fill <= next_entry(fill);
      end
      if (write_grant) begin
        beat_valid[drain] <= 1'b0;
        drain <= next_entry(drain);
      end
    end
  end

  beat_tag_t tag_next;

  assign tag_next = {offered_ctx, load_vd[offered_ctx][load_head[offered_ctx]], next_beat[offered_ctx]};

  for (genvar i = 0; i < ENTRIES; i++) begin : port
    logic         data_clk;
    logic         tag_clk;
    beat_tag_t    tag_q;
    logic [7:0]   bank_q;
    logic [255:0] data_q;

    svu_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (capture_enable && (capture == 2'(i))),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    svu_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (accept && (fill == 2'(i))),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= ld_data;
    end

    always_ff @(posedge tag_clk) begin
      tag_q <= tag_next;
      bank_q <= 8'(1) << bank_of(tag_next.reg_number, tag_next.beat);
    end

    assign beat_tag[i] = tag_q;
    assign beat_bank[i] = bank_q;
    assign beat_data[i] = data_q;
  end

  assign write_valid = beat_valid[drain];
  assign write_tag = beat_tag[drain];
  assign write_bank = beat_bank[drain];
  assign write_data = beat_data[drain];

  // ready: a released beat is owed and an entry is free two edges on. A beat offered now is
  // decided only in the next cycle, so room counts it wherever ld_ready is high; the owed count
  // takes it from the pins, as ld_ready must fall after the last owed beat.
  logic [2:0] held_next;

  assign held_next = 3'(beat_valid[0]) + 3'(beat_valid[1]) + 3'(beat_valid[2]) + 3'(accept) - 3'(write_grant) + 3'(ready_q != 4'd0);

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [4:0] owed_next;
      logic       taken_now;
      owed_next = owed[c] + 5'(release_valid && (release_ctx == 2'(c))) - 5'(accept && (offered_ctx == 2'(c)));
      taken_now = ld_valid && (ld_ctx == 2'(c)) && ready_q[c];
      ready_q[c] <= !rst_early && (held_next <= 3'd2) && ((owed_next > 5'd1) || ((owed_next == 5'd1) && !taken_now));
    end
  end

  assign ld_ready = ready_q;

  // load data is taken only after every older op of its context has read that beat
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(accept && (owed[offered_ctx] == 5'd0)));
      assert (!(accept && (load_count[offered_ctx] == 3'd0)));
      assert (!(accept && beat_valid[fill]));
      assert (!(capture_enable && beat_valid[capture]));
    end
  end

endmodule
