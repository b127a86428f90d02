module svu_load
  import svu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         test_enable,

  input  logic         ld_valid,
  output logic [3:0]   ld_ready,
  input  logic [1:0]   ld_ctx,
  input  logic [255:0] ld_data,

  // a load op's first beat at issue
  input  logic         issue_valid,
  input  logic [1:0]   issue_ctx,
  input  logic [4:0]   issue_vd,
  output logic [3:0]   room,

  // a load op's beat in EX1: the older ops of its context have read that beat
  input  logic         release_valid,
  input  logic [1:0]   release_ctx,

  output logic         write_valid,
  output beat_tag_t    write_tag,
  output logic [7:0]   write_bank,
  output logic [255:0] write_data,
  input  logic         write_grant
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

  // port registers, two beats so that the port runs at one beat per cycle
  logic                       accept;
  logic [1:0]                 beat_valid;
  beat_tag_t [1:0]            beat_tag;
  logic [1:0][7:0]            beat_bank;
  logic [1:0][255:0]          beat_data;
  logic                       fill;
  logic                       drain;

  assign accept = ld_valid && ld_ready[ld_ctx];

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
        taken = accept && (ld_ctx == 2'(c));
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
    end
  end

  // port buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 2'b00;
      fill <= 1'b0;
      drain <= 1'b0;
    end
    else begin
      if (accept) begin
        beat_valid[fill] <= 1'b1;
        fill <= !fill;
      end
      if (write_grant) begin
        beat_valid[drain] <= 1'b0;
        drain <= !drain;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : port
    logic         beat_clk;
    beat_tag_t    tag_next;
    beat_tag_t    tag_q;
    logic [7:0]   bank_q;
    logic [255:0] data_q;

    assign tag_next = {ld_ctx, load_vd[ld_ctx][load_head[ld_ctx]], next_beat[ld_ctx]};

    svu_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && (fill == i[0])),
      .test_enable (test_enable),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      tag_q <= tag_next;
      bank_q <= 8'(1) << bank_of(tag_next.reg_number, tag_next.beat);
      data_q <= ld_data;
    end

    assign beat_tag[i] = tag_q;
    assign beat_bank[i] = bank_q;
    assign beat_data[i] = data_q;
  end

  assign write_valid = beat_valid[drain];
  assign write_tag = beat_tag[drain];
  assign write_bank = beat_bank[drain];
  assign write_data = beat_data[drain];

  // ready: a released beat is owed and a port register is free after the next edge
  logic [1:0] held_next;
  logic [3:0] ready_q;

  assign held_next = 2'(beat_valid[0]) + 2'(beat_valid[1]) + 2'(accept) - 2'(write_grant);

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [4:0] owed_next;
      owed_next = owed[c] + 5'(release_valid && (release_ctx == 2'(c))) - 5'(accept && (ld_ctx == 2'(c)));
      ready_q[c] <= !rst_early && (held_next <= 2'd1) && (owed_next != 5'd0);
    end
  end

  assign ld_ready = ready_q;

  // load data is taken only after every older op of its context has read that beat
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(accept && (owed[ld_ctx] == 5'd0)));
      assert (!(accept && (load_count[ld_ctx] == 3'd0)));
      assert (!(accept && beat_valid[fill]));
    end
  end

endmodule
