module svu_mac_port
  import svu_pkg::*;
#(
  parameter int MAC_LATENCY = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // beat leaving the slot in EX1
  input  logic         beat_valid,
  input  logic [255:0] beat_a,
  input  logic [255:0] beat_b,
  input  logic [255:0] beat_c,
  input  logic [2:0]   beat_func,
  input  beat_tag_t    beat_tag,

  output logic         mac_op_valid,
  output logic [255:0] mac_op_a,
  output logic [255:0] mac_op_b,
  output logic [255:0] mac_op_c,
  output logic [2:0]   mac_op_func,
  output logic [8:0]   mac_op_tag,

  input  logic         mac_res_valid,
  input  logic [255:0] mac_res_data,
  input  logic [8:0]   mac_res_tag,

  // result for the write-back buffer, addressed by the expected tag
  output logic         result_valid,
  output beat_tag_t    result_tag,
  output logic [7:0]   result_bank,
  output logic [255:0] result_data,

  output logic         count_mac_dropped
);

  // operand port register
  logic op_clk;
  logic op_valid_q;

  svu_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (test_enable),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid_q <= 1'b0;
    end
    else begin
      op_valid_q <= beat_valid;
    end
  end

  always_ff @(posedge op_clk) begin
    mac_op_a <= beat_a;
    mac_op_b <= beat_b;
    mac_op_c <= beat_c;
    mac_op_func <= beat_func;
    mac_op_tag <= beat_tag;
  end

  assign mac_op_valid = op_valid_q;

  // expected tags: the result port register sees a result MAC_LATENCY + 1 cycles after the operands leave
  logic [MAC_LATENCY:0] expect_valid;
  beat_tag_t            expect_tag [MAC_LATENCY+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_valid <= '0;
    end
    else begin
      expect_valid <= {expect_valid[MAC_LATENCY-1:0], op_valid_q};
    end
  end

  // the result's bank is decoded a cycle early, so no adder sits in front of the write select
  logic [7:0] expect_bank;

  always_ff @(posedge clk) begin
    expect_tag[0] <= mac_op_tag;
    for (int i = 1; i <= MAC_LATENCY; i++) begin
      expect_tag[i] <= expect_tag[i - 1];
    end
    expect_bank <= 8'(1) << bank_of(expect_tag[MAC_LATENCY - 1].reg_number, expect_tag[MAC_LATENCY - 1].beat);
  end

  // result port register
  logic         result_clk;
  logic         res_valid_q;
  logic [255:0] res_data_q;
  logic [8:0]   res_tag_q;

  svu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (mac_res_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid_q <= 1'b0;
    end
    else begin
      res_valid_q <= mac_res_valid;
    end
  end

  always_ff @(posedge result_clk) begin
    res_data_q <= mac_res_data;
    res_tag_q <= mac_res_tag;
  end

  assign result_valid = res_valid_q && expect_valid[MAC_LATENCY];
  assign result_tag = expect_tag[MAC_LATENCY];
  assign result_bank = expect_bank;
  assign result_data = res_data_q;
  assign count_mac_dropped = res_valid_q && (!expect_valid[MAC_LATENCY] || (res_tag_q != expect_tag[MAC_LATENCY]));

endmodule
