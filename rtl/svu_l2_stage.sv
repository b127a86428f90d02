module svu_l2_stage #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_bus,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_bus
);

  logic             bus_clk;
  logic             valid_q;
  logic [WIDTH-1:0] bus_q;

  svu_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (bus_clk)
  );

  // no reset: a beat passes through a reset of either domain
  always_ff @(posedge clk) begin
    valid_q <= in_valid;
  end

  always_ff @(posedge bus_clk) begin
    bus_q <= in_bus;
  end

  assign out_valid = valid_q;
  assign out_bus = bus_q;

endmodule
