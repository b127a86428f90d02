module svu_mac_wbq
  import svu_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  // multiply-add result in its port register
  input  logic              result_valid,
  input  beat_tag_t         result_tag,
  input  logic [7:0]        result_bank,
  input  logic [255:0]      result_data,

  // oldest load beat
  input  logic              load_valid,
  input  beat_tag_t         load_tag,
  input  logic [7:0]        load_bank,
  input  logic [255:0]      load_data,
  output logic              load_grant,

  // bank use by the pipe in this cycle
  input  logic [7:0]        bank_read,
  input  logic [7:0]        pipe_write,

  // two side write channels into the banks
  output logic [1:0]        side_write,
  output logic [1:0][7:0]   side_bank,
  output logic [1:0][5:0]   side_row,
  output beat_tag_t [1:0]   side_tag,
  output logic [1:0][255:0] side_data
);

  localparam int CANDIDATES = DEPTH + 2;
  localparam int PORT = DEPTH;
  localparam int LOAD = DEPTH + 1;

  logic [DEPTH-1:0]            entry_valid;
  beat_tag_t [DEPTH-1:0]       entry_tag;
  logic [DEPTH-1:0][7:0]       entry_bank;
  logic [DEPTH-1:0][255:0]     entry_data;

  // candidates in priority order: buffered results, the new result, then the load beat
  logic [CANDIDATES-1:0]            cand_valid;
  beat_tag_t [CANDIDATES-1:0]       cand_tag;
  logic [CANDIDATES-1:0][7:0]       cand_bank;
  logic [CANDIDATES-1:0][255:0]     cand_data;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      cand_valid[i] = entry_valid[i];
      cand_tag[i] = entry_tag[i];
      cand_bank[i] = entry_bank[i];
      cand_data[i] = entry_data[i];
    end
    cand_valid[PORT] = result_valid;
    cand_tag[PORT] = result_tag;
    cand_bank[PORT] = result_bank;
    cand_data[PORT] = result_data;
    cand_valid[LOAD] = load_valid;
    cand_tag[LOAD] = load_tag;
    cand_bank[LOAD] = load_bank;
    cand_data[LOAD] = load_data;
  end

  // a bank takes two writes without a read or a pipe write, one with either, none with both
  logic [7:0] room_one;
  logic [7:0] room_two;

  assign room_one = ~(bank_read & pipe_write);
  assign room_two = ~(bank_read | pipe_write);

  logic [CANDIDATES-1:0] grant0;
  logic [CANDIDATES-1:0] grant1;
  logic [7:0]            bank0;

  always_comb begin
    logic found;
    grant0 = '0;
    found = 1'b0;
    for (int i = 0; i < CANDIDATES; i++) begin
      if (!found && cand_valid[i] && ((cand_bank[i] & room_one) != '0)) begin
        grant0[i] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    bank0 = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      bank0 = bank0 | ({8{grant0[i]}} & cand_bank[i]);
    end
  end

  always_comb begin
    logic found;
    logic fits;
    grant1 = '0;
    found = 1'b0;
    for (int i = 0; i < CANDIDATES; i++) begin
      if ((cand_bank[i] & bank0) != '0) begin
        fits = (cand_bank[i] & room_two) != '0;
      end
      else begin
        fits = (cand_bank[i] & room_one) != '0;
      end
      if (!found && cand_valid[i] && !grant0[i] && fits) begin
        grant1[i] = 1'b1;
        found = 1'b1;
      end
    end
  end

  // channel data
  always_comb begin
    side_bank = '0;
    side_tag = '0;
    side_data = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      side_bank[0] = side_bank[0] | ({8{grant0[i]}} & cand_bank[i]);
      side_bank[1] = side_bank[1] | ({8{grant1[i]}} & cand_bank[i]);
      side_tag[0] = side_tag[0] | ({9{grant0[i]}} & cand_tag[i]);
      side_tag[1] = side_tag[1] | ({9{grant1[i]}} & cand_tag[i]);
      side_data[0] = side_data[0] | ({256{grant0[i]}} & cand_data[i]);
      side_data[1] = side_data[1] | ({256{grant1[i]}} & cand_data[i]);
    end
    for (int k = 0; k < 2; k++) begin
      side_row[k] = row_of(side_tag[k].ctx, side_tag[k].reg_number, side_tag[k].beat);
    end
  end

  assign side_write[0] = grant0 != '0;
  assign side_write[1] = grant1 != '0;
  assign load_grant = grant0[LOAD] || grant1[LOAD];

  // a result that finds no room waits in the buffer
  logic             push;
  logic [DEPTH-1:0] push_at;

  assign push = result_valid && !grant0[PORT] && !grant1[PORT];

  always_comb begin
    logic found;
    push_at = '0;
    found = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (!found && (!entry_valid[i] || grant0[i] || grant1[i])) begin
        push_at[i] = push;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end
    else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_at[i]) begin
          entry_valid[i] <= 1'b1;
        end
        else if (grant0[i] || grant1[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic         entry_clk;
    beat_tag_t    tag_q;
    logic [7:0]   bank_q;
    logic [255:0] data_q;

    svu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_at[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_q <= result_tag;
      bank_q <= result_bank;
      data_q <= result_data;
    end

    assign entry_tag[i] = tag_q;
    assign entry_bank[i] = bank_q;
    assign entry_data[i] = data_q;
  end

  // the buffer bound follows from the bank rotation: a result waits only while its bank has
  // both a read and a pipe write, and the pipe write moves to another bank within two cycles
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && (push_at == '0)));
      for (int j = 0; j < BANKS; j++) begin
        assert (32'(bank_read[j]) + 32'(pipe_write[j]) + 32'(side_write[0] && side_bank[0][j]) + 32'(side_write[1] && side_bank[1][j]) <= 2);
      end
    end
  end

endmodule
