module svu_chain
  import svu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  beat_tag_t    beat_tag,

  output logic         chain_valid,
  output logic [255:0] chain_data,
  output logic [8:0]   chain_tag
);

  logic port_clk;
  logic valid_q;

  svu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end
    else begin
      valid_q <= beat_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    chain_data <= beat_data;
    chain_tag <= beat_tag;
  end

  assign chain_valid = valid_q;

endmodule
